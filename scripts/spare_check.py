#!/usr/bin/env python3
"""usage: spare_check.py [--expect-revision VALUE] DEF SPARES.txt REVISION.txt LEF...

DEF is a placed or routed layout of release 1.5. SPARES.txt lists its spare cells as
'group clock x_min y_min x_max y_max kind instance master' (box in um), REVISION.txt the
tie cells of the revision field as 'bit high_instance low_instance'. LEF gives the cell
sizes, sites and pin directions.
"""

import math
import re
import sys
from collections import Counter, defaultdict

RECIPE = {
    "sdff": ("SDFHx1_ASAP7_75t_L", 2),
    "nand2": ("NAND2x1_ASAP7_75t_L", 2),
    "nor2": ("NOR2x1_ASAP7_75t_L", 2),
    "inv": ("INVx1_ASAP7_75t_L", 2),
    "aoi22": ("AOI22x1_ASAP7_75t_L", 1),
    "oai22": ("OAI22x1_ASAP7_75t_L", 1),
    "xor2": ("XOR2x1_ASAP7_75t_L", 1),
    "buf": ("BUFx2_ASAP7_75t_L", 1),
    "tie": ("TIELOx1_ASAP7_75t_L", 1),
}
GROUP_SIZE = sum(count for _, count in RECIPE.values())
CLOCKS = ("clk", "axi_clk")
GROUP_REACH = 20.0
BOX_MARGIN = 0.5
SAMPLE_STRIDE = 0.5
UNITS = [
    ("cost", ("u_cost.",)),
    ("skid", ("u_out_skid.", "stall_run_q_")),
    ("scheduler", ("u_sched.",)),
    ("axi", ("u_axi_regs.",)),
]
OUTLIER_SHARE = 0.05
REVISION_BITS = 8
MACRO = re.compile(r"^fakeregfile_")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^DLL")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_FOLLOW = re.compile(r"^(BUF|CKINV|INV|HB)")
# Scan links and the scan enable may also pass an inverter, as the repaired trees of the
# earlier releases do, but every branch must still end at a scan pin or port.
LINK_FOLLOW = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
TURNED = {"E", "W", "FE", "FW"}
SPARE_NAME = re.compile(r"^spare_g(\d+)_([a-z0-9]+)_(\d+)$")


class InputError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_lef(paths):
    sizes, directions, sites = {}, defaultdict(dict), {}
    for path in paths:
        macro = pin = site = None
        skipping = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if skipping:
                    skipping = not (words[0] == "END" and words[1:2] == ["PROPERTYDEFINITIONS"])
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    skipping = True
                elif words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif words[0] == "SIZE" and (macro or site) and pin is None:
                    size = (float(words[1]), float(words[3]))
                    if macro:
                        sizes[macro] = size
                    else:
                        sites[site] = size
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = pin = None
                    elif words[1] == site:
                        site = None
    if not sizes:
        raise InputError("no cell in the LEF files")
    return sizes, directions, sites


