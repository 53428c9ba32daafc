#!/usr/bin/env python3

import argparse
import itertools
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

SIGNAL_LAYERS = {f"M{index}" for index in range(1, 8)}
SUPPLY_LAYER = "M9"
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}

# floorplan rule: stream inputs west, decision east, AXI, clocks, resets and scan south
SIDE_RULES = [
    (r"(desc|ref|src)_", "west"),
    (r"dec_", "east"),
    (r"s_axi_", "south"),
    (r"(clk|axi_clk)$", "south"),
    (r"(rst_n|axi_rst_n)$", "south"),
    (r"scan_", "south"),
]

# A model that reads a port's slack better than the block by more than the flow's hold
# margin would hide a miss at the top, so that fails. A worse reading is only listed.
TOLERANCE_PS = 5.0

SESSIONS = [(mode, corner) for mode in ("func", "shift") for corner in ("SS", "FF")]

PORT_GROUPS = [
    ("stream inputs", r"(desc|ref|src)_(valid|data)"),
    ("stream readies", r"(desc|ref|src)_ready:"),
    ("dec_ready", r"dec_ready:"),
    ("decision outputs", r"dec_(valid|data)"),
    ("AXI inputs", r"(s_axi_|axi_rst_n).*:input"),
    ("AXI outputs", r"s_axi_.*:output"),
    ("core reset", r"rst_n:"),
    ("scan inputs", r"scan_in"),
    ("scan outputs", r"scan_out"),
    ("scan enable", r"scan_en:"),
]


class Failures(list):
    def add(self, text):
        self.append(text)


def expected_side(name):
    for pattern, side in SIDE_RULES:
        if re.match(pattern, name):
            return side
    return None


def parse_lef(path, failures):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S)
    if not macro:
        failures.add(f"lef: no MACRO in {path}")
        return None
    body = macro.group(2)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        failures.add("lef: the macro has no SIZE")
        return None
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.M | re.S):
        name, pin_body = match.groups()
        direction = re.search(r"DIRECTION (\w+) ;", pin_body)
        use = re.search(r"USE (\w+) ;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) != 6:
                    failures.add(f"lef: unparsed shape of pin {name}: {line.strip()}")
                    continue
                shapes.append((layer, *map(float, words[1:5])))
            elif words and words[0] not in ("DIRECTION", "USE", "PORT", "END", "SHAPE"):
                failures.add(f"lef: unparsed line in pin {name}: {line.strip()}")
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    if not pins:
        failures.add("lef: the macro has no pins")
    return {"name": macro.group(1), "width": float(size.group(1)), "height": float(size.group(2)), "pins": pins}


def die_size(def_path, failures):
    units = die = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            if units and die:
                break
    if not units or not die or len(die) != 4:
        failures.add(f"def: no die area in {def_path}")
        return None
    return (die[2] - die[0]) / units, (die[3] - die[1]) / units


def design_name(def_path, failures):
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"DESIGN (\S+) ;", line)
            if match:
                return match.group(1)
    failures.add(f"def: no design name in {def_path}")
    return None


# port bits and directions of the first module
def netlist_ports(path):
    ports = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    step = 1 if int(high) >= int(low) else -1
                    for bit in range(int(low), int(high) + step, step):
                        ports[f"{name}[{bit}]"] = direction
            elif re.match(r"\s*(wire|assign|endmodule)\b", line) or re.match(r"\s*\S+\s+\S+\s*\(", line):
                if ports:
                    break
    return ports


def liberty_pins(path):
    pins = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*pin\("?([^")]+)"?\)', line)
            if match:
                current = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if match and current:
                pins[current] = match.group(1)
                current = None
    return pins


