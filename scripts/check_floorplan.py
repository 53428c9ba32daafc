#!/usr/bin/env python3
"""usage: check_floorplan.py START.def PLACED.def LEF...

START.def is the scan-swapped floorplan where placement starts, PLACED.def a later
stage of the same layout with its chains stitched.
"""

import os
import re
import sys
from collections import defaultdict
from pathlib import Path

SETTINGS = Path(__file__).resolve().parent.parent / "flow" / "settings.tcl"
UTILIZATION_TOLERANCE = 2.0
ASPECT_TOLERANCE = 0.05
CHAIN_SPREAD = 0.15
TOP_SIGNAL_LAYER = 7
TURNED = {"E", "W", "FE", "FW"}
SIDES = [
    (r"^(desc|ref|src)_", "west"),
    (r"^dec_", "east"),
    (r"^(s_axi_|axi_clk$|axi_rst_n$|clk$|rst_n$|scan_)", "south"),
]
LATCHES = ("DLL", "DHL")
FOLLOW = {"BUF": ("A", "Y"), "HB": ("A", "Y"), "INV": ("A", "Y"), "CKINV": ("A", "Y")}


def read_settings():
    # a grade's own settings, named by FLOW_SETTINGS, are read after the flow's
    settings = {}
    paths = [SETTINGS]
    if os.environ.get("FLOW_SETTINGS"):
        paths.append(SETTINGS.parent.parent / os.environ["FLOW_SETTINGS"])
    for path in paths:
        for line in path.read_text().splitlines():
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    sizes, directions = {}, defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, directions


def statements(text, section):
    match = re.search(rf"^{section}\b.*?;(.*?)^END {section}\b", text, re.S | re.M)
    if not match:
        return []
    return [part.split() for part in match.group(1).split(";") if part.strip()]


class Layout:
    def __init__(self, path):
        text = Path(path).read_text()
        self.unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
        self.die = [v / self.unit for v in die]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (float(v) for v in match.groups())
            self.rows.append((x / self.unit, y / self.unit,
                              (x + max(count_x - 1, 0) * step_x) / self.unit, (y + max(count_y - 1, 0) * step_y) / self.unit))
        self.components = {}
        for words in statements(text, "COMPONENTS"):
            name, master = words[1], words[2]
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    place = (float(words[index + 2]) / self.unit, float(words[index + 3]) / self.unit, words[index + 5])
            self.components[name] = (master, place)
        self.pins = {}
        for words in statements(text, "PINS"):
            name = words[1]
            if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
                continue
            layer = place = None
            for index, word in enumerate(words):
                if word == "LAYER":
                    layer = words[index + 1]
                if word in ("PLACED", "FIXED", "COVER"):
                    place = (float(words[index + 2]) / self.unit, float(words[index + 3]) / self.unit)
            self.pins[name] = (layer, place)
        self.blockages = []
        for words in statements(text, "BLOCKAGES"):
            if "PLACEMENT" in words and "RECT" in words:
                index = words.index("RECT")
                values = [float(w) / self.unit for w in words[index:] if re.match(r"^-?\d", w)]
                self.blockages.append(tuple(values[:4]))
        self.nets = {}
        self.net_of = {}
        self.wire_layers = set()
        for words in statements(text, "NETS"):
            name = words[1]
            members = []
            # connections stand before the first '+'; points of routed wires come after
            connected = words.index("+") if "+" in words else len(words)
            for index in range(connected - 3):
                if words[index] == "(" and words[index + 3] == ")":
                    members.append((words[index + 1], words[index + 2]))
                    self.net_of[(words[index + 1], words[index + 2])] = name
            self.nets[name] = members
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW") and index + 1 < len(words):
                    self.wire_layers.add(words[index + 1])


