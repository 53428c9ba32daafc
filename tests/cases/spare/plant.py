#!/usr/bin/env python3
"""usage: plant.py CASE GOOD.def BAD.def

CASE is group_removed, gate_input_logic or gate_output_loaded. Each case works on the
lowest-numbered spare group of GOOD.def.
"""

import re
import sys

SPARE = re.compile(r"^spare_g(\d+)_")
CONNECTION = r"\(\s*{}\s+{}\s*\)"
# pins of the kit that are inputs on every cell that has them
INPUT_PIN = re.compile(r"^[AB]\d*$")


class Statement:
    def __init__(self, lines):
        text = "".join(lines)
        split = re.search(r"\s\+\s", text)
        end = split.start() if split else text.rindex(";")
        self.head, self.tail = text[:end], text[end:]
        self.name = self.head.split()[1]

    def members(self):
        return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", self.head)

    def remove(self, instance, pin):
        self.head, count = re.subn(r"\s*" + CONNECTION.format(re.escape(instance), re.escape(pin)), "", self.head)
        return count

    def add(self, instance, pin):
        self.head += f" ( {instance} {pin} )"

    def text(self):
        return self.head + self.tail


def sections(lines, name):
    start = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + name))
    statements, current = [], []
    for line in lines[start + 1:end]:
        if line.strip().startswith("- ") and current:
            statements.append(current)
            current = []
        current.append(line)
    if current:
        statements.append(current)
    return start, end, statements


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    case, good, bad = sys.argv[1:]
    lines = open(good).readlines()
    component_start, component_end, components = sections(lines, "COMPONENTS")
    net_start, net_end, nets = sections(lines, "NETS")
    nets = [Statement(net) for net in nets]
    names = [component[0].split()[1] for component in components]
    indices = sorted({SPARE.match(name).group(1) for name in names if SPARE.match(name)}, key=int)
    if not indices:
        print("no spare group in " + good)
        return 1
    group = f"spare_g{indices[0]}_"
    tie = next((net for net in nets if net.name == group + "tie"), None)
    logic = next(net for net in nets if len(net.members()) >= 2
                 and any(INPUT_PIN.match(pin) for _, pin in net.members())
                 and not any(instance == "PIN" or instance.startswith("spare_") for instance, _ in net.members()))

    # one group removed, with its connections and the nets left empty
    if case == "group_removed":
        kept = [component for component, name in zip(components, names) if not name.startswith(group)]
        for net in nets:
            for instance, pin in net.members():
                if instance.startswith(group):
                    net.remove(instance, pin)
        nets = [net for net in nets if net.members()]
        print(f"planted {case}: {len(components) - len(kept)} cells of {group.rstrip('_')} removed")
        components = kept

    # an input of a spare gate taken off the tie net onto a logic net
    elif case == "gate_input_logic":
        gate = group + "nand2_0"
        if tie is None or not tie.remove(gate, "A"):
            print(f"{gate}/A is not on {group}tie")
            return 1
        logic.add(gate, "A")
        print(f"planted {case}: {gate}/A moved from {tie.name} to {logic.name}")

    # a logic input taken onto the output of a spare gate
    elif case == "gate_output_loaded":
        gate = group + "nor2_0"
        load = next((member for member in logic.members() if INPUT_PIN.match(member[1])), None)
        if load is None:
            print(f"net {logic.name} has no input pin to move")
            return 1
        logic.remove(*load)
        output = next((net for net in nets if (gate, "Y") in net.members()), None)
        if output is None:
            output = Statement([f"    - {group}case_load ( {gate} Y ) + USE SIGNAL ;\n"])
            nets.append(output)
        output.add(*load)
        print(f"planted {case}: {load[0]}/{load[1]} moved from {logic.name} to {gate}/Y on {output.name}")

    else:
        print(__doc__)
        return 2

    with open(bad, "w") as out:
        out.writelines(lines[:component_start])
        out.write(f"COMPONENTS {len(components)} ;\n")
        out.writelines(line for component in components for line in component)
        out.writelines(lines[component_end:net_start])
        out.write(f"NETS {len(nets)} ;\n")
        out.writelines(net.text() for net in nets)
        out.writelines(lines[net_end:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