def check_pins(args, failures, report):
    lef = parse_lef(args.lef, failures)
    if lef is None:
        return
    die = die_size(args.def_file, failures)
    if die:
        if abs(lef["width"] - die[0]) > 1e-3 or abs(lef["height"] - die[1]) > 1e-3:
            failures.add(f"lef: macro {lef['width']} x {lef['height']} um, die {die[0]} x {die[1]} um")
        report.append(f"macro {lef['name']} {lef['width']:.3f} x {lef['height']:.3f} um, die {die[0]:.3f} x {die[1]:.3f} um")

    by_side = defaultdict(lambda: {"pins": 0, "layers": Counter()})
    width, height = lef["width"], lef["height"]
    for name, pin in sorted(lef["pins"].items()):
        layers = {shape[0] for shape in pin["shapes"]}
        if not pin["shapes"]:
            failures.add(f"pin {name}: no shapes")
            continue
        if name in SUPPLY_PINS:
            if pin["use"] != SUPPLY_PINS[name]:
                failures.add(f"pin {name}: USE {pin['use']}, expected {SUPPLY_PINS[name]}")
            if layers != {SUPPLY_LAYER}:
                failures.add(f"pin {name}: on {','.join(sorted(layers))}, expected {SUPPLY_LAYER} only")
            entry = by_side[f"supply {name}"]
            entry["pins"] += 1
            entry["layers"].update({layer: 1 for layer in layers})
            entry["shapes"] = len(pin["shapes"])
            continue
        if pin["use"] in ("POWER", "GROUND"):
            failures.add(f"pin {name}: unexpected supply pin")
            continue
        if not layers <= SIGNAL_LAYERS:
            failures.add(f"pin {name}: on {','.join(sorted(layers - SIGNAL_LAYERS))}, outside M1 to M7")
        x_low = min(shape[1] for shape in pin["shapes"])
        y_low = min(shape[2] for shape in pin["shapes"])
        x_high = max(shape[3] for shape in pin["shapes"])
        y_high = max(shape[4] for shape in pin["shapes"])
        sides = [side for side, touches in (
            ("west", x_low <= 1e-6), ("east", x_high >= width - 1e-6),
            ("south", y_low <= 1e-6), ("north", y_high >= height - 1e-6)) if touches]
        expected = expected_side(name)
        if expected is None:
            failures.add(f"pin {name}: no side in the floorplan rule")
        elif sides != [expected]:
            failures.add(f"pin {name}: on the {'/'.join(sides) or 'no'} edge, expected {expected}")
        entry = by_side[sides[0] if len(sides) == 1 else "off edge"]
        entry["pins"] += 1
        entry["layers"].update(layers)
    for name in SUPPLY_PINS:
        if name not in lef["pins"]:
            failures.add(f"pin {name}: missing from the abstract")

    report.append("")
    report.append(f"{'side':<12} {'pins':>5}  layers")
    for side in ("west", "east", "south", "north", "off edge", "supply VDD", "supply VSS"):
        if side in by_side:
            entry = by_side[side]
            layers = ", ".join(f"{layer} {count}" for layer, count in sorted(entry["layers"].items()))
            if side.startswith("supply"):
                layers = f"{','.join(sorted(entry['layers']))} ({entry['shapes']} straps)"
            report.append(f"{side:<12} {entry['pins']:>5}  {layers}")

    # the same ports in the abstract, the netlist and both timing models
    signal_pins = {name: pin["direction"].lower() for name, pin in lef["pins"].items() if name not in SUPPLY_PINS}
    ports = netlist_ports(args.netlist)
    if not ports:
        failures.add(f"netlist: no ports read from {args.netlist}")
    views = [("netlist", ports)] + [(Path(path).name, liberty_pins(path)) for path in args.liberty]
    for label, pins in views:
        missing = sorted(set(signal_pins) - set(pins))
        extra = sorted(set(pins) - set(signal_pins))
        wrong = sorted(name for name in set(pins) & set(signal_pins) if pins[name] != signal_pins[name])
        for kind, names in (("missing from", missing), ("only in", extra), ("direction differs in", wrong)):
            if names:
                failures.add(f"ports {kind} {label}: {len(names)} ({', '.join(names[:5])})")
    report.append(f"signal pins {len(signal_pins)}; netlist ports {len(ports)}; "
                  + "; ".join(f"{label} pins {len(pins)}" for label, pins in views[1:]))


# the names that the lines of a view give, where they match the pattern
def declared_names(path, pattern, lines=None):
    names = []
    with open(path) as handle:
        for line in itertools.islice(handle, lines):
            match = re.match(pattern, line)
            if match:
                names.append(match.group(1))
    return names


