#!/usr/bin/env python3
"""Count the hold buffers of a routed netlist by what their chains end on.

A chain is followed forward and backward through consecutive buffers and inverters.
Its class is the first that applies:

  scan links  a load is the SI pin of a scan flip-flop
  ports       it starts at an input port or a load is an output port
  data paths  a load is D of a flip-flop or latch, a clock gate enable, or a macro input
  other       anything else, such as a gate in the middle of a path
"""

import argparse
import re
import sys
from collections import defaultdict

HOLD_NAME = r"hold\d+"
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
CLASSES = ["scan links", "data paths", "ports", "other"]


class NetlistError(Exception):
    pass


TOKEN = re.compile(
    r"""\s*(?:
        (?P<escaped>\\\S+)
      | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
      | (?P<number>\d+)
      | (?P<name>[A-Za-z_][\w$]*)
      | (?P<punct>[()\[\]{},;:.=\#])
    )""",
    re.VERBOSE,
)


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read '{text[position:position + 30].strip()}'")
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value, match.start(match.lastgroup)))
        position = match.end()
    return tokens, text


class Parser:
    def __init__(self, text):
        self.tokens, self.text = tokenize(text)
        self.index = 0

    def fail(self, message):
        if self.index < len(self.tokens):
            line = self.text.count("\n", 0, self.tokens[self.index][2]) + 1
            where = f"line {line}, near '{self.tokens[self.index][1]}'"
        else:
            where = "end of file"
        raise NetlistError(f"{where}: {message}")

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.fail(f"expected '{expected}'" if expected else "unexpected end")
        kind, value, _ = self.tokens[self.index]
        if expected is not None and value != expected:
            self.fail(f"expected '{expected}'")
        self.index += 1
        return value

    def take_name(self):
        if self.index >= len(self.tokens) or self.tokens[self.index][0] != "name":
            self.fail("expected a name")
        return self.take()

    def take_number(self):
        if self.index >= len(self.tokens) or self.tokens[self.index][0] != "number":
            self.fail("expected a number")
        return int(self.take())

    def parse(self):
        modules = []
        while self.index < len(self.tokens):
            modules.append(self.module())
        if len(modules) != 1:
            raise NetlistError(f"{len(modules)} modules found; a flat netlist has one")
        return modules[0]

    def module(self):
        self.take("module")
        module = {"name": self.take_name(), "ports": {}, "ranges": {}, "cells": [], "assigns": []}
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                self.take_name()
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word is None:
                self.fail("missing endmodule")
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif word == "assign":
                self.assign(module)
            else:
                self.instance(module)

    def bus_range(self):
        self.take("[")
        high = self.take_number()
        self.take(":")
        low = self.take_number()
        self.take("]")
        return high, low

    def declaration(self, module):
        kind = self.take()
        bits = None
        if self.peek() == "[":
            bits = self.bus_range()
        while True:
            name = self.take_name()
            if bits:
                module["ranges"][name] = bits
            if kind in ("input", "output", "inout"):
                module["ports"][name] = kind
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def expression(self, module):
        """Bits of a connection, most significant first; None for a constant bit."""
        word = self.peek()
        if word == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if self.index < len(self.tokens) and self.tokens[self.index][0] == "constant":
            value = self.take()
            width = value.split("'")[0]
            return [None] * (int(width) if width else 1)
        name = self.take_name()
        if self.peek() == "[":
            self.take("[")
            high = self.take_number()
            if self.peek() == ":":
                self.take(":")
                low = self.take_number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        if name in module["ranges"]:
            high, low = module["ranges"][name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def assign(self, module):
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            self.fail("assignment of unequal widths")
        module["assigns"].extend(zip(left, right))

    def instance(self, module):
        master = self.take_name()
        if self.peek() == "#":
            self.fail("parameters on an instance are not expected in a routed netlist")
        name = self.take_name()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take_name()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            pins[pin] = bits
            if self.peek() == ",":
                self.take(",")
            elif self.peek() != ")":
                self.fail("expected ',' or ')' between pins")
        self.take(")")
        self.take(";")
        module["cells"].append({"master": master, "name": name, "pins": pins})


def read_lef(paths):
    directions = {}
    macros = set()
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master, pin = words[1], None
                elif words[0] == "CLASS" and master and pin is None and words[1] == "BLOCK":
                    macros.add(master)
                elif words[0] == "PIN" and master:
                    pin = words[1]
                    base = re.sub(r"\[\d+\]$", "", pin)
                elif words[0] == "DIRECTION" and master and pin:
                    directions[(master, base)] = words[1].upper()
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    return directions, macros


class Design:
    def __init__(self, module, directions, macros):
        self.module = module
        self.cells = {cell["name"]: cell for cell in module["cells"]}
        self.directions = directions
        self.macros = macros
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        alias = {}

        def root(bit):
            while bit in alias:
                bit = alias[bit]
            return bit

        for left, right in module["assigns"]:
            if left is not None and right is not None and root(left) != root(right):
                alias[root(left)] = root(right)
        self.root = root

        for name, kind in module["ports"].items():
            for bit in self.port_bits(name):
                if kind == "input":
                    self.drivers[root(bit)].append(("port", bit, None))
                elif kind == "output":
                    self.loads[root(bit)].append(("port", bit, None))
        for cell in module["cells"]:
            for pin, bits in cell["pins"].items():
                output = self.is_output(cell["master"], pin)
                for bit in bits:
                    if bit is None:
                        continue
                    entry = ("cell", cell["name"], pin)
                    (self.drivers if output else self.loads)[root(bit)].append(entry)
        for net, drivers in self.drivers.items():
            if len(drivers) > 1:
                names = ", ".join(f"{d[1]}/{d[2]}" if d[2] else d[1] for d in drivers[:3])
                raise NetlistError(f"net {net} has {len(drivers)} drivers ({names}); pin directions are wrong")

    def port_bits(self, name):
        if name in self.module["ranges"]:
            high, low = self.module["ranges"][name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def is_output(self, master, pin):
        if not self.directions:
            return pin in OUTPUT_PINS or pin.endswith("_out")
        if (master, pin) not in self.directions:
            raise NetlistError(f"the LEF has no pin {pin} on {master}")
        return self.directions[(master, pin)] == "OUTPUT"

    def is_macro(self, master, pins):
        if self.macros:
            return master in self.macros
        return any(pin.endswith("_in") or pin.endswith("_out") for pin in pins)

    def is_buffer(self, name):
        cell = self.cells[name]
        return cell["master"].startswith("BUF") and set(cell["pins"]) == {"A", "Y"}

    def is_repeater(self, name):
        cell = self.cells[name]
        return cell["master"].startswith(("BUF", "INV")) and set(cell["pins"]) == {"A", "Y"}

    def net(self, name, pin):
        bits = self.cells[name]["pins"].get(pin) or [None]
        return self.root(bits[0]) if bits[0] is not None else None

    def sinks(self, name):
        """Loads at the end of the buffers and inverters that follow a cell."""
        found = []
        seen = {name}
        queue = [name]
        while queue:
            net = self.net(queue.pop(), "Y")
            if net is None:
                continue
            for load in self.loads.get(net, []):
                if load[0] == "cell" and load[2] == "A" and self.is_repeater(load[1]):
                    if load[1] not in seen:
                        seen.add(load[1])
                        queue.append(load[1])
                else:
                    found.append(load)
        return found

    def source(self, name):
        """Driver at the start of the buffers and inverters that lead to a cell."""
        seen = {name}
        while True:
            net = self.net(name, "A")
            drivers = self.drivers.get(net, []) if net else []
            if not drivers:
                return None
            driver = drivers[0]
            if driver[0] == "cell" and self.is_repeater(driver[1]) and driver[1] not in seen:
                name = driver[1]
                seen.add(name)
                continue
            return driver

    def sink_kind(self, load):
        if load[0] == "port":
            return "port"
        cell = self.cells[load[1]]
        pins = cell["pins"]
        pin = load[2]
        if pin == "SI" and "SE" in pins:
            return "scan"
        if pin == "D" and ("CLK" in pins or "CK" in pins):
            return "data"
        if pin in ("ENA", "SE") and "GCLK" in pins:
            return "data"
        if self.is_macro(cell["master"], pins) and "clk" not in pin.lower():
            return "data"
        return "other"

    def classify(self, name):
        kinds = {self.sink_kind(load) for load in self.sinks(name)}
        source = self.source(name)
        if "scan" in kinds:
            return "scan links"
        if "port" in kinds or (source is not None and source[0] == "port"):
            return "ports"
        if "data" in kinds:
            return "data paths"
        return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist", help="routed Verilog netlist, flat")
    parser.add_argument("--names", help="file of hold buffer instance names, one a line")
    parser.add_argument("--rule", default=HOLD_NAME,
                        help=f"regular expression for the names of hold buffers (default {HOLD_NAME})")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF of the cells, for pin directions and macros; may be repeated")
    parser.add_argument("--list", action="store_true",
                        help="also print each buffer with its class, start and loads")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            text = handle.read()
        module = Parser(text).parse()
        directions, macros = read_lef(args.lef)
        design = Design(module, directions, macros)
        if args.names:
            with open(args.names) as handle:
                names = [line.split()[0] for line in handle if line.strip()]
            missing = [name for name in names if name not in design.cells]
            if missing:
                raise NetlistError(f"{len(missing)} listed buffers are not in the netlist, first {missing[0]}")
        else:
            rule = re.compile(args.rule)
            names = [name for name in design.cells if rule.fullmatch(name)]
        not_buffers = [name for name in names if not design.is_buffer(name)]
        if not_buffers:
            raise NetlistError(f"{len(not_buffers)} hold cells are not buffers, first {not_buffers[0]}"
                               f" ({design.cells[not_buffers[0]]['master']})")
    except (OSError, NetlistError, re.error) as error:
        print(f"hold_buffers: {args.netlist}: {error}", file=sys.stderr)
        return 1

    counts = dict.fromkeys(CLASSES, 0)
    for name in sorted(names):
        kind = design.classify(name)
        counts[kind] += 1
        if args.list:
            source = design.source(name)
            start = "-" if source is None else (source[1] if source[0] == "port" else f"{source[1]}/{source[2]}")
            loads = " ".join(load[1] if load[0] == "port" else f"{load[1]}/{load[2]}" for load in design.sinks(name))
            print(f"{name}\t{kind}\t{start}\t{loads}")
    for kind in CLASSES:
        print(f"{kind:<12} {counts[kind]:6d}")
    print(f"{'total':<12} {len(names):6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
