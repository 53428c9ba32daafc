#!/usr/bin/env python3
"""usage: spare_map.py DEF SPARES.txt REVISION.txt OUT.svg ORIGIN"""

import re
import sys

SCALE = 5.0
MARGIN = 10.0
CLOCK_COLOURS = {"clk": "#1f77b4", "axi_clk": "#ff7f0e"}


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    macros = []
    places = {}
    for name, master, x, y in re.findall(
            r"^\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, re.M):
        places[name] = (int(x) / units, int(y) / units)
        if master.startswith("fakeregfile_"):
            macros.append((name, master, int(x) / units, int(y) / units))
    if not macros:
        raise SystemExit("spare map: no register file in " + path)
    return die, macros, places


def macro_sizes(macros):
    sizes = {}
    lef_dir = "/opt/orfs/flow/platforms/asap7/lef/"
    for master in {macro[1] for macro in macros}:
        text = open(lef_dir + master + ".lef").read()
        width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text).groups()
        sizes[master] = (float(width), float(height))
    return sizes


def main():
    if len(sys.argv) != 6:
        raise SystemExit(__doc__)
    def_path, spare_path, revision_path, out_path, origin = sys.argv[1:]
    die, macros, places = read_def(def_path)
    sizes = macro_sizes(macros)

    groups = {}
    for line in open(spare_path):
        if line.startswith("#") or not line.strip():
            continue
        group, clock, x0, y0, x1, y1 = line.split()[:6]
        groups[group] = (clock, float(x0), float(y0), float(x1), float(y1))
    revision = []
    for line in open(revision_path):
        if line.startswith("#") or not line.strip():
            continue
        for name in line.split()[1:]:
            if name not in places:
                raise SystemExit("spare map: revision cell %s is not placed" % name)
            revision.append(places[name])
    if not groups or len(revision) != 16:
        raise SystemExit("spare map: %d groups and %d revision cells read" % (len(groups), len(revision)))

    width = (die[2] - die[0]) * SCALE + 2 * MARGIN
    height = (die[3] - die[1]) * SCALE + 2 * MARGIN + 30

    def px(x):
        return MARGIN + (x - die[0]) * SCALE

    def py(y):
        return MARGIN + (die[3] - y) * SCALE

    out = ['<?xml version="1.0" encoding="UTF-8"?>',
           "<!-- %s -->" % origin,
           '<svg xmlns="http://www.w3.org/2000/svg" width="%.0f" height="%.0f" font-family="sans-serif">'
           % (width, height),
           '<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="white" stroke="black" stroke-width="1"/>'
           % (px(die[0]), py(die[3]), (die[2] - die[0]) * SCALE, (die[3] - die[1]) * SCALE)]
    for name, master, x, y in macros:
        macro_width, macro_height = sizes[master]
        out.append('<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="#d0d0d0" stroke="#808080"/>'
                   % (px(x), py(y + macro_height), macro_width * SCALE, macro_height * SCALE))
    for group, (clock, x0, y0, x1, y1) in sorted(groups.items()):
        centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
        out.append('<circle cx="%.1f" cy="%.1f" r="6" fill="%s"/>'
                   % (px(centre_x), py(centre_y), CLOCK_COLOURS[clock]))
        out.append('<text x="%.1f" y="%.1f" font-size="8" text-anchor="middle" fill="white">%s</text>'
                   % (px(centre_x), py(centre_y) + 3, group.replace("spare_g", "")))
    xs = [x for x, _ in revision]
    ys = [y for _, y in revision]
    out.append('<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="none" stroke="#d62728" stroke-width="2"/>'
               % (px(min(xs)) - 3, py(max(ys) + 0.27) - 3, (max(xs) - min(xs) + 0.2) * SCALE + 6,
                  (max(ys) - min(ys) + 0.27) * SCALE + 6))
    legend_y = height - 12
    out.append('<circle cx="%.1f" cy="%.1f" r="6" fill="%s"/><text x="%.1f" y="%.1f" font-size="11">'
               'spare group on clk</text>' % (MARGIN + 6, legend_y - 4, CLOCK_COLOURS["clk"], MARGIN + 16, legend_y))
    out.append('<circle cx="%.1f" cy="%.1f" r="6" fill="%s"/><text x="%.1f" y="%.1f" font-size="11">'
               'spare group on axi_clk</text>' % (MARGIN + 146, legend_y - 4, CLOCK_COLOURS["axi_clk"],
                                                  MARGIN + 156, legend_y))
    out.append('<rect x="%.1f" y="%.1f" width="12" height="10" fill="none" stroke="#d62728" stroke-width="2"/>'
               '<text x="%.1f" y="%.1f" font-size="11">revision cells</text>'
               % (MARGIN + 306, legend_y - 9, MARGIN + 322, legend_y))
    out.append("</svg>")
    with open(out_path, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("spare map: %d groups, %d revision cells, written to %s" % (len(groups), len(revision), out_path))


if __name__ == "__main__":
    main()