# Every view must name the cell under its hand-off name. Where that differs from the
# layout's, no view may name the layout's cell anywhere.
def check_names(args, failures, report):
    report.append("")
    cell, design = args.cell, args.design
    expected = [
        (args.lef, "MACRO", r"MACRO (\S+)$", cell),
        (args.lef, "FOREIGN", r"\s+FOREIGN (\S+) ", cell),
        (args.lef, "END", r"END (?!(?:LIBRARY|UNITS|PROPERTYDEFINITIONS)$)(\S+)$", cell),
        (args.netlist, "module", r"module (\S+) ", cell),
    ]
    for path in args.liberty:
        expected.append((path, "library", r"library \(\"?([^\")]+)\"?\)", Path(path).stem))
        expected.append((path, "cell", r"\s*cell \(\"?([^\")]+)\"?\)", cell))
    for path in args.constraints:
        expected.append((path, "current_design", r"current_design (\S+)$", cell))
    for path in args.spef:
        expected.append((path, "*DESIGN", r'\*DESIGN "([^"]*)"', cell))
    for path, keyword, pattern, name in expected:
        found = declared_names(path, pattern, 20 if path in args.spef else None)
        if found != [name]:
            failures.add(f"names: {Path(path).name} gives {keyword} {', '.join(found) or 'nowhere'}, expected {name}")

    views = sorted({path for path, *_ in expected})
    for path in views:
        if Path(path).stem != cell and not Path(path).stem.startswith(cell + "_"):
            failures.add(f"names: the file name {Path(path).name} does not begin with {cell}")
    if design is None or cell == design:
        report.append(f"names: {len(views)} views name the cell {cell}")
        return
    layout_name = re.compile(rf"(?<![\w$]){re.escape(design)}(?![\w$])")
    for path in views:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if layout_name.search(line):
                    failures.add(f"names: {Path(path).name} line {number} names the layout's cell {design}: "
                                 f"{line.strip()[:60]}")
                    break
    report.append(f"names: {len(views)} views name the cell {cell} and none the layout's cell {design}")


# The hand-off netlist is the layout's own, written again; only the module may differ.
def check_netlist(args, failures, report):
    rename = (f"module {args.design} ", f"module {args.cell} ")
    with open(args.netlist) as ours, open(args.layout_netlist) as theirs:
        number = 0
        for number, (line, other) in enumerate(itertools.zip_longest(ours, theirs), 1):
            if line == other or (line and other and other.startswith(rename[0])
                                 and line == other.replace(*rename, 1)):
                continue
            failures.add(f"netlist: {args.netlist} differs from {args.layout_netlist} at line {number}: "
                         f"{(line or 'end of file').strip()[:60]} | {(other or 'end of file').strip()[:60]}")
            return
    report.append(f"netlist: {args.netlist} equals {args.layout_netlist}"
                  f"{'' if args.cell == args.design else ' but the module name'}, {number} lines")


def layout_shapes(layout):
    return sum(cell.shapes(layer).size() for cell in layout.each_cell() for layer in layout.layer_indexes())


# The hand-off GDS of a renamed cell must equal the signed-off GDS once its top cell
# takes the same name.
def check_gds(args, failures, report):
    if args.cell == args.design:
        return
    if not args.gds or not args.signoff_gds:
        failures.add(f"gds: the cell is renamed {args.cell}, but no hand-off and sign-off GDS were given")
        return
    try:
        import klayout.db as db
    except ImportError as error:
        failures.add(f"gds: {error}")
        return
    handoff, signoff = db.Layout(), db.Layout()
    handoff.read(args.gds)
    signoff.read(args.signoff_gds)
    handoff_tops = [top.name for top in handoff.top_cells()]
    signoff_tops = [top.name for top in signoff.top_cells()]
    if handoff_tops != [args.cell]:
        failures.add(f"gds: {args.gds} has the top cells {', '.join(handoff_tops)}, expected {args.cell}")
    if signoff_tops != [args.design]:
        failures.add(f"gds: {args.signoff_gds} has the top cells {', '.join(signoff_tops)}, expected {args.design}")
        return
    if handoff.cell(args.design) is not None:
        failures.add(f"gds: {args.gds} holds a cell {args.design}")
    signoff.top_cell().name = args.cell

    diff = db.LayoutDiff()
    place = {}
    differences = []

    def begin_cell(cell_a, cell_b):
        place["cell"] = (cell_a or cell_b).name

    def begin_layer(info, index_a, index_b):
        place["layer"] = f"{info.layer}/{info.datatype}"

    def note(kind):
        return lambda: differences.append(f"{kind} in {place.get('cell')} on {place.get('layer')}")

    diff.on_begin_cell = begin_cell
    diff.on_begin_layer = begin_layer
    for kind in ("polygon", "box", "path", "text", "edge"):
        setattr(diff, f"on_begin_{kind}_differences", note(f"{kind}s differ"))
    diff.on_begin_inst_differences = lambda: differences.append(f"instances differ in {place.get('cell')}")
    diff.on_cell_in_a_only = lambda cell: differences.append(f"cell {cell.name} only in the sign-off GDS")
    diff.on_cell_in_b_only = lambda cell: differences.append(f"cell {cell.name} only in the hand-off GDS")
    same = diff.compare(signoff, handoff, 0)
    counts = (f"{handoff.cells()} cells and {layout_shapes(handoff)} shapes in the hand-off, "
              f"{signoff.cells()} and {layout_shapes(signoff)} in the sign-off GDS")
    if not same:
        failures.add(f"gds: {args.gds} differs from {args.signoff_gds} beyond the top cell's name: "
                     + ("; ".join(differences[:5]) or "no detail") + f"; {counts}")
        return
    report.append(f"gds: {args.gds} equals {args.signoff_gds} but the top cell's name "
                  f"({args.design} renamed {args.cell}), {counts}")


