#!/usr/bin/env python3
"""usage: remove_ports.py NETLIST.v OUT.v PORT...

Turns the named output ports of the top module into inner wires, for an equivalence
check against a reference that lacks them.
"""

import re
import sys


def main():
    if len(sys.argv) < 4:
        print(__doc__)
        return 2
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        print(f"remove_ports: no port {' '.join(missing)}")
        return 1
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", rf"\1wire\2{port};", text, count=1, flags=re.M)
        if count != 1:
            print(f"remove_ports: no output declaration of {port}")
            return 1
    open(target, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
