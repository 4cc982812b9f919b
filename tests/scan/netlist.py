"""Structural Verilog reader and scan chain tracer."""

import re
from pathlib import Path

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []

    def bits(self, name):
        if name not in self.ranges:
            return [(name, None)]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for escaped, name, number, symbol in TOKEN.findall(text):
        if escaped:
            yield ("name", escaped)
        elif name:
            yield ("name", name)
        elif number:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


def constant_bits(text):
    if "'" not in text:
        return [("const", bit) for bit in format(int(text), "032b")]
    width, value = text.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    else:
        bits = format(int(digits), "b")
    if width:
        bits = bits.rjust(int(width), "0")[-int(width):]
    return [("const", bit.lower()) for bit in bits]


def read(paths):
    """Read structural netlists into modules by name."""
    modules = {}
    for path in paths:
        statement = []
        module = None
        for token in tokens_of(Path(path).read_text()):
            if token == ("name", "endmodule"):
                module = None
                statement = []
                continue
            if token != ("symbol", ";"):
                statement.append(token)
                continue
            if statement and statement[0] == ("name", "module"):
                module = Module(statement[1][1])
                modules[module.name] = module
            elif module is not None and statement:
                parse_statement(module, statement)
            statement = []
    return modules


def parse_statement(module, statement):
    keyword = statement[0][1]
    if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
        position = 1
        bounds = None
        if statement[position] == ("symbol", "["):
            bounds = (int(statement[position + 1][1]), int(statement[position + 3][1]))
            position += 5
        for kind, text in statement[position:]:
            if kind == "name":
                if bounds is not None:
                    module.ranges[text] = bounds
                if keyword in ("input", "output", "inout"):
                    module.directions[text] = keyword
                    if text not in module.ports:
                        module.ports.append(text)
        return
    if keyword == "assign":
        equals = statement.index(("symbol", "="))
        left = expression_bits(module, statement[1:equals])
        right = expression_bits(module, statement[equals + 1:])
        for target, source in zip(left, right):
            module.instances.append(Instance("assign", None, {"A": [source], "Y": [target]}))
        return

    # Read a cell or module instance with named connections
    cell = keyword
    position = 1
    if statement[position] == ("symbol", "#"):
        depth = 0
        while True:
            position += 1
            if statement[position] == ("symbol", "("):
                depth += 1
            elif statement[position] == ("symbol", ")"):
                depth -= 1
                if depth == 0:
                    position += 1
                    break
    name = statement[position][1]
    pins = {}
    body = statement[position + 2:-1]
    index = 0
    while index < len(body):
        if body[index] == ("symbol", "."):
            pin = body[index + 1][1]
            depth = 0
            start = index + 3
            end = start
            while True:
                if body[end] == ("symbol", "("):
                    depth += 1
                elif body[end] == ("symbol", ")"):
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            pins[pin] = expression_bits(module, body[start:end])
            index = end + 1
        else:
            index += 1
    module.instances.append(Instance(cell, name, pins))


def expression_bits(module, tokens):
    """Bits of an expression, most significant first."""
    if not tokens:
        return []
    if tokens[0] == ("symbol", "{"):
        bits = []
        depth = 0
        part = []
        for token in tokens[1:-1]:
            if token == ("symbol", "{"):
                depth += 1
            elif token == ("symbol", "}"):
                depth -= 1
            if token == ("symbol", ",") and depth == 0:
                bits += expression_bits(module, part)
                part = []
            else:
                part.append(token)
        return bits + expression_bits(module, part)
    kind, text = tokens[0]
    if kind == "number":
        return constant_bits(text)
    if len(tokens) == 1:
        return module.bits(text)
    if tokens[1] == ("symbol", "[") and tokens[3] == ("symbol", "]"):
        return [(text, int(tokens[2][1]))]
    if tokens[1] == ("symbol", "[") and tokens[3] == ("symbol", ":"):
        msb, lsb = int(tokens[2][1]), int(tokens[4][1])
        step = -1 if msb >= lsb else 1
        return [(text, index) for index in range(msb, lsb + step, step)]
    raise ValueError(f"{module.name}: cannot read {tokens}")


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


# Cells that a chain link may pass through
BUFFER = re.compile(r"^(BUFx|HB\dx)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INVx|CKINVDCx)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\w*_ASAP7_75t_\w+$")
FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_\w+$")
LATCH = re.compile(r"^(DHL|DLL)x\w*_ASAP7_75t_\w+$")


class TraceError(Exception):
    pass