class Layout:
    def __init__(self, path):
        self.path = path
        self.unit = None
        self.rows = []
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.net_of = {}
        declared = {}
        section = None
        statement = []
        net = None
        connecting = False
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS",
                                    "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS", "PROPERTYDEFINITIONS"):
                        section = words[0]
                        if len(words) > 1 and words[1].isdigit():
                            declared[section] = int(words[1])
                    elif words[0] == "UNITS":
                        self.unit = float(words[3])
                    elif words[0] == "ROW":
                        self.read_row(words)
                    continue
                if words[0] == "END" and words[1:2] == [section]:
                    section = None
                    continue
                if section in ("COMPONENTS", "PINS"):
                    statement.extend(words)
                    if words[-1] == ";":
                        if section == "COMPONENTS":
                            self.read_component(statement)
                        else:
                            self.read_port(statement)
                        statement = []
                elif section == "NETS":
                    # connections stand before the first '+'; routed wires come after
                    if words[0] == "-":
                        net = words[1]
                        if net in self.nets:
                            raise InputError(f"{path}: net {net} defined twice")
                        self.nets[net] = []
                        connecting = True
                        words = words[2:]
                    if connecting:
                        if net is None:
                            raise InputError(f"{path}: net body without a name: {line.strip()}")
                        self.read_connections(net, words, line)
                        if "+" in words or ";" in words:
                            connecting = False
                    if words and words[-1] == ";":
                        net = None
        if self.unit is None:
            raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
        for name, found in (("COMPONENTS", len(self.components)), ("PINS", len(self.ports)),
                            ("NETS", len(self.nets))):
            if name not in declared:
                raise InputError(f"{path}: no {name} section")
            if declared[name] != found:
                raise InputError(f"{path}: {name} declares {declared[name]}, {found} read")
        if not self.rows:
            raise InputError(f"{path}: no ROW")

    def read_row(self, words):
        try:
            step = words.index("STEP")
            self.rows.append({"site": words[2], "x": int(words[3]), "y": int(words[4]),
                              "count": int(words[7]), "lines": int(words[9]),
                              "step_x": int(words[step + 1]), "step_y": int(words[step + 2])})
        except (ValueError, IndexError):
            raise InputError(f"{self.path}: unparsed row: {' '.join(words)}")

    def read_component(self, words):
        if words[0] != "-" or len(words) < 4:
            raise InputError(f"{self.path}: unparsed component: {' '.join(words[:8])}")
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                try:
                    place = (int(words[index + 2]), int(words[index + 3]), words[index + 5], word)
                except (ValueError, IndexError):
                    raise InputError(f"{self.path}: unparsed placement of {name}")
        if name in self.components:
            raise InputError(f"{self.path}: component {name} defined twice")
        self.components[name] = (master, place)

    def read_port(self, words):
        if words[0] != "-":
            raise InputError(f"{self.path}: unparsed pin: {' '.join(words[:8])}")
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
        net = words[words.index("NET") + 1] if "NET" in words else None
        self.ports[words[1]] = (net, direction)

    def read_connections(self, net, words, line):
        end = len(words)
        for stop in ("+", ";"):
            if stop in words:
                end = min(end, words.index(stop))
        index = 0
        while index < end:
            if index + 3 < len(words) and words[index] == "(" and words[index + 3] == ")":
                member = (words[index + 1], words[index + 2])
                if member[0] == "*":
                    raise InputError(f"{self.path}: net {net} connects every instance's {member[1]}")
                self.nets[net].append(member)
                self.net_of[member] = net
                index += 4
            else:
                raise InputError(f"{self.path}: unparsed connection of net {net}: {line.strip()}")


class Netlist:
    def __init__(self, layout, directions):
        self.layout = layout
        self.directions = directions

    def master(self, instance):
        return self.layout.components[instance][0]

    def is_driver(self, member):
        instance, pin = member
        if instance == "PIN":
            return self.layout.ports.get(pin, (None, None))[1] == "INPUT"
        return self.directions[self.master(instance)].get(pin) == "OUTPUT"

    def drivers(self, net):
        return [member for member in self.layout.nets.get(net, []) if self.is_driver(member)]

    def others(self, net, member):
        return [other for other in self.layout.nets.get(net, []) if other != member]

    def inputs(self, instance):
        master = self.master(instance)
        return sorted(pin for pin, way in self.directions[master].items() if way == "INPUT")

    def outputs(self, instance):
        master = self.master(instance)
        return sorted(pin for pin, way in self.directions[master].items() if way == "OUTPUT")

    def name(self, member):
        instance, pin = member
        if instance == "PIN":
            return f"port {pin}"
        return f"{unescape(instance)}/{pin} ({self.master(instance)})"

    def trace_back(self, net, follow):
        # source of a net back through the cells that follow matches, and the cells passed
        passed = []
        for _ in range(len(self.layout.components) + 1):
            if net is None:
                return None, passed, f"an unconnected input of {unescape(passed[-1])}" if passed else "no net"
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return None, passed, f"net {unescape(net)} with {len(drivers)} drivers"
            instance, pin = drivers[0]
            if instance == "PIN":
                return drivers[0], passed, None
            master = self.master(instance)
            inputs = self.inputs(instance)
            if not follow.match(master) or len(inputs) != 1:
                return drivers[0], passed, None
            passed.append(instance)
            net = self.layout.net_of.get((instance, inputs[0]))
        return None, passed, "a loop"

    def trace_forward(self, source, follow):
        # loads reached from an output through the cells that follow matches
        loads, passed, faults = [], [], []
        pending = [source]
        seen = set()
        while pending:
            member = pending.pop()
            net = self.layout.net_of.get(member)
            if net is None or net in seen:
                if net is None and member != source:
                    faults.append(f"{self.name(member)} unconnected")
                continue
            seen.add(net)
            for other in self.others(net, member):
                if self.is_driver(other):
                    faults.append(f"net {unescape(net)} also driven by {self.name(other)}")
                elif other[0] != "PIN" and follow.match(self.master(other[0])) \
                        and len(self.inputs(other[0])) == 1 and len(self.outputs(other[0])) == 1:
                    passed.append(other[0])
                    pending.append((other[0], self.outputs(other[0])[0]))
                else:
                    loads.append(other)
        return loads, passed, faults


