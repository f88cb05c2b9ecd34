import re

TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r"|[()\[\]{}.,:=#]"
)

# Output pins of the kit's standard cells
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}  # pin bit name -> net bit name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []  # port names in header order
        self.direction = {}  # port name -> input or output
        self.ranges = {}  # bus name -> (msb, lsb)
        self.instances = []
        self.assigns = []  # (net bit, net bit or constant)

    def bits_of(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        bits = []
        for port in self.ports:
            if self.direction.get(port) == direction:
                bits.extend(self.bits_of(port))
        return bits


def _strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def _constant_bits(token):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", token)
    if not match:
        return [f"const:{token}"]
    size = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(
            "xxxx" if digit == "x" else "zzzz" if digit == "z" else f"{int(digit, 16):04b}"
            for digit in digits
        )
    elif base == "o":
        bits = "".join(f"{int(digit, 8):03b}" for digit in digits)
    else:
        bits = f"{int(digits):b}"
    bits = bits[-size:].rjust(size, "0")
    return [f"const:{bit}" for bit in bits]


class _Parser:
    def __init__(self, tokens, module, source):
        self.tokens = tokens
        self.position = 0
        self.module = module
        self.source = source

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(
                f"{self.source}: module {self.module.name}: expected {expected or 'a token'}, "
                f"found {token!r} near {' '.join(self.tokens[max(0, self.position - 6):self.position + 3])}"
            )
        self.position += 1
        return token

    def expression(self):
        token = self.take()
        if token == "{":
            bits = self.expression()
            while self.peek() == ",":
                self.take(",")
                bits.extend(self.expression())
            self.take("}")
            return bits
        if token[0].isdigit() or token[0] == "'":
            return _constant_bits(token)
        name = token
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{name}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return self.module.bits_of(name)


def _parse_range(tokens):
    # tokens: [ msb : lsb ]
    return int(tokens[1]), int(tokens[3])


def parse(path):
    with open(path) as handle:
        text = _strip_comments(handle.read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*(.*?)\bendmodule\b", text, flags=re.S):
        module = Module(match.group(1))
        body = match.group(2)
        statements = body.split(";")
        header = TOKEN.findall(statements[0])
        module.ports = [token for token in header if token not in "(),"]
        for statement in statements[1:]:
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            keyword = tokens[0]
            if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                rest = tokens[1:]
                if rest and rest[0] == "[":
                    bus_range = _parse_range(rest[:5])
                    rest = rest[5:]
                else:
                    bus_range = None
                for token in rest:
                    if token == ",":
                        continue
                    name = token
                    if bus_range is not None:
                        module.ranges[name] = bus_range
                    if keyword in ("input", "output", "inout"):
                        module.direction[name] = keyword
            elif keyword == "assign":
                parser = _Parser(tokens, module, path)
                parser.take("assign")
                left = parser.expression()
                parser.take("=")
                right = parser.expression()
                if len(left) != len(right):
                    raise NetlistError(f"{path}: assign of {len(right)} bits to {len(left)}: {statement.strip()[:80]}")
                module.assigns.extend(zip(left, right))
            else:
                parser = _Parser(tokens, module, path)
                cell = parser.take()
                if parser.peek() == "#":
                    raise NetlistError(f"{path}: parameterized instance of {cell} is not read")
                instance = Instance(cell, parser.take())
                parser.take("(")
                while parser.peek() == ".":
                    parser.take(".")
                    pin = parser.take()
                    parser.take("(")
                    bits = [] if parser.peek() == ")" else parser.expression()
                    parser.take(")")
                    instance.pins[pin] = bits
                    if parser.peek() == ",":
                        parser.take(",")
                parser.take(")")
                if parser.peek() is not None:
                    raise NetlistError(f"{path}: unread text after instance {instance.name}")
                module.instances.append(instance)
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return modules