def read_instances(path):
    instances = {}
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in keywords:
                instances[match.group(2).lstrip("\\")] = match.group(1)
    return instances


def count_instances(path):
    return Counter(read_instances(path).values())


def cell_kind(master):
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith("FILLER"):
        return "fill"
    if master.startswith("DECAP"):
        return "decap"
    if master.startswith("fakeregfile"):
        return "macro"
    if re.search(r"_ASAP7_75t_(L|R|SL)$", master):
        return "standard"
    return None


def count_kinds(path, failures):
    kinds = Counter()
    for master, count in count_instances(path).items():
        kind = cell_kind(master)
        if kind is None:
            failures.add(f"netlist {path}: instance of unknown cell {master}")
            continue
        kinds[kind] += count
    return kinds


def check_cells(args, failures, report):
    kinds = count_kinds(args.netlist, failures)
    synthesized = count_kinds(args.synth_netlist, failures)
    signoff = json.loads(Path(args.signoff).read_text())
    placed = signoff["checks"]["placement"]["figures"]["placed_cells"]["value"]
    synth_cells = signoff["figures"]["synth_cells"]
    report.append("")
    report.append(f"{'instances':<22} {'netlist':>8} {'synthesized':>12}")
    for kind in ("standard", "tap", "fill", "decap", "macro"):
        report.append(f"{kind:<22} {kinds[kind]:>8} {synthesized[kind]:>12}")
    report.append(f"{'total':<22} {sum(kinds.values()):>8} {sum(synthesized.values()):>12}")
    report.append(f"sign-off: placed_cells {placed}, synth_cells {synth_cells} (no fill, decap, tap or macro)")
    # standard cells that the layout added to or took from the synthesized netlist, by
    # the names that the tree, repair and port buffering give them
    routed = {name: master for name, master in read_instances(args.netlist).items()
              if cell_kind(master) == "standard"}
    synthesized_cells = {name for name, master in read_instances(args.synth_netlist).items()
                         if cell_kind(master) == "standard"}
    added = Counter()
    for name, master in routed.items():
        if name in synthesized_cells:
            continue
        prefix = re.match(r"(hold|rebuffer|clkbuf|input|output)", name)
        added["tie cells" if master.startswith("TIE") else prefix.group(1) if prefix else "other"] += 1
    removed = len(synthesized_cells - set(routed))
    report.append("added by the layout: " + ", ".join(f"{kind} {count}" for kind, count in added.most_common())
                  + f"; synthesized cells removed {removed}")
    if kinds["standard"] != placed:
        failures.add(f"cells: the netlist has {kinds['standard']} standard cells, sign-off placed {placed}")
    if synthesized["standard"] != synth_cells:
        failures.add(f"cells: the synthesized netlist has {synthesized['standard']} cells, sign-off counts {synth_cells}")
    if kinds["macro"] != synthesized["macro"]:
        failures.add(f"cells: {kinds['macro']} macros in the netlist, {synthesized['macro']} synthesized")


def read_slacks(path, failures):
    rows = {}
    if not Path(path).is_file():
        failures.add(f"timing: missing table {path}")
        return rows
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 5:
            failures.add(f"timing: unparsed line in {path}: {line}")
            continue
        name, direction, setup, hold, far = fields
        rows[name] = {
            "direction": direction,
            "setup": None if setup == "-" else float(setup),
            "hold": None if hold == "-" else float(hold),
            "far": far,
        }
    if not rows:
        failures.add(f"timing: empty table {path}")
    return rows


def port_group(name, direction):
    for label, pattern in PORT_GROUPS:
        if re.match(pattern, f"{name}:{direction}"):
            return label
    return None


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def show(value):
    return "-" if value is None else f"{value:.1f}"


