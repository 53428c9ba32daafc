#!/usr/bin/env python3
"""usage: scan_chains.py NETLIST.v OUT.svh MODEL.v...

Writes the length, inversions and lockup latches of each chain, traced from scan_in[i]
over SI and QN, and D and Q of a lockup latch, to scan_out[i].
MODEL.v are the Verilog models of the cells and macros, which give their output pins.
"""

import re
import sys

from netlist import Netlist, NetlistError, cell_outputs

# cells that a chain link may pass through between QN and the next SI
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
LOCKUP = re.compile(r"^DLL")


# Flip-flops, inversions and lockup latches of a chain. A lockup latch is open while its
# clock is low, so it passes the bit on within the cycle, does not invert and adds no shift.
def trace(netlist, loads, chain):
    net = netlist.net(f"scan_in[{chain}]")
    end = f"scan_out[{chain}]"
    stages = []
    inversions = 0
    while True:
        reached = []
        ends = None
        pending = [(net, 0)]
        while pending:
            current, inverted = pending.pop()
            if current == end or netlist.net(end) == current:
                ends = inverted
            for instance, pin in loads.get(current, []):
                if instance.cell.startswith("SDFH") and pin == "SI":
                    reached.append((instance, inverted))
                elif instance.cell.startswith(("DLL", "DHL")) and pin == "D":
                    reached.append((instance, inverted))
                elif PASS_THROUGH.match(instance.cell):
                    flipped = inverted ^ bool(INVERTING.match(instance.cell))
                    pending.extend((netlist.net(bit), flipped) for bit in instance.pins["Y"])
        if len(reached) > 1:
            names = ", ".join(instance.name for instance, _ in reached[:3])
            raise NetlistError(f"chain {chain} forks after {len(stages)} stages into {names}")
        if not reached:
            if ends is None:
                raise NetlistError(f"chain {chain} ends after {len(stages)} stages without reaching {end}")
            flops = [stage for stage in stages if stage.cell.startswith("SDFH")]
            latches = [stage for stage in stages if not stage.cell.startswith("SDFH")]
            return flops, inversions + ends, latches
        if ends is not None:
            raise NetlistError(f"chain {chain} reaches {end} and {reached[0][0].name} from one net")
        stage, inverted = reached[0]
        if stage in stages:
            raise NetlistError(f"chain {chain} loops at {stage.name}")
        inversions += inverted
        stages.append(stage)
        if stage.cell.startswith("SDFH"):
            inversions += 1
            net = netlist.net(stage.pins["QN"][0])
        elif LOCKUP.match(stage.cell):
            net = netlist.net(stage.pins["Q"][0])
        else:
            raise NetlistError(f"chain {chain} passes {stage.cell} {stage.name}, which is open while its clock is high")


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    try:
        netlist = Netlist(sys.argv[1])
        outputs = cell_outputs(sys.argv[3:])

        def output_pins(cell):
            base = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
            if cell in outputs:
                return outputs[cell]
            if base in outputs:
                return outputs[base]
            raise NetlistError(f"no model of cell {cell}")

        loads = netlist.loads(output_pins)
        chains = sorted(int(bit[8:-1]) for bit in netlist.inputs if bit.startswith("scan_in["))
        if not chains or chains != list(range(len(chains))):
            raise NetlistError("scan_in is missing or not numbered from 0")
        traces = [trace(netlist, loads, chain) for chain in chains]
    except (OSError, NetlistError) as error:
        print(f"FAIL scan-shift: {error}")
        sys.exit(1)

    lengths = [len(flops) for flops, _, _ in traces]
    inversions = [count for _, count, _ in traces]
    latches = [len(found) for _, _, found in traces]
    with open(sys.argv[2], "w") as handle:
        handle.write(f"localparam int CHAIN_COUNT = {len(lengths)};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};\n")
        handle.write(f"localparam int CHAIN_INVERSIONS [CHAIN_COUNT] = '{{{', '.join(map(str, inversions))}}};\n")
        handle.write(f"localparam int CHAIN_LATCHES [CHAIN_COUNT] = '{{{', '.join(map(str, latches))}}};\n")
    crossing = [str(chain) for chain, count in zip(chains, latches) if count]
    print(f"chains traced: {len(lengths)}, lengths {', '.join(map(str, lengths))}, "
          f"lockup latches {sum(latches)}" + (f" (chain {', '.join(crossing)})" if crossing else ""))


if __name__ == "__main__":
    main()
