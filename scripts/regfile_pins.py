#!/usr/bin/env python3
"""usage: regfile_pins.py CHECK rtl|NETLIST.v OUT.svh

Writes the clock pins and enables of the seven register files as wires of the bench top,
with the RTL's hierarchy for rtl, or the instances found in a flat netlist.
"""

import sys

from netlist import Netlist, NetlistError

# wrapper, and its reads and writes a unit in the plan (the plane figures count both macros)
MACROS = [
    ("u_ref_store.u_ref_mem0", "15", "15"),
    ("u_ref_store.u_ref_mem1", "15", "15"),
    ("u_ref_store.u_ref_mem2", "15", "15"),
    ("u_plane_mem0", "180 pair", "180 pair"),
    ("u_plane_mem1", "180 pair", "180 pair"),
    ("u_src_store.u_src_mem0", "about 96", "8"),
    ("u_src_store.u_src_mem1", "about 96", "8"),
]
PINS = [("rclk", "ren_in"), ("wclk", "wen_in")]


def netlist_paths(path):
    netlist = Netlist(path)
    found = sorted(name for name, instance in netlist.instances.items()
                   if instance.cell.startswith("fakeregfile_"))
    wanted = [f"{wrapper}.u_macro" for wrapper, _, _ in MACROS]
    if sorted(wanted) != found:
        raise NetlistError(f"{path}: register files {', '.join(found) or 'none'}, "
                           f"expected {', '.join(wanted)}")
    return {name: f"bench.dut.\\{name} " for name in found}


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    try:
        if sys.argv[2] == "rtl":
            paths = {f"{wrapper}.u_macro": f"bench.dut.{wrapper}.u_macro" for wrapper, _, _ in MACROS}
        else:
            paths = netlist_paths(sys.argv[2])
    except (OSError, NetlistError) as error:
        print(f"FAIL {sys.argv[1]}: {error}")
        sys.exit(1)

    names = []
    plans = []
    lines = []
    for wrapper, reads, writes in MACROS:
        instance = f"{wrapper}.u_macro"
        for (pin, enable), plan in zip(PINS, (reads, writes)):
            index = len(names)
            names.append(f'"{instance}.{pin}"')
            plans.append(f'"{plan}"')
            lines.append(f"assign gated_pin[{index}] = {paths[instance]}.{pin};")
            lines.append(f"assign pin_enable[{index}] = {paths[instance]}.{enable};")

    with open(sys.argv[3], "w") as handle:
        handle.write(f"localparam int PIN_COUNT = {len(names)};\n")
        handle.write(f"localparam string PIN_NAME [PIN_COUNT] = '{{{', '.join(names)}}};\n")
        handle.write(f"localparam string PIN_PLAN [PIN_COUNT] = '{{{', '.join(plans)}}};\n")
        handle.write("wire [PIN_COUNT-1:0] gated_pin;\n")
        handle.write("wire [PIN_COUNT-1:0] pin_enable;\n")
        handle.write("\n".join(lines) + "\n")
    print(f"register-file pins: {len(names)} at {len(paths)} instances")


if __name__ == "__main__":
    main()
