#!/usr/bin/env python3
"""usage: slvt_share.py NETLIST.v MODEL.v...

MODEL.v are the Verilog models of the cells and macros, which give their output pins.
"""

import re
import sys

from netlist import Netlist, NetlistError, cell_outputs, physical_only, threshold

MAX_SHARE = 35.0
CLOCK_PORTS = ("clk", "axi_clk")
FLIP_FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")


# buffers and inverters between the clock ports and the clock gates and registers
def clock_buffers(netlist, loads, outputs):
    found = {}
    pending = [netlist.net(port) for port in CLOCK_PORTS]
    seen = set()
    while pending:
        net = pending.pop()
        for instance, pin in loads.get(net, []):
            if instance.name in seen:
                continue
            if CLOCK_BUFFER.match(instance.cell) or (instance.cell.startswith("ICG") and pin == "CLK"):
                seen.add(instance.name)
                if not instance.cell.startswith("ICG"):
                    found[instance.name] = instance
                for output in outputs(instance.cell):
                    pending.extend(netlist.net(bit) for bit in instance.pins.get(output, []))
    return found


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    try:
        netlist = Netlist(sys.argv[1])
        models = cell_outputs(sys.argv[2:])

        def outputs(cell):
            for name in (cell, re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)):
                if name in models:
                    return models[name]
            raise NetlistError(f"no model of cell {cell}")

        loads = netlist.loads(outputs)
        for port in CLOCK_PORTS:
            if port not in netlist.inputs:
                raise NetlistError(f"no clock port {port}")
        buffers = clock_buffers(netlist, loads, outputs)
    except (OSError, NetlistError) as error:
        print(f"FAIL slvt-share: {error}")
        sys.exit(1)

    # taps, fill and decaps are not counted
    counts = {"L": 0, "R": 0, "SL": 0}
    flops = []
    unknown = []
    for instance in netlist.instances.values():
        vt = threshold(instance.cell)
        if vt is None:
            if not instance.cell.startswith("fakeregfile"):
                unknown.append(instance.cell)
            continue
        if physical_only(instance.cell):
            continue
        if vt not in counts:
            unknown.append(instance.cell)
            continue
        counts[vt] += 1
        if FLIP_FLOP.match(instance.cell):
            flops.append(instance)

    total = sum(counts.values())
    share = 100.0 * counts["SL"] / total if total else 100.0
    slow_flops = [instance for instance in flops if threshold(instance.cell) != "L"]
    slow_buffers = [instance for instance in buffers.values() if threshold(instance.cell) != "L"]
    print(f"standard cells {total}: LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}")
    print(f"flip-flops {len(flops)}, {len(slow_flops)} not LVT; clock buffers {len(buffers)}, {len(slow_buffers)} not LVT")
    for instance in (slow_flops + slow_buffers)[:10]:
        print(f"  {instance.cell} {instance.name}")

    faults = []
    if unknown:
        faults.append(f"{len(unknown)} cells of no known Vt ({sorted(set(unknown))[0]})")
    if total == 0:
        faults.append("no standard cells")
    if share > MAX_SHARE:
        faults.append(f"SLVT share {share:.1f}% over {MAX_SHARE:.0f}%")
    if slow_flops:
        faults.append(f"{len(slow_flops)} flip-flops not LVT")
    if slow_buffers:
        faults.append(f"{len(slow_buffers)} clock buffers not LVT")
    if faults:
        print(f"FAIL slvt-share: {', '.join(faults)}")
        sys.exit(1)
    print(f"PASS slvt-share: SLVT {share:.1f}% of {total} standard cells, flip-flops and clock buffers LVT")


if __name__ == "__main__":
    main()
