import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


# one flat module as synthesis and the layout flow write it
class Netlist:

    def __init__(self, path):
        self.path = path
        self.module = None
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = {}
        self._parse(path)

    def _tokens(self, text):
        position = 0
        line = 1
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                raise NetlistError(f"{self.path}:{line}: cannot read '{text[position:position + 30]}'")
            kind = match.lastgroup
            value = match.group()
            if kind != "space":
                if kind == "escaped":
                    value = value[1:]
                    kind = "name"
                yield kind, value, line
            line += value.count("\n") if kind == "space" else 0
            position = match.end()

    def _parse(self, path):
        with open(path) as handle:
            text = handle.read()
        statements = []
        current = []
        for token in self._tokens(text):
            if token[1] == "endmodule" and token[0] == "name":
                if current:
                    raise NetlistError(f"{path}:{token[2]}: statement without ';' before endmodule")
                statements.append([token])
                continue
            current.append(token)
            if token[1] == ";" and token[0] == "symbol":
                statements.append(current)
                current = []
        if current:
            raise NetlistError(f"{path}: text after the last statement")

        modules = 0
        for statement in statements:
            head = statement[0][1]
            line = statement[0][2]
            if head == "module":
                modules += 1
                if modules > 1:
                    raise NetlistError(f"{path}:{line}: more than one module")
                self.module = statement[1][1]
            elif head == "endmodule":
                continue
            elif head in DECLARATIONS:
                self._declaration(statement)
            elif head == "assign":
                self._assign(statement)
            elif statement[0][0] == "name" and len(statement) > 3:
                self._instance(statement)
            else:
                raise NetlistError(f"{path}:{line}: unexpected statement '{head}'")
        if self.module is None:
            raise NetlistError(f"{path}: no module")

    def _declaration(self, statement):
        kind = statement[0][1]
        index = 1
        width = None
        if statement[index][1] == "[":
            msb = int(statement[index + 1][1])
            lsb = int(statement[index + 3][1])
            width = (msb, lsb)
            index += 5
        names = [token[1] for token in statement[index:-1] if token[0] == "name"]
        if kind not in ("input", "output"):
            return
        bits = []
        for name in names:
            if width is None:
                bits.append(name)
            else:
                step = -1 if width[0] >= width[1] else 1
                bits.extend(f"{name}[{bit}]" for bit in range(width[0], width[1] + step, step))
        (self.inputs if kind == "input" else self.outputs).extend(bits)

    # net names, bit selects, constants and concatenations
    def _expression(self, tokens, line):
        bits = []
        index = 0
        while index < len(tokens):
            kind, value, _ = tokens[index]
            if kind == "symbol" and value in "{},":
                index += 1
            elif kind == "constant":
                bits.append("'" + value)
                index += 1
            elif kind == "name":
                if index + 3 < len(tokens) and tokens[index + 1][1] == "[" and tokens[index + 3][1] == "]":
                    bits.append(f"{value}[{tokens[index + 2][1]}]")
                    index += 4
                else:
                    bits.append(value)
                    index += 1
            else:
                raise NetlistError(f"{self.path}:{line}: cannot read connection near '{value}'")
        return bits

    def _assign(self, statement):
        line = statement[0][2]
        equals = [i for i, token in enumerate(statement) if token[1] == "="]
        if len(equals) != 1:
            raise NetlistError(f"{self.path}:{line}: cannot read assign")
        left = self._expression(statement[1:equals[0]], line)
        right = self._expression(statement[equals[0] + 1:-1], line)
        if len(left) != len(right):
            raise NetlistError(f"{self.path}:{line}: assign of unequal widths")
        for target, source in zip(left, right):
            self.aliases[target] = source

    def _instance(self, statement):
        line = statement[0][2]
        cell = statement[0][1]
        index = 1
        if statement[index][1] == "#":
            raise NetlistError(f"{self.path}:{line}: parameters on instance of {cell}")
        name = statement[index][1]
        index += 1
        if statement[index][1] != "(" or statement[-2][1] != ")":
            raise NetlistError(f"{self.path}:{line}: cannot read instance {name}")
        body = statement[index + 1:-2]
        pins = {}
        position = 0
        while position < len(body):
            if body[position][1] == ",":
                position += 1
                continue
            if body[position][1] != "." or body[position + 2][1] != "(":
                raise NetlistError(f"{self.path}:{line}: connection by order in {name}")
            pin = body[position + 1][1]
            depth = 0
            end = position + 2
            while True:
                if body[end][1] == "(":
                    depth += 1
                elif body[end][1] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = self._expression(body[position + 3:end], line)
            position = end + 1
        if name in self.instances:
            raise NetlistError(f"{self.path}:{line}: instance {name} twice")
        self.instances[name] = Instance(name, cell, pins)

    # the net a bit stands for, through assigns
    def net(self, bit):
        seen = set()
        while bit in self.aliases and bit not in seen:
            seen.add(bit)
            bit = self.aliases[bit]
        return bit

    # loads of every net, given each cell's output pins
    def loads(self, output_pins):
        loads = {}
        for instance in self.instances.values():
            outputs = output_pins(instance.cell)
            for pin, bits in instance.pins.items():
                if pin in outputs:
                    continue
                for bit in bits:
                    loads.setdefault(self.net(bit), []).append((instance, pin))
        return loads


# output pins of each cell, from the cells' Verilog models
def cell_outputs(paths):
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for module, body in re.findall(r"^\s*module\s+(\w+)\s*(.*?)^\s*endmodule", text, re.M | re.S):
            pins = set()
            for declaration in re.findall(r"\boutput\b([^;)]*)", body):
                words = re.sub(r"\[[^\]]*\]|\b(logic|reg|wire)\b", " ", declaration)
                pins.update(re.findall(r"[A-Za-z_]\w*", words))
            outputs[module] = pins
    return outputs


def threshold(cell):
    match = re.search(r"_ASAP7_75t_(L|R|SL|SRAM)$", cell)
    return match.group(1) if match else None


def physical_only(cell):
    return cell.startswith(("TAPCELL", "FILLER", "DECAP"))
