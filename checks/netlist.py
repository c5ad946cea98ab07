import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{}:;,.=#]")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, port):
        return self.bits(port)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return TOKEN.findall(text)


def constant_bits(token):
    width, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") for digit in digits)
    elif base == "d":
        bits = format(int(digits), "b")
    else:
        bits = "".join(format(int(digit, 8), "03b") for digit in digits)
    bits = bits.rjust(int(width), "0")[-int(width):]
    return [f"1'b{bit}" for bit in bits]


class Parser:
    def __init__(self, text, path):
        self.items = tokens(text)
        self.position = 0
        self.path = path

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if item is None or (expected is not None and item != expected):
            raise NetlistError(f"{self.path}: expected {expected or 'more'} at token {self.position}, found {item}")
        self.position += 1
        return item

    def name(self):
        item = self.take()
        return item

    def modules(self):
        found = {}
        while self.peek() is not None:
            item = self.take()
            if item != "module":
                continue
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.name())
        if self.peek() == "#":
            raise NetlistError(f"{self.path}: parameters in module {module.name}")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                item = self.take()
                if item != ",":
                    module.ports.append(item)
            self.take(")")
        self.take(";")
        while True:
            item = self.take()
            if item == "endmodule":
                return module
            if item in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module, item)
            elif item == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif item in ("always", "initial", "function", "task", "generate"):
                raise NetlistError(f"{self.path}: behavioural code ({item}) in module {module.name}")
            else:
                self.instance(module, item)

    def declaration(self, module, kind):
        width = None
        if self.peek() in ("wire", "reg", "logic"):
            self.take()
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.name()
            if width is not None:
                module.widths[name] = width
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            item = self.take()
            if item == ";":
                return
            if item != ",":
                raise NetlistError(f"{self.path}: unexpected {item} in a declaration of {module.name}")

    def instance(self, module, cell):
        if self.peek() == "#":
            raise NetlistError(f"{self.path}: parameters on an instance of {cell}")
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self, module):
        item = self.take()
        if item == "{":
            bits = []
            while True:
                bits += self.expression(module)
                item = self.take()
                if item == "}":
                    return bits
                if item != ",":
                    raise NetlistError(f"{self.path}: unexpected {item} in a concatenation")
        if "'" in item:
            return constant_bits(item)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{item}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{item}[{high}]"]
        return module.bits(item)


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(handle.read(), path).modules())
    return modules


class Level:
    """Connectivity of one module, bit by bit."""

    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.parent = {}
        for left, right in module.assigns:
            if len(left) != len(right):
                raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
            for a, b in zip(left, right):
                self.union(a, b)
        self.loads = {}
        self.drivers = {}
        self.pins = {}
        for cell, name, pins in module.instances:
            master = library.get(cell)
            if master is None:
                raise NetlistError(f"{module.name}: no model of cell {cell} ({name})")
            for pin, bits in pins.items():
                if not bits:
                    continue
                # a bit of a bus pin, as written for a macro known only by its LEF
                bit = re.fullmatch(r"\\(\w+)\[(\d+)\]", pin)
                if pin not in master.directions and bit and bit.group(1) in master.widths and len(bits) == 1:
                    net = self.find(bits[0])
                    pin_bit = f"{bit.group(1)}[{bit.group(2)}]"
                    self.pins[(name, pin_bit)] = net
                    side = self.loads if master.directions[bit.group(1)] == "input" else self.drivers
                    side.setdefault(net, []).append((cell, name, pin_bit))
                    continue
                if pin not in master.directions:
                    raise NetlistError(f"{module.name}: {cell} has no pin {pin} ({name})")
                expected = master.port_bits(pin)
                if len(expected) != len(bits):
                    raise NetlistError(f"{module.name}: {name}.{pin} has {len(bits)} bits, {cell} {len(expected)}")
                for pin_bit, net in zip(expected, bits):
                    net = self.find(net)
                    self.pins[(name, pin_bit)] = net
                    side = self.loads if master.directions[pin] == "input" else self.drivers
                    side.setdefault(net, []).append((cell, name, pin_bit))
        self.cells = {name: cell for cell, name, _ in module.instances}
        self.outputs = {}
        for port in module.ports:
            if module.directions.get(port) == "output":
                for bit in module.bits(port):
                    self.outputs.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[b] = a

    def net(self, bit):
        return self.find(bit)


def base(bit):
    return re.sub(r"\[\d+\]$", "", bit)