def check_ports(args, failures, report):
    table = []
    summary = []
    notes = []
    for mode, corner in SESSIONS:
        session = f"{mode} {corner}"
        block = read_slacks(Path(args.dir) / f"block_{mode}_{corner}.txt", failures)
        model = read_slacks(Path(args.dir) / f"model_{mode}_{corner}.txt", failures)
        if not block or not model:
            continue
        if set(block) != set(model):
            failures.add(f"timing {session}: ports differ between block and model "
                         f"({len(set(block) ^ set(model))} apart)")
        groups = defaultdict(list)
        for name in sorted(set(block) & set(model)):
            direction = block[name]["direction"]
            group = port_group(name, direction)
            if group is None:
                failures.add(f"timing: port {name} is in no port group")
                continue
            groups[group].append(name)
            for check in ("setup", "hold"):
                ours, theirs = block[name][check], model[name][check]
                if (ours is None) != (theirs is None):
                    failures.add(f"timing {session}: {name} {check} is timed in "
                                 f"{'the block' if theirs is None else 'the model'} only")
                    continue
                if theirs is None:
                    continue
                if theirs < 0:
                    failures.add(f"timing {session}: {name} {check} slack {theirs:.1f} ps in the model")
                if theirs - ours > TOLERANCE_PS:
                    failures.add(f"timing {session}: {name} {check} slack {theirs:.1f} ps in the model, "
                                 f"{ours:.1f} ps in the block")
                elif ours - theirs > TOLERANCE_PS:
                    notes.append(f"note: {session} {name} {check} slack {theirs:.1f} ps in the model, "
                                 f"{ours:.1f} ps in the block")
            table.append(f"{mode}\t{corner}\t{name}\t{show(block[name]['setup'])}\t{show(model[name]['setup'])}\t"
                         f"{show(block[name]['hold'])}\t{show(model[name]['hold'])}\t{block[name]['far']}")
        for label, _ in PORT_GROUPS:
            names = groups.get(label)
            if not names:
                continue
            timed = [name for name in names if block[name]["setup"] is not None or block[name]["hold"] is not None]
            estimate = any("fakeregfile" in block[name]["far"] for name in names)
            line = [mode, corner, label + (" *" if estimate else ""), f"{len(timed)}/{len(names)}"]
            for check in ("setup", "hold"):
                differences = [model[name][check] - block[name][check] for name in names
                               if model[name][check] is not None and block[name][check] is not None]
                line += [show(worst(block[name][check] for name in names)),
                         show(worst(model[name][check] for name in names)),
                         f"{min(differences):+.1f} to {max(differences):+.1f}" if differences else "-"]
            summary.append(line)
    Path(args.dir, "ports.txt").write_text(
        "mode\tcorner\tport\tblock_setup\tmodel_setup\tblock_hold\tmodel_hold\tworst_path_cell\n" + "\n".join(table) + "\n")

    report.append("")
    report.append("worst port slack in ps: block (routed layout on the hand-off wires) and model "
                  "(Liberty in a one-instance top);")
    report.append("diff is model minus block over the ports of a group; * a worst path ends at a register file (estimate)")
    header = ["mode", "corner", "group", "timed", "setup blk", "setup mdl", "setup diff", "hold blk", "hold mdl", "hold diff"]
    widths = [5, 6, 18, 7, 9, 9, 14, 8, 8, 14]
    report.append(" ".join(f"{word:<{width}}" for word, width in zip(header, widths)))
    for line in summary:
        report.append(" ".join(f"{word:<{width}}" for word, width in zip(line, widths)))
    report += notes
    for mode, corner in SESSIONS:
        path = Path(args.dir) / f"reference_{mode}_{corner}.txt"
        if not path.is_file():
            failures.add(f"timing: missing {path}")
            continue
        for line in path.read_text().splitlines():
            clock, early, late, mean, pin = line.split("\t")
            report.append(f"{mode} {corner} {clock}: budgets count from {pin}, early {early} ps, late {late} ps "
                          f"(mean over the registers {mean} ps)")