class Tracer:
    """Follows chains through buffers, inverters, scan flops and hierarchy."""

    def __init__(self, modules):
        self.modules = modules
        self.sinks = {}
        self.latches = []

    def sinks_of(self, module):
        if module.name not in self.sinks:
            table = {}
            for instance in module.instances:
                for pin, bits in instance.pins.items():
                    if instance.cell == "assign" and pin != "A":
                        continue
                    child = self.modules.get(instance.cell)
                    for position, bit in enumerate(bits):
                        if child is not None:
                            port_bits = child.bits(pin)
                            if child.directions.get(pin) != "input" or len(port_bits) != len(bits):
                                continue
                            table.setdefault(bit, []).append((instance, port_bits[position]))
                        else:
                            table.setdefault(bit, []).append((instance, pin))
            self.sinks[module.name] = table
        return self.sinks[module.name]

    def ends(self, module, bit, scan_out):
        """Chain ends reached from a net, with the inversions on the way."""
        found = []
        queue = [(bit, 0, ())]
        seen = set()
        while queue:
            net, parity, latches = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net[0] == scan_out and module.directions.get(scan_out) == "output":
                found.append(("out", net, parity, latches))
            for instance, pin in self.sinks_of(module).get(net, []):
                cell = instance.cell
                if cell == "assign":
                    queue.append((instance.pins["Y"][0], parity, latches))
                elif isinstance(pin, tuple):
                    if pin[0] == "scan_in":
                        found.append(("down", (instance, pin), parity, latches))
                elif BUFFER.match(cell) and pin == "A":
                    queue.append((instance.pins["Y"][0], parity, latches))
                elif INVERTER.match(cell) and pin == "A":
                    queue.append((instance.pins["Y"][0], parity + 1, latches))
                elif LATCH.match(cell) and pin == "D":
                    queue.append((instance.pins["Q"][0], parity, latches + (instance.name,)))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", instance, parity, latches))
        return found

    def trace(self, module, bit, prefix=(), inversions=0, scan_out="scan_out"):
        """Flops of one chain in shift order as (path, cell, parity at QN), and its inversions.

        A path is the tuple of instance names from the top down. Latches
        passed on the way (lockup latches) go to self.latches.
        """
        flops = []
        while True:
            ends = self.ends(module, bit, scan_out)
            where = "/".join(prefix + (bit_name(bit),))
            if not ends:
                raise TraceError(f"chain stops at net {where} after {len(flops)} flops")
            if len(ends) > 1:
                names = ", ".join(describe(end) for end in ends[:4])
                raise TraceError(f"chain forks at net {where} after {len(flops)} flops: {names}")
            kind, target, inverters, latches = ends[0]
            inversions += inverters
            self.latches += [prefix + (name,) for name in latches]
            if kind == "out":
                return flops, inversions, target
            if kind == "flop":
                inversions += 1
                flops.append((prefix + (target.name,), target.cell, inversions % 2))
                bit = target.pins["QN"][0]
                continue
            instance, port_bit = target
            child = self.modules[instance.cell]
            inner, inversions, out_bit = self.trace(child, port_bit, prefix + (instance.name,), inversions)
            flops += inner
            outputs = instance.pins.get("scan_out")
            bit = outputs[child.bits("scan_out").index(out_bit)]

    def all_cells(self, module, pattern, prefix=()):
        """Every leaf instance under a module whose cell matches, as (path, cell)."""
        found = []
        for instance in module.instances:
            child = self.modules.get(instance.cell)
            if child is not None:
                found += self.all_cells(child, pattern, prefix + (instance.name,))
            elif instance.name is not None and pattern.match(instance.cell):
                found.append((prefix + (instance.name,), instance.cell))
        return found


def describe(end):
    kind, target = end[0], end[1]
    if kind == "flop":
        return f"flop {target.name}"
    if kind == "out":
        return f"port {bit_name(target)}"
    return f"{target[0].name}/{bit_name(target[1])}"


def trace_design(modules, top, chains=None):
    """Trace every chain of a design from its ports."""
    tracer = Tracer(modules)
    module = modules[top]
    inputs = module.bits("scan_in")
    if chains is None:
        chains = len(inputs)
    traced = []
    for chain in range(chains):
        bit = ("scan_in", chain) if module.ranges.get("scan_in") else ("scan_in", None)
        tracer.latches = []
        flops, inversions, out_bit = tracer.trace(module, bit)
        expected = ("scan_out", bit[1])
        if out_bit != expected:
            raise TraceError(f"chain {chain} leaves at {bit_name(out_bit)}, not {bit_name(expected)}")
        traced.append({"flops": flops, "inversions": inversions, "parity": inversions % 2,
                       "latches": tracer.latches})
    return traced, tracer.all_cells(module, FLOP), tracer.all_cells(module, LATCH)
