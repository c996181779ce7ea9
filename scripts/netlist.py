# Reader of the flat netlists that OpenROAD writes

import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.VERBOSE | re.DOTALL)

# Pins that drive a net; every other pin of a cell or macro is a load.
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN", "rd_out"}


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins

    def net(self, pin):
        bits = self.pins.get(pin, [])
        return bits[0] if len(bits) == 1 else None


class Netlist:
    def __init__(self, module, ports, widths, instances, aliases):
        self.module = module
        self.ports = ports
        self.widths = widths
        self.instances = instances
        self.parent = {}
        for left, right in aliases:
            self.join(left, right)

        self.loads = {}
        self.drivers = {}
        for instance in instances:
            for pin, bits in instance.pins.items():
                table = self.drivers if pin in OUTPUT_PINS else self.loads
                for bit in bits:
                    table.setdefault(self.find(bit), []).append((instance, pin))

    # nets joined by assign statements
    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            # A constant stays the root, so that a tied net reads as one.
            if "'" in left:
                left, right = right, left
            self.parent[left] = right

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Parser:
    def __init__(self, text):
        self.tokens = []
        position = 0
        for match in TOKEN.finditer(text):
            if match.start() != position:
                raise NetlistError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
            position = match.end()
            kind = match.lastgroup
            if kind != "space":
                value = match.group()
                self.tokens.append(value + " " if kind == "escaped" else value)
        if position != len(text):
            raise NetlistError(f"unreadable text at offset {position}")
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("netlist ends early")
        if expected is not None and token != expected:
            raise NetlistError(f"expected {expected!r}, found {token!r} (token {self.index})")
        self.index += 1
        return token

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, widths):
        token = self.peek()
        if token == ")":
            return []
        if token == "{":
            self.take()
            bits = self.expression(widths)
            while self.peek() == ",":
                self.take()
                bits += self.expression(widths)
            self.take("}")
            return bits
        name = self.take()
        if "'" in name:
            value = name.split("'")[1].lstrip("sS")
            base, digits = value[0].lower(), value[1:].replace("_", "")
            if base != "b":
                raise NetlistError(f"constant {name} is not binary")
            return [f"1'b{digit.lower()}" for digit in digits]
        if self.peek() == "[":
            self.take()
            index = self.take()
            if self.peek() == ":":
                raise NetlistError(f"part select of {name} is not read")
            self.take("]")
            return [f"{name}[{index}]"]
        width = widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read(path):
    with open(path) as file:
        parser = Parser(file.read())

    parser.take("module")
    module = parser.take()
    parser.take("(")
    while parser.take() != ")":
        pass
    parser.take(";")

    ports = {}
    widths = {}
    instances = []
    aliases = []
    while True:
        token = parser.take()
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            width = parser.range() if parser.peek() == "[" else None
            names = [parser.take()]
            while parser.peek() == ",":
                parser.take()
                names.append(parser.take())
            parser.take(";")
            for name in names:
                if width is not None:
                    widths[name] = width
                if token != "wire":
                    ports[name] = token
        elif token == "assign":
            left = parser.expression(widths)
            parser.take("=")
            right = parser.expression(widths)
            parser.take(";")
            if len(left) != len(right):
                raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
            aliases += zip(left, right)
        else:
            cell = token
            name = parser.take()
            parser.take("(")
            pins = {}
            while parser.peek() != ")":
                parser.take(".")
                pin = parser.take()
                parser.take("(")
                pins[pin] = parser.expression(widths)
                parser.take(")")
                if parser.peek() == ",":
                    parser.take()
            parser.take(")")
            parser.take(";")
            instances.append(Instance(cell, name, pins))
    if parser.peek() is not None:
        raise NetlistError("text after endmodule; only one flat module is read")

    return Netlist(module, ports, widths, instances, aliases)


# Text of a netlist with one pin of one instance moved to another net
def reconnect(text, instance, pin, net):
    header = re.compile(r"\s" + re.escape(instance.strip()) + r"\s+\(")
    match = header.search(text)
    if match is None:
        raise NetlistError(f"no instance {instance.strip()}")
    end = text.index(";", match.end())
    body = text[match.end():end]
    connection = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(([^()]*)\)")
    found = connection.search(body)
    if found is None:
        raise NetlistError(f"{instance.strip()} has no pin {pin}")
    body = body[:found.start()] + f".{pin}({net})" + body[found.end():]
    return text[:match.end()] + body + text[end:]
