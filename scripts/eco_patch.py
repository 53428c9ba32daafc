#!/usr/bin/env python3
"""usage: eco_patch.py OLD_SYNTH.v NEW_SYNTH.v ROUTED.v EXPECTED.txt EDITS.tcl REPORT.txt FILE...

FILE is every LEF and Liberty file of the cells. Finds the endpoints whose function
differs between two synthesized netlists, checks them against the expected list, and
writes the edits that carry the new logic into the routed netlist: endpoints to
disconnect, gates and flip-flops to add, and the net that each new pin joins.
"""

import gzip
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
from netlist import Netlist, physical_only  # noqa: E402

SCAN_TWIN = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")
PORT_BUFFER = "BUFx2_ASAP7_75t_L"

# Every net gets a value over these patterns. The first set draws each leaf bit alone;
# in the second, leaf bits of the same index mostly agree, so that equality of two
# registers, which random draws never reach, is exercised too.
RANDOM_PATTERNS = 768
MATCHED_PATTERNS = 256
WIDTH = RANDOM_PATTERNS + MATCHED_PATTERNS
MASK = (1 << WIDTH) - 1

# A net is taken from the routed netlist only where its value is neither nearly constant
# nor nearly so after a rare condition, since equal patterns prove little there.
MIN_ONES = 32


class PatchError(Exception):
    pass


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_cells(paths):
    directions = {}
    functions = {}
    blocks = set()
    for path in paths:
        if path.endswith(".lef"):
            read_lef(path, directions, blocks)
        else:
            read_liberty(path, functions)
    return directions, functions, blocks


def read_lef(path, directions, blocks):
    macro = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif macro and words[0] == "CLASS" and words[1] == "BLOCK" and pin is None:
                blocks.add(macro)
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1].upper()
            elif macro and pin and words[:2] == ["END", pin]:
                pin = None
            elif macro and words[:2] == ["END", macro]:
                macro = None