def read_spares(path):
    spares = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path}:{number}"
            if len(words) != 9:
                raise InputError(f"{where}: {len(words)} fields, 9 expected")
            group, clock, *box, kind, instance, master = words
            instance = unescape(instance)
            try:
                box = tuple(float(value) for value in box)
            except ValueError:
                raise InputError(f"{where}: box {' '.join(box)} is not numeric")
            match = SPARE_NAME.match(instance)
            if clock not in CLOCKS:
                raise InputError(f"{where}: clock {clock} is neither of {', '.join(CLOCKS)}")
            if box[0] >= box[2] or box[1] >= box[3]:
                raise InputError(f"{where}: empty box")
            if not match:
                raise InputError(f"{where}: instance {instance} is not named spare_gNN_KIND_I")
            if instance in spares:
                raise InputError(f"{where}: {instance} listed twice")
            spares[instance] = {"group": group, "clock": clock, "box": box, "kind": kind,
                                "master": master, "index": match.group(1), "named_kind": match.group(2),
                                "line": where}
    if not spares:
        raise InputError(f"{path}: no spare cell listed")
    return spares


def read_revision(path):
    pairs = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path}:{number}"
            if len(words) != 3 or not words[0].isdigit():
                raise InputError(f"{where}: 'bit high_instance low_instance' expected")
            bit = int(words[0])
            if bit >= REVISION_BITS or bit in pairs:
                raise InputError(f"{where}: bit {bit} out of range or listed twice")
            pairs[bit] = (words[1], words[2])
    if sorted(pairs) != list(range(REVISION_BITS)):
        missing = sorted(set(range(REVISION_BITS)) - set(pairs))
        raise InputError(f"{path}: bits {' '.join(map(str, missing))} not listed")
    return pairs


