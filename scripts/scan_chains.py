#!/usr/bin/env python3
"""usage: scan_chains.py NETLIST.v OUT.svh MODEL.v...

Writes the length of each chain, traced from scan_in[i] over SI and QN to scan_out[i].
MODEL.v are the Verilog models of the cells and macros, which give their output pins.
"""

import re
import sys

from netlist import Netlist, NetlistError, cell_outputs

# cells that a chain link may pass through between QN and the next SI
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")


def trace(netlist, loads, chain):
    net = netlist.net(f"scan_in[{chain}]")
    end = f"scan_out[{chain}]"
    flops = []
    while True:
        reached = []
        ends = False
        pending = [net]
        while pending:
            current = pending.pop()
            if current == end or netlist.net(end) == current:
                ends = True
            for instance, pin in loads.get(current, []):
                if instance.cell.startswith("SDFH") and pin == "SI":
                    reached.append(instance)
                elif PASS_THROUGH.match(instance.cell):
                    pending.extend(netlist.net(bit) for bit in instance.pins["Y"])
        if len(reached) > 1:
            names = ", ".join(instance.name for instance in reached[:3])
            raise NetlistError(f"chain {chain} forks after {len(flops)} flip-flops into {names}")
        if not reached:
            if not ends:
                raise NetlistError(f"chain {chain} ends after {len(flops)} flip-flops without reaching {end}")
            return flops
        if ends:
            raise NetlistError(f"chain {chain} reaches {end} and {reached[0].name} from one net")
        flop = reached[0]
        if flop in flops:
            raise NetlistError(f"chain {chain} loops at {flop.name}")
        flops.append(flop)
        net = netlist.net(flop.pins["QN"][0])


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
        lengths = [len(trace(netlist, loads, chain)) for chain in chains]
    except (OSError, NetlistError) as error:
        print(f"FAIL scan-shift: {error}")
        sys.exit(1)

    with open(sys.argv[2], "w") as handle:
        handle.write(f"localparam int CHAIN_COUNT = {len(lengths)};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};\n")
    print(f"chains traced: {len(lengths)}, lengths {', '.join(map(str, lengths))}")


if __name__ == "__main__":
    main()