def read_pending():
    # rows of signoff/pending and tb/pending are 'KEY reason'; only keys without a colon
    # are the project's own
    rows = {}
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
    for path in (os.path.join(root, "signoff", "pending"), os.path.join(root, "tb", "pending")):
        if os.path.exists(path):
            for line in open(path):
                words = line.split(None, 1)
                if words and not words[0].startswith("#") and ":" not in words[0]:
                    rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def main():
    if len(sys.argv) < 4:
        print(__doc__)
        return 2
    start, placed = Layout(sys.argv[1]), Layout(sys.argv[2])
    sizes, directions = read_lef(sys.argv[3:])
    settings = read_settings()
    failures = []
    pending = read_pending()

    # a level's own rows are keyed by its prefix and the check's name
    level_key = os.environ.get("PENDING_PREFIX", "") + "check_floorplan" if os.environ.get("PENDING_PREFIX") else None

    def check(ok, text, key=level_key):
        if not ok and key in pending:
            print(f"OPEN  {text} (pending {key}: {pending[key]})")
            return
        print(("PASS  " if ok else "FAIL  ") + text)
        if not ok:
            failures.append(text)

    # core and utilization at placement start
    core_x0 = float(settings["core_margin"])
    core_y0 = core_x0
    core_x1 = start.die[2] - core_x0
    core_y1 = start.die[3] - core_y0
    core_width, core_height = core_x1 - core_x0, core_y1 - core_y0
    area = sum(sizes[master][0] * sizes[master][1] for master, _ in start.components.values())
    utilization = 100 * area / (core_width * core_height)
    if "utilization_start_limit" in settings:
        # a fixed outline: the start and the later stage are held to an area budget
        start_limit = 100 * float(settings["utilization_start_limit"])
        check(utilization <= start_limit,
              f"utilization at placement start {utilization:.2f}% (at most {start_limit:.0f})")
        later = sum(sizes[master][0] * sizes[master][1] for master, _ in placed.components.values()
                    if not master.startswith("FILLER"))
        later_utilization = 100 * later / (core_width * core_height)
        later_limit = 100 * float(settings["utilization_routed_limit"])
        check(later_utilization <= later_limit,
              f"utilization of {os.path.basename(sys.argv[2])} without fill {later_utilization:.2f}% (at most {later_limit:.0f})")
    else:
        target = 100 * float(settings["utilization"])
        check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
              f"utilization at placement start {utilization:.2f}% (target {target:.0f} +-{UTILIZATION_TOLERANCE:.0f})")
    unswapped = [n for n, (m, _) in start.components.items() if m.startswith("DFFHQN")]
    check(not unswapped, f"every flip-flop is a scan flip-flop at placement start ({len(unswapped)} plain)")
    aspect = core_width / core_height
    check(abs(aspect - float(settings["aspect_ratio"])) <= ASPECT_TOLERANCE,
          f"core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.3f}")

    # macros: orientation, edge rule, keep-outs
    macros = {}
    for name, (master, place) in placed.components.items():
        if master.startswith("fakeregfile") and place:
            width, height = sizes[master]
            if place[2] in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros[name] = (place[0], place[1], place[0] + width, place[1] + height, place[2])
    check(len(macros) == 7, f"{len(macros)} macros placed")
    turned = [n for n, m in macros.items() if m[4] in TURNED]
    check(not turned, "no macro turned by 90 degrees" + (f" ({', '.join(turned)})" if turned else ""))
    rule = float(settings["row_end_rule"])
    halo = float(settings["macro_halo"])
    for name, (x0, y0, x1, y1, _) in sorted(macros.items()):
        west, east = x0 - core_x0, core_x1 - x1
        for other, (ox0, oy0, ox1, oy1, _) in macros.items():
            if other == name or min(y1, oy1) - max(y0, oy0) <= 0:
                continue
            if ox1 <= x0:
                west = min(west, x0 - ox1)
            if ox0 >= x1:
                east = min(east, ox0 - x1)
        for side, gap in (("west", west), ("east", east)):
            check(gap < 0.001 or gap >= rule - 0.001, f"{name} {side} side {gap:.2f} um from the core edge or the next macro")
        kept = [b for b in placed.blockages
                if b[0] <= x0 - halo + 0.001 and b[1] <= y0 - halo + 0.001 and b[2] >= x1 + halo - 0.001 and b[3] >= y1 + halo - 0.001]
        check(bool(kept), f"{name} lies inside a keep-out of {halo} um")
        intruders = [r for r in placed.rows if r[0] < x1 + halo - 0.001 and r[2] + 0.054 > x0 - halo + 0.001
                     and r[1] < y1 + halo - 0.001 and r[1] + 0.27 > y0 - halo + 0.001]
        check(not intruders, f"no row enters the keep-out of {name}")

    # pin sides
    die_x0, die_y0, die_x1, die_y1 = placed.die
    wrong = []
    for name, (layer, place) in placed.pins.items():
        bare = re.sub(r"\[\d+\]$", "", name)
        side = next((s for pattern, s in SIDES if re.match(pattern, bare)), None)
        if side is None or place is None:
            wrong.append(name)
            continue
        x, y = place
        at = {"west": abs(x - die_x0) < 0.5, "east": abs(x - die_x1) < 0.5, "south": abs(y - die_y0) < 0.5}
        if not at[side]:
            wrong.append(name)
    check(not wrong, f"{len(placed.pins) - len(wrong)} of {len(placed.pins)} pins on their edge" + (f" (first wrong: {wrong[0]})" if wrong else ""))

    # pin order along each edge, against an earlier abstract where the settings name one
    if "pin_order_lef" in settings:
        reference = Path(__file__).resolve().parent.parent / settings["pin_order_lef"]
        text = reference.read_text()
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
        old_width, old_height = float(size.group(1)), float(size.group(2))
        old_edges, new_edges = defaultdict(list), defaultdict(list)
        for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", text, re.S | re.M):
            if re.search(r"USE (POWER|GROUND)", body):
                continue
            x0, y0, x1, y1 = (float(v) for v in re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", body).groups())
            if x0 < 0.001:
                old_edges["west"].append(((y0 + y1) / 2, name))
            elif x1 > old_width - 0.001:
                old_edges["east"].append(((y0 + y1) / 2, name))
            elif y0 < 0.001:
                old_edges["south"].append(((x0 + x1) / 2, name))
            else:
                old_edges["inside"].append((0, name))
        for name, (layer, place) in placed.pins.items():
            if place is None:
                continue
            x, y = place
            if abs(x - die_x0) < 0.5:
                new_edges["west"].append((y, name))
            elif abs(x - die_x1) < 0.5:
                new_edges["east"].append((y, name))
            elif abs(y - die_y0) < 0.5:
                new_edges["south"].append((x, name))
            else:
                new_edges["inside"].append((0, name))
        for edge in ("west", "east", "south", "inside"):
            old_order = [name for _, name in sorted(old_edges[edge])]
            new_order = [name for _, name in sorted(new_edges[edge])]
            first = next((f"{a} where {reference.name} has {b}" for a, b in zip(new_order, old_order) if a != b), "")
            if not first and len(old_order) != len(new_order):
                first = f"{len(new_order)} pins against {len(old_order)}"
            if edge == "inside":
                check(not new_order and not old_order, f"no pin off the die edge ({len(new_order)} here, {len(old_order)} in {reference.name})")
                continue
            check(not first, f"{len(new_order)} pins on the {edge} edge in the order of {reference.name}" + (f" (first difference: {first})" if first else ""))

    # routing layers
    top = int(settings["top_signal_layer"].lstrip("M"))
    signal_top = int(settings["signal_layers"].split("-")[1].lstrip("M"))
    clock_top = int(settings["clock_layers"].split("-")[1].lstrip("M"))
    pin_layers = {int(layer.lstrip("M")) for layer, _ in placed.pins.values() if layer}
    wire_layers = {int(layer.lstrip("M")) for layer in placed.wire_layers if re.match(r"^M\d+$", layer)}
    highest = max([signal_top, clock_top, top] + list(pin_layers) + list(wire_layers))
    check(highest <= TOP_SIGNAL_LAYER, f"signals, clocks and pins on M1 to M{highest}")

    # scan chains
    def driver(net):
        for inst, pin in placed.nets.get(net, []):
            if inst == "PIN":
                continue
            master = placed.components[inst][0]
            if directions.get(master, {}).get(pin) == "OUTPUT":
                return inst, master
        return None, None

    def clock_port(inst):
        net = placed.net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for owner, pin in placed.nets[net] if owner == "PIN"]
            if ports:
                return ports[0]
            source, master = driver(net)
            if source is None:
                return None
            if master.startswith("ICG"):
                net = placed.net_of.get((source, "CLK"))
            elif master.startswith(tuple(FOLLOW)):
                net = placed.net_of.get((source, "A"))
            else:
                return None
        return None

    def next_links(net):
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in placed.nets.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                    continue
                master = placed.components[inst][0]
                if (master.startswith("SDFH") and pin == "SI") or (master.startswith(LATCHES) and pin == "D"):
                    found.append((inst, pin))
                elif master.startswith(tuple(FOLLOW)) and pin == "A":
                    output = placed.net_of.get((inst, "Y"))
                    if output:
                        queue.append(output)
        return found

    # Chains below core_chain_count hold clk alone. The others hold axi_clk and may cross
    # once to clk, through a latch that is transparent while axi_clk is low.
    flops = {n for n, (m, _) in placed.components.items() if m.startswith("SDFH")}
    count = int(settings["scan_chain_count"])
    core_count = int(settings["core_chain_count"])
    lengths, visited, lockups, chain_faults = [], set(), set(), []
    for chain in range(count):
        net = placed.net_of.get(("PIN", f"scan_in[{chain}]"))
        members, stages = [], []
        end = None
        for _ in range(len(flops) + len(placed.components) + 1):
            links = next_links(net) if net else []
            if len(links) != 1:
                chain_faults.append(f"chain {chain} forks or breaks after {len(members)} flip-flops")
                break
            inst, pin = links[0]
            if inst == "PIN":
                end = pin
                break
            if inst in visited or inst in lockups:
                chain_faults.append(f"chain {chain} reaches {inst} twice")
                break
            if pin == "D":
                lockups.add(inst)
                stages.append(("latch", inst, clock_port(inst)))
                net = placed.net_of.get((inst, "Q"))
                continue
            visited.add(inst)
            members.append(inst)
            stages.append(("flop", inst, clock_port(inst)))
            net = placed.net_of.get((inst, "QN"))
        if end != f"scan_out[{chain}]":
            chain_faults.append(f"chain {chain} ends at {end}")
        clocks = [clock for kind, _, clock in stages if kind == "flop"]
        crossings = [index for index in range(1, len(clocks)) if clocks[index] != clocks[index - 1]]
        latches = [(index, inst, clock) for index, (kind, inst, clock) in enumerate(stages) if kind == "latch"]
        if None in clocks or not clocks:
            chain_faults.append(f"chain {chain} has a flip-flop without a clock port")
        elif chain < core_count:
            if set(clocks) != {"clk"} or latches:
                chain_faults.append(f"chain {chain} holds {sorted(set(clocks))} and {len(latches)} latches, not clk alone")
        elif clocks[0] != "axi_clk" or len(crossings) > 1 or clocks[-1] not in ("axi_clk", "clk"):
            chain_faults.append(f"chain {chain} runs through clocks {' '.join(clocks[i] for i in [0] + crossings)}")
        elif crossings and len(latches) != 1:
            chain_faults.append(f"chain {chain} crosses to clk through {len(latches)} latches")
        elif latches:
            index, inst, clock = latches[0]
            master = placed.components[inst][0]
            before = [c for kind, _, c in stages[:index] if kind == "flop"]
            after = [c for kind, _, c in stages[index + 1:] if kind == "flop"]
            if not crossings or not before or not after or before[-1] != "axi_clk" or after[0] != "clk":
                chain_faults.append(f"chain {chain} has latch {inst} away from its crossing to clk")
            elif clock != "axi_clk" or not master.startswith("DLL"):
                chain_faults.append(f"chain {chain} crosses through {master} {inst} clocked by {clock}, not a latch open on axi_clk low")
        lengths.append(len(members))
        groups = []
        for kind, inst, clock in stages:
            label = clock if kind == "flop" else f"latch on {clock}"
            if groups and groups[-1][0] == label:
                groups[-1][1] += 1
            else:
                groups.append([label, 1])
        path = ", ".join(f"{number} on {label}" if not label.startswith("latch") else label for label, number in groups)
        print(f"      chain {chain:2d}: {len(members)} flip-flops ({path})")
    check(not chain_faults, f"{count} chains from scan_in to scan_out, clk alone or axi_clk then clk behind a lockup latch"
          + (f" ({chain_faults[0]})" if chain_faults else ""))
    plain = [n for n, (m, _) in placed.components.items() if m.startswith(("DFF",) + LATCHES) and n not in lockups]
    check(not plain, f"no plain flip-flop or latch left, lockup latches aside ({len(plain)})")
    check(visited == flops, f"{len(visited)} of {len(flops)} scan flip-flops on a chain")
    mean = sum(lengths) / len(lengths) if lengths else 0
    spread = max(abs(length - mean) / mean for length in lengths) if mean else 1
    check(spread <= CHAIN_SPREAD, f"chain lengths {min(lengths)} to {max(lengths)}, at most {100 * spread:.1f}% from their mean {mean:.1f}",
          "scan_chain_balance")

    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