def main():
    arguments = sys.argv[1:]
    expected = None
    if arguments[:1] == ["--expect-revision"] and len(arguments) > 1:
        try:
            expected = int(arguments[1], 0)
        except ValueError:
            raise InputError(f"expected revision {arguments[1]} is not a number")
        arguments = arguments[2:]
    if len(arguments) < 4 or arguments[0].startswith("-"):
        print(__doc__)
        return 2
    def_path, spares_path, revision_path, *lef_paths = arguments

    faults = []

    def fail(reason):
        faults.append(reason)

    sizes, directions, sites = read_lef(lef_paths)
    layout = Layout(def_path)
    spares = read_spares(spares_path)
    pairs = read_revision(revision_path)
    unit = layout.unit
    unknown = sorted({master for master, _ in layout.components.values() if master not in sizes})
    if unknown:
        raise InputError(f"masters missing from the LEF files: {' '.join(unknown[:5])}")
    missing = sorted({row["site"] for row in layout.rows} - set(sites))
    if missing:
        raise InputError(f"sites missing from the LEF files: {' '.join(missing)}")
    netlist = Netlist(layout, directions)
    for net, members in layout.nets.items():
        for instance, pin in members:
            if instance == "PIN" and pin not in layout.ports:
                raise InputError(f"net {net} names port {pin}, which the PINS section lacks")
            if instance != "PIN" and (instance not in layout.components
                                      or pin not in directions[layout.components[instance][0]]):
                raise InputError(f"net {net} names {instance}/{pin}, which no component or LEF pin matches")
    by_name = {unescape(name): name for name in layout.components}
    print(f"spare-check: {layout.path}, {len(layout.components)} components, {len(layout.nets)} nets")

    def outline(instance):
        master, place = layout.components[instance]
        width, height = sizes[master]
        if place[2] in TURNED:
            width, height = height, width
        x, y = place[0] / unit, place[1] / unit
        return x, y, x + width, y + height

    # groups from the list
    groups = defaultdict(list)
    for instance, spare in spares.items():
        groups[spare["group"]].append(instance)
    group_index = {}
    for group, members in sorted(groups.items()):
        first = spares[members[0]]
        for instance in members:
            spare = spares[instance]
            if spare["clock"] != first["clock"] or spare["box"] != first["box"]:
                fail(f"group {group}: {instance} has another clock or box than {members[0]}")
            if spare["index"] != first["index"]:
                fail(f"group {group}: {instance} is named for group {spare['index']}, not {first['index']}")
            if spare["named_kind"] != spare["kind"]:
                fail(f"group {group}: {instance} is named {spare['named_kind']} but listed as {spare['kind']}")
        group_index[group] = first["index"]
        kinds = Counter(spares[instance]["kind"] for instance in members)
        recipe = Counter({kind: count for kind, (_, count) in RECIPE.items()})
        if kinds != recipe:
            extra = ", ".join(f"{kind} {kinds[kind]} of {recipe[kind]}" for kind in sorted(set(kinds) | set(recipe))
                              if kinds[kind] != recipe[kind])
            fail(f"group {group}: {len(members)} cells listed, not the recipe of {GROUP_SIZE} ({extra})")
        for instance in members:
            spare = spares[instance]
            if spare["kind"] in RECIPE and spare["master"] != RECIPE[spare["kind"]][0]:
                fail(f"group {group}: {instance} listed as {spare['master']}, the recipe has {RECIPE[spare['kind']][0]}")
    for index, count in Counter(group_index.values()).items():
        if count > 1:
            fail(f"{count} groups of the list share the index {index}")

    # listed spares in the layout
    present = {}
    for group, members in sorted(groups.items()):
        if not any(instance in by_name for instance in members):
            fail(f"group {group}: all {len(members)} cells missing from the layout")
    for instance, spare in sorted(spares.items()):
        name = by_name.get(instance)
        if name is None:
            if any(other in by_name for other in groups[spare["group"]]):
                fail(f"{instance} of group {spare['group']} missing from the layout")
            continue
        master, place = layout.components[name]
        if master != spare["master"]:
            fail(f"{instance} is a {master} in the layout, listed as {spare['master']}")
            continue
        if place is None:
            fail(f"{instance} is not placed")
            continue
        x0, y0, x1, y1 = outline(name)
        bx0, by0, bx1, by1 = spare["box"]
        if x0 < bx0 - BOX_MARGIN or y0 < by0 - BOX_MARGIN or x1 > bx1 + BOX_MARGIN or y1 > by1 + BOX_MARGIN:
            fail(f"{instance} at ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) lies outside the box of "
                 f"group {spare['group']} ({bx0:.3f}, {by0:.3f}) to ({bx1:.3f}, {by1:.3f})")
        present[instance] = name
    listed_indices = set(group_index.values())
    for plain, name in sorted(by_name.items()):
        match = SPARE_NAME.match(plain)
        if match and plain not in spares:
            fail(f"{plain} ({layout.components[name][0]}) is in the layout but not in the list"
                 + ("" if match.group(1) in listed_indices else ", nor is its group"))

    # tie nets
    ties = {}
    for group, members in sorted(groups.items()):
        net = f"spare_g{group_index[group]}_tie"
        tie = [instance for instance in members if spares[instance]["kind"] == "tie"]
        if net not in layout.nets:
            if any(instance in present for instance in members):
                fail(f"group {group}: no tie net {net}")
            continue
        ties[group] = net
        drivers = netlist.drivers(net)
        wanted = [(present[instance], "L") for instance in tie if instance in present]
        if drivers != wanted or len(wanted) != 1:
            fail(f"group {group}: {net} driven by {', '.join(netlist.name(d) for d in drivers) or 'nothing'}, "
                 f"not by the group's TIELO alone")
        own = {by_name[instance] for instance in members if instance in by_name}
        strangers = [member for member in layout.nets[net]
                     if not netlist.is_driver(member) and member[0] not in own]
        for member in strangers:
            fail(f"group {group}: {net} also ties {netlist.name(member)}, outside the group")

    # spare gates
    for instance, name in sorted(present.items()):
        spare = spares[instance]
        if spare["kind"] in ("sdff", "tie"):
            continue
        net = ties.get(spare["group"])
        for pin in netlist.inputs(name):
            on = layout.net_of.get((name, pin))
            if on is None:
                fail(f"{instance}/{pin} is untied (no net)")
            elif on != net:
                fail(f"{instance}/{pin} is on {unescape(on)}, not on the tie net spare_g{spare['index']}_tie")
        for pin in netlist.outputs(name):
            on = layout.net_of.get((name, pin))
            if on is not None and netlist.others(on, (name, pin)):
                loads = ", ".join(netlist.name(m) for m in netlist.others(on, (name, pin))[:3])
                fail(f"{instance}/{pin} drives net {unescape(on)} ({loads})")

    # spare flip-flops
    leaf_inversions = Counter()
    for instance, name in sorted(present.items()):
        spare = spares[instance]
        if spare["kind"] != "sdff":
            continue
        net = ties.get(spare["group"])
        on = layout.net_of.get((name, "D"))
        if on is None:
            fail(f"{instance}/D is untied (no net)")
        elif on != net:
            fail(f"{instance}/D is on {unescape(on)}, not on the tie net spare_g{spare['index']}_tie")

        source, passed, trouble = netlist.trace_back(layout.net_of.get((name, "CLK")), CLOCK_FOLLOW)
        if trouble:
            fail(f"{instance}/CLK: {trouble}")
        elif source[0] != "PIN":
            gated = CLOCK_GATE.match(netlist.master(source[0]))
            fail(f"{instance}/CLK is {'gated by' if gated else 'driven by'} {netlist.name(source)}")
        elif source[1] not in CLOCKS:
            fail(f"{instance}/CLK comes from port {source[1]}, not a clock")
        elif source[1] != spare["clock"]:
            fail(f"{instance}/CLK is on {source[1]}, group {spare['group']} is listed on {spare['clock']}")
        else:
            inversions = sum(1 for cell in passed if INVERTING.match(netlist.master(cell)))
            leaf_inversions[inversions % 2] += 1

        source, passed, trouble = netlist.trace_back(layout.net_of.get((name, "SE")), LINK_FOLLOW)
        if trouble:
            fail(f"{instance}/SE: {trouble}")
        elif source != ("PIN", "scan_en"):
            fail(f"{instance}/SE is driven by {netlist.name(source)}, not by scan_en through buffers")
        elif sum(1 for cell in passed if INVERTING.match(netlist.master(cell))) % 2:
            fail(f"{instance}/SE takes scan_en inverted")

        source, passed, trouble = netlist.trace_back(layout.net_of.get((name, "SI")), LINK_FOLLOW)
        if trouble:
            fail(f"{instance}/SI: {trouble}")
        else:
            kind = "PIN" if source[0] == "PIN" else netlist.master(source[0])
            if not ((kind == "PIN" and source[1].startswith("scan_in["))
                    or (SCAN_FLOP.match(kind) and source[1] == "QN" and source[0] != name)
                    or (LATCH.match(kind) and source[1] == "Q")):
                fail(f"{instance}/SI is driven by {netlist.name(source)}, not by a scan link")

        loads, passed, trouble = netlist.trace_forward((name, "QN"), LINK_FOLLOW)
        for text in trouble:
            fail(f"{instance}/QN: {text}")
        if not loads and not trouble:
            fail(f"{instance}/QN reaches no scan input")
        for member in loads:
            kind = "PIN" if member[0] == "PIN" else netlist.master(member[0])
            if not ((kind == "PIN" and member[1].startswith("scan_out["))
                    or (SCAN_FLOP.match(kind) and member[1] == "SI" and member[0] != name)
                    or (LATCH.match(kind) and member[1] == "D")):
                fail(f"{instance}/QN loads {netlist.name(member)}")

    # revision field
    value = 0
    revision_ok = True
    for bit, (high, low) in sorted(pairs.items()):
        cells = []
        for listed, tie, pin, part in ((high, "TIEHIx1_ASAP7_75t_L", "H", "u_high"),
                                       (low, "TIELOx1_ASAP7_75t_L", "L", "u_low")):
            plain = unescape(listed)
            name = by_name.get(plain)
            if f"g_revision[{bit}]" not in plain or part not in plain:
                fail(f"revision bit {bit}: {plain} is not named for g_revision[{bit}] {part}")
            if name is None:
                fail(f"revision bit {bit}: {plain} missing from the layout")
            elif layout.components[name][0] != tie:
                fail(f"revision bit {bit}: {plain} is a {layout.components[name][0]}, not {tie}")
            elif layout.components[name][1] is None:
                fail(f"revision bit {bit}: {plain} is not placed")
            else:
                cells.append((name, pin))
        if len(cells) != 2:
            revision_ok = False
            continue
        used = [bool(layout.net_of.get(cell) and netlist.others(layout.net_of[cell], cell)) for cell in cells]
        if used[0] == used[1]:
            fail(f"revision bit {bit}: the bit's net is on {'both cells' if used[0] else 'neither cell'}")
            revision_ok = False
        elif used[0]:
            value |= 1 << bit
        (left, _), (right, _) = sorted(cells, key=lambda cell: layout.components[cell[0]][1][0])
        left_box, right_box = outline(left), outline(right)
        row = next((row for row in layout.rows if row["y"] == layout.components[left][1][1]
                    and row["x"] <= layout.components[left][1][0]
                    and layout.components[right][1][0] < row["x"] + row["count"] * row["step_x"]), None)
        site = sites[row["site"]][0] if row else 0
        gap = right_box[0] - left_box[2]
        if layout.components[left][1][1] != layout.components[right][1][1] or row is None:
            fail(f"revision bit {bit}: {unescape(left)} at y {left_box[1]:.3f} and {unescape(right)} at "
                 f"y {right_box[1]:.3f} are not in one row")
        elif gap < -0.0005 or gap > site + 0.0005:
            fail(f"revision bit {bit}: {unescape(left)} and {unescape(right)} stand {gap:.3f} um apart")
    if revision_ok:
        print(f"revision 0x{value:02x} (bits 7 to 0: {value:08b})")
        if expected is not None and value != expected:
            fail(f"revision 0x{value:02x} read, 0x{expected:02x} expected")
    else:
        fail("revision not read, a bit is missing or undecided")

    # groups placed
    centres = {}
    for group, members in sorted(groups.items()):
        boxes = [outline(present[instance]) for instance in members if instance in present]
        if not boxes:
            continue
        centres[group] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                          (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
    if not centres:
        fail("no group placed")
        return report(faults)

    kinds = Counter(spares[instance]["kind"] for instance in present)
    print(f"{'kind':8} {'master':22} {'cells':>6}")
    for kind, (master, _) in RECIPE.items():
        print(f"{kind:8} {master:22} {kinds[kind]:6d}")
    print(f"{'clock':8} {'groups':>6} {'flip-flops':>11}")
    for clock in CLOCKS:
        clocked = [group for group in centres if spares[groups[group][0]]["clock"] == clock]
        flops = sum(1 for instance in present if spares[instance]["clock"] == clock and spares[instance]["kind"] == "sdff")
        print(f"{clock:8} {len(clocked):6d} {flops:11d}")
    if leaf_inversions[1]:
        print(f"note: {leaf_inversions[1]} spare flip-flops take an inverted clock")
    print(f"{'group':8} {'clock':8} {'x_um':>8} {'y_um':>8} {'cells':>6}")
    for group, (x, y) in sorted(centres.items(), key=lambda item: (item[1][1], item[1][0])):
        placed = sum(1 for instance in groups[group] if instance in present)
        print(f"{group:8} {spares[groups[group][0]]['clock']:8} {x:8.2f} {y:8.2f} {placed:6d}")
    standard = [name for name, (master, _) in layout.components.items()
                if not MACRO.match(master) and not PHYSICAL_ONLY.match(master)]
    print(f"standard cells {len(standard)} (tap and filler cells left out), spares {len(present)} "
          f"({100 * len(present) / max(len(standard), 1):.2f} %)")

    # farthest site
    macros = [outline(name) for name, (master, place) in layout.components.items() if MACRO.match(master) and place]
    samples = []
    for row in layout.rows:
        width, height = sites[row["site"]]
        step = row["step_x"] / unit
        stride = max(1, int(SAMPLE_STRIDE / step + 1e-9)) if step > 0 else 1
        indices = list(range(0, row["count"], stride))
        if indices[-1] != row["count"] - 1:
            indices.append(row["count"] - 1)
        for line in range(row["lines"]):
            y = (row["y"] + line * row["step_y"]) / unit + height / 2
            for index in indices:
                x = row["x"] / unit + index * step + width / 2
                if not any(m[0] <= x <= m[2] and m[1] <= y <= m[3] for m in macros):
                    samples.append((x, y))
    if not samples:
        raise InputError(f"{layout.path}: no row site outside the macros")

    def farthest(points):
        worst = (-1.0, None, None)
        rows = defaultdict(list)
        for x, y in samples:
            rows[y].append(x)
        for y, xs in rows.items():
            near = sorted(((py - y) ** 2, px, label) for px, py, label in points)
            for x in xs:
                best, label = math.inf, None
                for dy2, px, name in near:
                    if dy2 >= best:
                        break
                    distance = dy2 + (x - px) ** 2
                    if distance < best:
                        best, label = distance, name
                if best > worst[0]:
                    worst = (best, (x, y), label)
        return math.sqrt(worst[0]), worst[1], worst[2]

    reach, where, group = farthest([(x, y, group) for group, (x, y) in centres.items()])
    print(f"farthest site from a group centre: {reach:.2f} um at ({where[0]:.2f}, {where[1]:.2f}), "
          f"nearest group {group}, over {len(samples)} sites at most {SAMPLE_STRIDE} um apart "
          f"(at most {GROUP_REACH:.0f} um)")
    if reach > GROUP_REACH:
        fail(f"site ({where[0]:.2f}, {where[1]:.2f}) lies {reach:.2f} um from the nearest group centre "
             f"({group}), more than {GROUP_REACH:.0f} um")
    for clock in CLOCKS:
        flops = []
        for instance, name in present.items():
            if spares[instance]["kind"] == "sdff" and spares[instance]["clock"] == clock:
                x0, y0, x1, y1 = outline(name)
                flops.append(((x0 + x1) / 2, (y0 + y1) / 2, instance))
        if not flops:
            print(f"farthest site from a spare flip-flop on {clock}: no such flip-flop")
            continue
        distance, where, nearest = farthest(flops)
        print(f"farthest site from a spare flip-flop on {clock}: {distance:.2f} um at "
              f"({where[0]:.2f}, {where[1]:.2f}), nearest {nearest}")

    # units
    print(f"{'unit':10} {'cells':>6} {'region_um':>34}  groups inside")
    for unit_name, prefixes in UNITS:
        points = []
        for plain, name in by_name.items():
            if plain.startswith(prefixes) and layout.components[name][1]:
                x0, y0, x1, y1 = outline(name)
                points.append(((x0 + x1) / 2, (y0 + y1) / 2))
        if not points:
            fail(f"unit {unit_name}: no instance named {' or '.join(p + '*' for p in prefixes)}")
            continue
        drop = int(OUTLIER_SHARE * len(points))
        xs = sorted(p[0] for p in points)[drop:len(points) - drop]
        ys = sorted(p[1] for p in points)[drop:len(points) - drop]
        region = (xs[0], ys[0], xs[-1], ys[-1])
        inside = [group for group, (x, y) in sorted(centres.items())
                  if region[0] <= x <= region[2] and region[1] <= y <= region[3]]
        text = f"({region[0]:.2f}, {region[1]:.2f}) to ({region[2]:.2f}, {region[3]:.2f})"
        print(f"{unit_name:10} {len(points):6d} {text:>34}  {' '.join(inside) if inside else 'none'}")
        if not inside:
            fail(f"unit {unit_name}: no group centre inside its region {text}")

    return report(faults, f"{len(centres)} groups of {GROUP_SIZE} cells tied and stitched, farthest site "
                          f"{reach:.2f} um from a group, every unit holds a group, revision 0x{value:02x}")


def report(faults, summary=""):
    for fault in faults:
        print(f"FAIL spare-check: {fault}")
    if faults:
        return 1
    print(f"PASS spare-check: {summary}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL spare-check: {error}")
        sys.exit(1)