def read_liberty(path, functions):
    cell = None
    pin = None
    with open_text(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                pin = None
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and cell and pin:
                functions.setdefault(cell, {})[pin] = compile_function(match.group(1))


def compile_function(text):
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    expression = text.replace("*", "&").replace("+", "|")
    expression = re.sub(r"!\s*([A-Za-z_]\w*|\d)", r"(MASK ^ \1)", expression)
    if "!(" in expression:
        raise PatchError(f"cannot read the function '{text}'")
    expression = re.sub(r"\b1\b", "MASK", expression)
    code = compile(expression, text, "eval")
    return names, code


def base_function(cell):
    match = re.match(r"^(.*?)x[0-9p]+f?_ASAP7_75t_\w+$", cell)
    return match.group(1) if match else cell


def pattern_value(key):
    seed = hashlib.sha256(key.encode()).digest()
    bits = int.from_bytes(hashlib.shake_256(seed).digest(RANDOM_PATTERNS // 8), "little")
    index = re.findall(r"\[(\d+)\]", key)
    shared = int.from_bytes(hashlib.shake_256(("index " + ",".join(index)).encode()).digest(MATCHED_PATTERNS // 8), "little")
    noise = int.from_bytes(hashlib.shake_256(seed + b"noise").digest(MATCHED_PATTERNS // 2), "little")
    rare = MASK
    for part in range(4):
        rare &= noise >> (part * MATCHED_PATTERNS)
    shared ^= rare & ((1 << MATCHED_PATTERNS) - 1)
    return bits | (shared << RANDOM_PATTERNS)


class Design:

    def __init__(self, path, cells):
        self.directions, self.functions, self.blocks = cells
        self.netlist = Netlist(path)
        self.path = path
        self.driver = {}
        self.cells = {}
        for instance in self.netlist.instances.values():
            if physical_only(instance.cell):
                continue
            if instance.cell not in self.directions:
                raise PatchError(f"{path}: no LEF for {instance.cell}")
            self.cells[instance.name] = instance
            instance.bits = self.bit_pins(instance)
            for pin, net in instance.bits.items():
                if self.directions[instance.cell].get(pin) == "OUTPUT":
                    self.driver[net] = (instance.name, pin)
        for port in self.netlist.inputs:
            self.driver[self.net(port)] = ("port", port)
        self.values = {}

    def net(self, bit):
        return self.netlist.net(bit)

    # one entry a pin bit, bus pins named as the LEF names them (most significant first)
    def bit_pins(self, instance):
        known = self.directions[instance.cell]
        bits = {}
        for pin, nets in instance.pins.items():
            if pin in known:
                if len(nets) != 1:
                    raise PatchError(f"{self.path}: {instance.name}.{pin} has {len(nets)} bits")
                bits[pin] = self.net(nets[0])
                continue
            for index, net in enumerate(nets):
                name = f"{pin}[{len(nets) - 1 - index}]"
                if name not in known:
                    raise PatchError(f"{self.path}: {instance.cell} has no pin {name}")
                bits[name] = self.net(net)
        return bits

    def sequential(self, cell):
        return cell in self.blocks or cell.startswith(("DFF", "SDF", "DLL", "DHL", "ICG"))

    def inputs(self, instance):
        cell_pins = self.directions[instance.cell]
        return sorted((pin, net) for pin, net in instance.bits.items() if cell_pins.get(pin) == "INPUT")

    # endpoints: data and enable inputs of registers, clock gates and macros, and outputs
    def endpoints(self):
        found = {}
        for instance in self.cells.values():
            if not self.sequential(instance.cell):
                continue
            for pin, net in self.inputs(instance):
                if pin in ("SE", "SI"):
                    continue
                found[(instance.name, pin)] = net
        for port in self.netlist.outputs:
            found[("port", port)] = self.net(port)
        return found

    # value of a net over every pattern, leaves keyed by their names
    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current.startswith("'"):
                self.values[current] = MASK if current.endswith("1") else 0
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                raise PatchError(f"{self.path}: undriven net {current}")
            if source[0] == "port":
                self.values[current] = pattern_value(source[1])
                stack.pop()
                continue
            instance = self.cells[source[0]]
            if self.sequential(instance.cell):
                self.values[current] = pattern_value(f"{instance.name}.{source[1]}")
                stack.pop()
                continue
            inputs = dict(self.inputs(instance))
            missing = [input_net for input_net in inputs.values() if input_net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get(instance.cell, {}).get(source[1])
            if function is None:
                raise PatchError(f"no function for {instance.cell} pin {source[1]}")
            names, code = function
            scope = {"MASK": MASK}
            for name in names:
                if name not in inputs:
                    raise PatchError(f"{instance.cell}: function reads unknown pin {name}")
                scope[name] = self.values[inputs[name]]
            self.values[current] = eval(code, {"__builtins__": {}}, scope) & MASK
            stack.pop()
        return self.values[net]


def common_prefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return length


def useful(value):
    ones = bin(value).count("1")
    return MIN_ONES <= ones <= WIDTH - MIN_ONES


def main(argv):
    if len(argv) < 8:
        raise PatchError(__doc__.strip())
    old_path, new_path, routed_path, expected_path, edits_path, report_path = argv[1:7]
    cells_info = read_cells(argv[7:])
    old = Design(old_path, cells_info)
    new = Design(new_path, cells_info)
    routed = Design(routed_path, cells_info)
    directions = cells_info[0]

    old_ends = old.endpoints()
    new_ends = new.endpoints()
    removed = sorted(set(old_ends) - set(new_ends))
    if removed:
        raise PatchError(f"endpoints missing from the new netlist: {removed[:5]}")
    # a new register's clock comes from its neighbor, not from the patched netlist
    changed = sorted(end for end, net in new_ends.items()
                     if (end not in old_ends and end[1] != "CLK")
                     or (end in old_ends and new.value(net) != old.value(old_ends[end])))

    with open(expected_path) as handle:
        expected = set()
        for line in handle:
            line = line.split("#")[0].strip()
            if line:
                name, pin = line.rsplit(" ", 1)
                expected.add((name, pin))
    if set(changed) != expected:
        unexpected = sorted(set(changed) - expected)
        missing = sorted(expected - set(changed))
        raise PatchError(f"changed endpoints differ from the expected list: "
                         f"{len(unexpected)} unexpected {unexpected[:8]}, {len(missing)} missing {missing[:8]}")

    # nets of the routed netlist by value, driven by gates or ports
    routed_nets = {}
    for net, source in routed.driver.items():
        if source[0] != "port" and routed.sequential(routed.cells[source[0]].cell):
            continue
        value = routed.value(net)
        if useful(value):
            routed_nets.setdefault(value, source)

    new_registers = sorted(name for name, instance in new.cells.items()
                           if new.sequential(instance.cell) and name not in routed.cells)
    for name in new_registers:
        if not SCAN_TWIN.match(new.cells[name].cell):
            raise PatchError(f"new sequential cell {name} ({new.cells[name].cell}) is not a plain flip-flop")

    cells = {}
    connections = []
    port_buffers = {}
    nets = {}
    reused = set()

    def port_source(port):
        if port in port_buffers:
            return ("new", port_buffers[port][1])
        port_net = routed.net(port)
        loads = [(name, pin) for name, instance in routed.cells.items()
                 for pin, net in instance.bits.items()
                 if directions[instance.cell].get(pin) == "INPUT" and net == port_net]
        if len(loads) == 1 and routed.cells[loads[0][0]].cell.startswith("BUF"):
            return ("leaf", loads[0][0], "Y")
        if not loads:
            buffer = f"eco_port_{len(port_buffers)}"
            port_buffers[port] = (buffer, f"{buffer}_net")
            return ("new", f"{buffer}_net")
        raise PatchError(f"port {port} has loads but no single port buffer in the routed netlist")

    # where a net of the new logic comes from in the routed netlist
    def source_of(net):
        if net in nets:
            return nets[net]
        source = new.driver.get(net)
        if source is None:
            raise PatchError(f"undriven net {net} in the new netlist")
        value = new.value(net)
        if source[0] == "port":
            result = port_source(source[1])
        elif new.sequential(new.cells[source[0]].cell):
            if source[0] not in routed.cells and source[0] not in new_registers:
                raise PatchError(f"register {source[0]} missing from the routed netlist")
            result = ("leaf", source[0], source[1])
        elif useful(value) and value in routed_nets:
            found = routed_nets[value]
            result = port_source(found[1]) if found[0] == "port" else ("leaf", found[0], found[1])
            reused.add(found)
        else:
            instance = new.cells[source[0]]
            cell_name = f"eco_{len(cells)}"
            result = ("new", f"{cell_name}_{source[1]}")
            cells[source[0]] = (cell_name, instance.cell)
            nets[net] = result
            for pin in instance.bits:
                if directions[instance.cell].get(pin) == "OUTPUT" and pin != source[1]:
                    raise PatchError(f"{instance.name}: cells with two used outputs are not handled")
            for pin, input_net in new.inputs(instance):
                connections.append((cell_name, pin, source_of(input_net)))
            connections.append((cell_name, source[1], result))
        nets[net] = result
        return result

    disconnect = []
    for end in changed:
        name, pin = end
        if name == "port":
            raise PatchError(f"output port {pin} changed; output ports are not handled")
        source = source_of(new_ends[end])
        if name not in new_registers:
            disconnect.append((name, pin))
        connections.append((name, pin, source))

    # new flip-flops: scan twin, clock leaf and scan enable of the nearest-named register
    # on the same gated clock
    flops = []
    for name in new_registers:
        instance = new.cells[name]
        drive, vt = SCAN_TWIN.match(instance.cell).groups()
        clock = instance.bits["CLK"]
        peers = [other for other, cell in new.cells.items()
                 if other in routed.cells and SCAN_TWIN.match(cell.cell) and cell.bits["CLK"] == clock]
        if not peers:
            raise PatchError(f"{name}: no routed register shares its clock")
        neighbor = max(peers, key=lambda other: (common_prefix(other, name), -abs(len(other) - len(name)), other))
        flops.append((name, f"SDFHx{drive}_ASAP7_75t_{vt}", neighbor))

    def braced(word):
        return "{" + word.replace("[", "\\[").replace("]", "\\]") + "}"

    with open(edits_path, "w") as handle:
        handle.write("# generated by scripts/eco_patch.py from the two synthesized netlists and the routed one\n")
        handle.write("set eco_disconnect {\n")
        for name, pin in disconnect:
            handle.write(f"    {{{braced(name)} {pin}}}\n")
        handle.write("}\nset eco_port_buffers {\n")
        for port, (buffer, net) in sorted(port_buffers.items()):
            handle.write(f"    {{{{{port}}} {buffer} {PORT_BUFFER} {net}}}\n")
        handle.write("}\nset eco_cells {\n")
        for name, cell in sorted(cells.values(), key=lambda item: int(item[0].split("_")[1])):
            handle.write(f"    {{{name} {cell}}}\n")
        handle.write("}\nset eco_flops {\n")
        for name, cell, neighbor in flops:
            handle.write(f"    {{{braced(name)} {cell} {braced(neighbor)}}}\n")
        handle.write("}\nset eco_connections {\n")
        for name, pin, source in connections:
            where = f"new {source[1]}" if source[0] == "new" else f"leaf {braced(source[1])} {source[2]}"
            handle.write(f"    {{{braced(name)} {pin} {where}}}\n")
        handle.write("}\n")

    new_cone = cone_gates(new, [new_ends[end] for end in changed])
    old_cone = cone_gates(old, [old_ends[end] for end in changed if end in old_ends])
    with open(report_path, "w") as handle:
        handle.write(f"changed endpoints: {len(changed)}, as expected\n")
        for end in changed:
            handle.write(f"  {end[0]} {end[1]}{' (new register)' if end[0] in new_registers else ''}\n")
        handle.write(f"gates in the changed cones: {len(old_cone)} in the 1.0 netlist, {len(new_cone)} in the patched one\n")
        handle.write(f"gates without an equal in the routed netlist (copied): {len(cells)}\n")
        handle.write(f"routed nets taken as they are: {len(reused)}\n")
        handle.write(f"new flip-flops: {len(flops)}, port buffers: {len(port_buffers)}\n")
        for name, cell, neighbor in flops:
            handle.write(f"  {name} {cell} ahead of {neighbor}\n")
    with open(report_path) as handle:
        print(handle.read(), end="")


# gates in the fan-in cones of the given nets, down to registers and ports
def cone_gates(design, nets):
    seen = set()
    visited = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        source = design.driver.get(net)
        if source is None or source[0] == "port":
            continue
        instance = design.cells[source[0]]
        if design.sequential(instance.cell):
            continue
        seen.add(instance.name)
        stack.extend(input_net for pin, input_net in design.inputs(instance))
    return seen


if __name__ == "__main__":
    try:
        main(sys.argv)
    except PatchError as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        sys.exit(1)