# The hand-off wires must be sign-off's own. Only the writer's time of day may differ.
def check_parasitics(args, failures, report):
    report.append("")
    if len(args.spef) != len(args.signoff_spef):
        failures.add(f"parasitics: {len(args.spef)} hand-off files against {len(args.signoff_spef)} of sign-off")
        return
    for ours, theirs in zip(args.spef, args.signoff_spef):
        try:
            with open(ours) as mine, open(theirs) as reference:
                number = 0
                for number, (line, other) in enumerate(itertools.zip_longest(mine, reference), 1):
                    if line == other:
                        continue
                    if line and other and line.startswith("*DATE ") and other.startswith("*DATE "):
                        continue
                    if line == f'*DESIGN "{args.cell}"\n' and other == f'*DESIGN "{args.design}"\n':
                        continue
                    failures.add(f"parasitics: {ours} differs from {theirs} at line {number}: "
                                 f"{(line or 'end of file').strip()[:60]} | {(other or 'end of file').strip()[:60]}")
                    break
                else:
                    report.append(f"parasitics: {ours} equals {theirs} but the date"
                                  f"{'' if args.cell == args.design else ' and the design name'}, {number} lines")
        except OSError as error:
            failures.add(f"parasitics: {error}")


def reference_pins(path):
    pins = defaultdict(set)
    pattern = re.compile(r"^set_(?:input|output)_delay .*-clock \[get_clocks \{(\w+)\}\] .*"
                         r"-reference_pin \[get_pins \{([^}]+)\}\]")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match:
            pins[match.group(1)].add(match.group(2))
    return pins


# The hand-off constraints are written at SS, so their budgets must count from the
# registers that the block's own session found there.
def check_constraints(args, failures, report):
    report.append("")
    for path in args.constraints:
        match = re.search(rf"{re.escape(args.cell)}_(\w+)\.sdc$", path)
        if not match:
            failures.add(f"constraints: no mode in the name {path}")
            continue
        mode = match.group(1)
        written = reference_pins(path)
        found = {}
        reference = Path(args.dir) / f"reference_{mode}_SS.txt"
        if not reference.is_file():
            failures.add(f"constraints: missing {reference}")
            continue
        for line in reference.read_text().splitlines():
            clock, *_, pin = line.split("\t")
            found[clock] = pin
        for clock in ("clk", "axi_clk"):
            pins = sorted(written.get(clock, ()))
            if pins != [found.get(clock)]:
                failures.add(f"constraints: {Path(path).name} counts {clock} budgets from "
                             f"{', '.join(pins) or 'no register'}, the block at SS from {found.get(clock)}")
            else:
                report.append(f"{Path(path).name}: {clock} budgets count from {pins[0]}, as in the block at SS")


def write_top(args):
    ports = []
    module = None
    with open(args.netlist) as handle:
        for line in handle:
            match = re.match(r"\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", line)
            if module is None:
                module = re.match(r"module (\S+) ", line)
            if match:
                ports.append(match.groups())
            elif ports and re.match(r"\s*wire\b", line):
                break
    if not ports or not module:
        sys.exit(f"FAIL check-views: no module or no ports in {args.netlist}")
    lines = [f"module chip_top ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    lines.append("")
    lines.append(f"  {module.group(1)} u_ifd (")
    lines.append(",\n".join(f"    .{name}({name})" for _, _, name in ports))
    lines.append("  );")
    lines.append("endmodule")
    Path(args.output).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    top = commands.add_parser("top")
    top.add_argument("netlist")
    top.add_argument("output")
    report = commands.add_parser("report")
    report.add_argument("--cell", required=True)
    report.add_argument("--lef", required=True)
    report.add_argument("--def", dest="def_file", required=True)
    report.add_argument("--netlist", required=True)
    report.add_argument("--layout-netlist", required=True)
    report.add_argument("--synth-netlist", required=True)
    report.add_argument("--signoff", required=True)
    report.add_argument("--liberty", nargs="+", required=True)
    report.add_argument("--constraints", nargs="+", required=True)
    report.add_argument("--spef", nargs="+", required=True)
    report.add_argument("--signoff-spef", nargs="+", required=True)
    report.add_argument("--gds")
    report.add_argument("--signoff-gds")
    report.add_argument("--dir", required=True)
    args = parser.parse_args()

    if args.command == "top":
        write_top(args)
        return

    failures = Failures()
    lines = []
    try:
        args.design = design_name(args.def_file, failures)
    except OSError as error:
        failures.add(f"def: {error}")
        args.design = None
    steps = [check_pins, check_cells, check_parasitics, check_ports, check_constraints]
    if args.design:
        steps += [check_names, check_netlist, check_gds]
    for step in steps:
        try:
            step(args, failures, lines)
        except (OSError, KeyError, ValueError, RuntimeError) as error:
            failures.add(f"{step.__name__}: {error!r}")
    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("FAIL check-views" if failures else "PASS check-views")
    text = "\n".join(lines) + "\n"
    Path(args.dir, "report.txt").write_text(text)
    print(text, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
