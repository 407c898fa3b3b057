import gzip
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Netlist:
    """One flat module: ports, instances and the nets that join them, one name a bit."""

    def __init__(self, path):
        self.ports = {}
        self.port_bits = {}
        self.buses = {}
        self.instances = []
        self.aliases = {}
        self.read(path)

    def root(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def read(self, path):
        with open(path) as handle:
            text = COMMENT.sub(" ", handle.read())
        tokens = TOKEN.findall(text)
        position = 0

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def name_of(token):
            return token[1:] if token.startswith("\\") else token

        def expression():
            token = take()
            if token == "{":
                bits = []
                while True:
                    bits += expression()
                    token = take()
                    if token == "}":
                        return bits
            if token == ")":
                nonlocal position
                position -= 1
                return []
            if "'" in token:
                return [f"constant:{token}"]
            name = name_of(token)
            if tokens[position] == "[":
                take()
                index = take()
                if tokens[position] == ":":
                    take()
                    low = take()
                    take()
                    return [f"{name}[{bit}]" for bit in bit_range(int(index), int(low))]
                take()
                return [f"{name}[{index}]"]
            if name in self.buses:
                return [f"{name}[{bit}]" for bit in self.buses[name]]
            return [name]

        def bit_range(high, low):
            step = -1 if high >= low else 1
            return list(range(high, low + step, step))

        while take() != "module":
            pass
        self.name = name_of(take())
        while take() != ";":
            pass
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                bits = None
                if tokens[position] == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    bits = bit_range(high, low)
                while True:
                    name = name_of(take())
                    if bits is not None:
                        self.buses[name] = bits
                    if token != "wire":
                        self.ports[name] = token
                        members = [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]
                        for member in members:
                            self.port_bits[member] = token
                    if take() == ";":
                        break
                continue
            if token == "assign":
                left = expression()
                take()
                right = expression()
                take()
                for target, source in zip(left, right):
                    self.join(target, source)
                continue
            cell = token
            if tokens[position] == "#":
                depth = 0
                while True:
                    token = take()
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        depth -= 1
                        if depth == 0:
                            break
            instance = Instance(cell, name_of(take()))
            take()
            while True:
                token = take()
                if token == ")":
                    break
                if token == ",":
                    continue
                pin = take()
                take()
                instance.pins[pin] = expression()
                take()
            take()
            self.instances.append(instance)
        for instance in self.instances:
            for pin, bits in instance.pins.items():
                instance.pins[pin] = [self.root(bit) for bit in bits]

    def join(self, target, source):
        target = self.root(target)
        source = self.root(source)
        if target == source:
            return
        # A port keeps its own name, so that its net is found by it.
        if target in self.port_bits and source not in self.port_bits:
            self.aliases[source] = target
        else:
            self.aliases[target] = source


EXPRESSION = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[!()*&+|^']|[01])")


def parse_function(text):
    """Turns a Liberty function into nested tuples: ('or', a, b), ('not', a), a name or 0 or 1."""
    tokens = EXPRESSION.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def either():
        nonlocal position
        left = exclusive()
        while peek() in ("+", "|"):
            position += 1
            left = ("or", left, exclusive())
        return left

    def exclusive():
        nonlocal position
        left = both()
        while peek() == "^":
            position += 1
            left = ("xor", left, both())
        return left

    def both():
        nonlocal position
        left = unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                position += 1
            left = ("and", left, unary())
        return left

    def unary():
        nonlocal position
        token = peek()
        position += 1
        if token == "!":
            value = ("not", unary())
        elif token == "(":
            value = either()
            position += 1
        elif token in ("0", "1"):
            value = int(token)
        else:
            value = token
        while peek() == "'":
            position += 1
            value = ("not", value)
        return value

    return either()


def evaluate(function, values):
    """Three-valued evaluation: 0, 1 or None for unknown."""
    if isinstance(function, int):
        return function
    if isinstance(function, str):
        return values.get(function)
    operator = function[0]
    if operator == "not":
        value = evaluate(function[1], values)
        return None if value is None else 1 - value
    left = evaluate(function[1], values)
    right = evaluate(function[2], values)
    if operator == "and":
        if left == 0 or right == 0:
            return 0
        return None if left is None or right is None else 1
    if operator == "or":
        if left == 1 or right == 1:
            return 1
        return None if left is None or right is None else 0
    return None if left is None or right is None else left ^ right


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.next_state = None
        self.clock = None
        self.latch = False


def base_name(cell):
    """Drops the threshold suffix, so that one library serves every threshold of a cell."""
    return re.sub(r"_ASAP7_75t_(L|SL|R|SRAM)$", "", cell)


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text):
            end = text.find("\n  cell", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            cell = Cell(match.group(1))
            starts = [pin for pin in re.finditer(r"\bpin\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", body)]
            for number, pin in enumerate(starts):
                end = starts[number + 1].start() if number + 1 < len(starts) else len(body)
                group = body[pin.end():end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", group)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", group)
                if direction is None:
                    continue
                if direction.group(1) == "input":
                    cell.inputs.append(pin.group(1))
                else:
                    cell.outputs[pin.group(1)] = parse_function(function.group(1)) if function else None
            flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", body)
            if flop:
                cell.state = (flop.group(1), flop.group(2))
                cell.next_state = parse_function(re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop.group(3)).group(1))
                cell.clock = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", flop.group(3)).group(1).strip()
            if re.search(r"\b(latch\s*\(|statetable|clock_gating_integrated_cell)", body):
                cell.latch = True
            cells[base_name(cell.name)] = cell
    return cells