def pass_kind(cell):
    if re.match(r"(BUF|HB\d)", cell):
        return "buffer"
    if cell.startswith("INV"):
        return "inverter"
    return None


class Chains:
    """Traces scan chains from scan_in to scan_out, descending into hardened blocks at their scan pins."""

    def __init__(self, modules, library):
        self.modules = modules
        self.library = dict(library)
        self.library.update(modules)
        self.levels = {}
        self.memo = {}

    def level(self, name):
        if name not in self.levels:
            self.levels[name] = Level(self.modules[name], self.library)
        return self.levels[name]

    def hops(self, level, net):
        """Next chain stages that a net reaches through buffers and inverters, with the inversions on the way."""
        found = []
        waiting = [(net, 0, 0)]
        seen = set()
        while waiting:
            net, inversions, repeaters = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in level.outputs.get(net, []):
                if base(port) == "scan_out":
                    found.append(("port", port, inversions, repeaters))
            for cell, name, pin in level.loads.get(net, []):
                kind = pass_kind(cell)
                if cell.startswith("SDF") and pin == "SI":
                    found.append(("flop", name, inversions, repeaters))
                elif cell in self.modules and base(pin) == "scan_in":
                    found.append(("block", (name, pin), inversions, repeaters))
                elif kind and pin == "A":
                    output = level.pins.get((name, "Y"))
                    if output is not None:
                        waiting.append((output, inversions + (kind == "inverter"), repeaters + 1))
        return found

    def trace(self, module_name, start):
        """(flops, inversions, repeaters, end port, flop names, problems) from input port bit start."""
        key = (module_name, start)
        if key in self.memo:
            return self.memo[key]
        level = self.level(module_name)
        flops = inversions = repeaters = 0
        names = []
        problems = []
        end = None
        visited = set()
        net = level.net(start)
        while True:
            hops = self.hops(level, net)
            if len(hops) != 1:
                where = names[-1] if names else start
                listed = ", ".join(str(hop[1]) for hop in hops[:4])
                problems.append(f"{len(hops)} next stages after {where}{': ' + listed if listed else ''}")
                break
            kind, item, flipped, passed = hops[0]
            inversions += flipped
            repeaters += passed
            if kind == "port":
                end = item
                break
            if kind == "flop":
                if item in visited:
                    problems.append(f"{item} reached twice")
                    break
                visited.add(item)
                flops += 1
                inversions += 1
                names.append(item)
                net = level.pins.get((item, "QN"))
                if net is None:
                    problems.append(f"{item} has no QN net")
                    break
                continue
            instance, pin = item
            inner = self.trace(level.cells[instance], pin)
            inner_flops, inner_inversions, inner_repeaters, inner_end, inner_names, inner_problems = inner
            problems += [f"{instance}: {text}" for text in inner_problems]
            if inner_end is None:
                break
            flops += inner_flops
            inversions += inner_inversions
            repeaters += inner_repeaters
            names += [f"{instance}/{name}" for name in inner_names]
            net = level.pins.get((instance, inner_end))
            if net is None:
                problems.append(f"{instance}.{inner_end} is not connected")
                break
        result = (flops, inversions, repeaters, end, names, problems)
        self.memo[key] = result
        return result


def interfaces(paths):
    """Port directions of cell models, read from their headers and declarations alone."""
    found = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\S+?)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M):
            module = Module(match.group(1))
            kind = width = None
            for item in match.group(2).split(","):
                words = re.fullmatch(r"\s*(?:(input|output|inout)\s+(?:wire|logic|reg)?\s*(\[\d+:\d+\])?)?\s*(\w+)\s*",
                                     item)
                if not words:
                    raise NetlistError(f"{path}: unreadable port {item.strip()!r} of {module.name}")
                if words.group(1):
                    kind, width = words.group(1), words.group(2)
                name = words.group(3)
                module.ports.append(name)
                if kind:
                    module.directions[name] = kind
                    if width:
                        module.widths[name] = tuple(int(value) for value in width[1:-1].split(":"))
            for kind, width, names in re.findall(r"^\s*(input|output|inout)\s*(?:wire\s*)?(\[\d+:\d+\])?\s*([^;]+);",
                                                 match.group(3), re.M):
                for name in names.split(","):
                    module.directions[name.strip()] = kind
                    if width:
                        module.widths[name.strip()] = tuple(int(value) for value in width[1:-1].split(":"))
            found[module.name] = module
    return found
