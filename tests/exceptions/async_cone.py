#!/usr/bin/env python3
"""Registers that an asynchronous net reaches through logic, with case values.

The top's SDC drops the hold check from the PLL's LOCK output
(cvf_top.sdc, section "PLL lock"): LOCK has no clock, and each register that
samples it is to be the first stage of a synchronizer, whose hold time is of
no consequence. This check proves that on a netlist. It holds the mode's
case values (func: test_mode and scan_en at 0), propagates the constants
through the cells' Liberty functions, follows the net through every gate
whose output its value can change, and lists each pin where the cone ends:
a register's data or clock pin, a clock gate, a latch, a macro pin or a
port. A pin ends the cone only if the register's next state depends on it
under the case values (an SDFH flop's SI does not with scan_en at 0). It
passes if the cone ends only on the data pins of the listed first stages,
each of them at least once.
"""

import argparse
import fnmatch
import itertools
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scan"))
import liberty_models  # noqa: E402
import netlist  # noqa: E402
from scan_fanout import read_macros  # noqa: E402


class Expression:
    """A Liberty boolean function, evaluated on a dict of 0/1 values."""

    TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|(.))")

    def __init__(self, text):
        self.tokens = [(name, digit, symbol) for name, digit, symbol in self.TOKEN.findall(text)
                       if name or digit or symbol.strip()]
        self.position = 0
        self.tree = self.disjunction()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot read Liberty function {text!r}")
        self.names = sorted(self.collect(self.tree))

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("", "", "")

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def disjunction(self):
        terms = [self.conjunction()]
        while self.peek()[2] in ("+", "|"):
            self.take()
            terms.append(self.conjunction())
        return ("or", terms) if len(terms) > 1 else terms[0]

    def conjunction(self):
        terms = [self.xor_term()]
        while True:
            name, digit, symbol = self.peek()
            if symbol in ("*", "&"):
                self.take()
            elif not (name or digit or symbol in ("(", "!")):
                break
            terms.append(self.xor_term())
        return ("and", terms) if len(terms) > 1 else terms[0]

    def xor_term(self):
        terms = [self.unary()]
        while self.peek()[2] == "^":
            self.take()
            terms.append(self.unary())
        return ("xor", terms) if len(terms) > 1 else terms[0]

    def unary(self):
        if self.peek()[2] == "!":
            self.take()
            return ("not", [self.unary()])
        name, digit, symbol = self.take()
        if name:
            node = ("name", name)
        elif digit:
            node = ("const", int(digit))
        elif symbol == "(":
            node = self.disjunction()
            if self.take()[2] != ")":
                raise ValueError("unbalanced parentheses in a Liberty function")
        else:
            raise ValueError(f"unexpected {symbol!r} in a Liberty function")
        while self.peek()[2] == "'":
            self.take()
            node = ("not", [node])
        return node

    def collect(self, node):
        kind, value = node
        if kind == "name":
            return {value}
        if kind == "const":
            return set()
        return set().union(*(self.collect(child) for child in value))

    def value(self, values, node=None):
        kind, item = self.tree if node is None else node
        if kind == "name":
            return values[item]
        if kind == "const":
            return item
        results = [self.value(values, child) for child in item]
        if kind == "not":
            return 1 - results[0]
        if kind == "and":
            return int(all(results))
        if kind == "or":
            return int(any(results))
        return sum(results) % 2

    def outcomes(self, fixed, free):
        """Values the function takes with `fixed` set and `free` names open."""
        seen = set()
        for bits in itertools.product((0, 1), repeat=len(free)):
            values = dict(fixed)
            values.update(zip(free, bits))
            seen.add(self.value(values))
            if len(seen) == 2:
                break
        return seen

    def depends_on(self, name, constants):
        """Whether some values of the open names let `name` change the result."""
        if name not in self.names:
            return False
        free = [other for other in self.names if other != name and other not in constants]
        for bits in itertools.product((0, 1), repeat=len(free)):
            values = {other: constants[other] for other in self.names if other in constants}
            values.update(zip(free, bits))
            values[name] = 0
            low = self.value(values)
            values[name] = 1
            if self.value(values) != low:
                return True
        return False


class Cone:
    def __init__(self, module, cells, macros):
        self.module = module
        self.cells = cells
        self.macros = macros
        self.functions = {}
        self.sinks = {}
        self.drivers = {}
        for instance in module.instances:
            if instance.cell == "assign":
                self.sinks.setdefault(instance.pins["A"][0], []).append((instance, "A"))
                self.drivers.setdefault(instance.pins["Y"][0], []).append(instance)
                continue
            for pin, bits in instance.pins.items():
                direction = self.direction(instance.cell, pin)
                if direction is None:
                    raise KeyError(f"{instance.cell}/{pin}")
                for bit in bits:
                    if direction == "input":
                        self.sinks.setdefault(bit, []).append((instance, pin))
                    else:
                        self.drivers.setdefault(bit, []).append(instance)

    def direction(self, cell, pin):
        if cell in self.macros:
            return self.macros[cell].get(pin)
        info = self.cells.get(cell)
        if info is None:
            raise KeyError(cell)
        return info["pins"].get(pin, {}).get("direction")

    def function(self, cell, key, text):
        if (cell, key) not in self.functions:
            self.functions[(cell, key)] = Expression(text)
        return self.functions[(cell, key)]

    def is_logic(self, cell):
        info = self.cells.get(cell)
        return info is not None and not info["state"] and not info["gating"]

    def outputs(self, instance):
        info = self.cells[instance.cell]
        for pin, attributes in info["pins"].items():
            if attributes.get("direction") == "output" and "function" in attributes:
                yield pin, self.function(instance.cell, pin, attributes["function"])

    def pin_values(self, instance, constants):
        values = {}
        for pin, bits in instance.pins.items():
            bit = bits[0]
            if bit[0] == "const" and bit[1] in "01":
                values[pin] = int(bit[1])
            elif bit in constants:
                values[pin] = constants[bit]
        return values

    def propagate(self, cases):
        """Constant nets under the case values, through logic cells."""
        constants = dict(cases)
        queue = [instance for instance in self.module.instances
                 if instance.cell == "assign" or self.is_logic(instance.cell)]
        while queue:
            instance = queue.pop()
            if instance.cell == "assign":
                source = instance.pins["A"][0]
                value = int(source[1]) if source[0] == "const" and source[1] in "01" else constants.get(source)
                updates = [(instance.pins["Y"][0], value)] if value is not None else []
            else:
                values = self.pin_values(instance, constants)
                updates = []
                for pin, expression in self.outputs(instance):
                    fixed = {name: values[name] for name in expression.names if name in values}
                    free = [name for name in expression.names if name not in values]
                    outcomes = expression.outcomes(fixed, free)
                    if len(outcomes) == 1:
                        updates.append((instance.pins[pin][0], outcomes.pop()))
            for bit, value in updates:
                if bit in constants:
                    continue
                constants[bit] = value
                queue += [sink for sink, _ in self.sinks.get(bit, [])
                          if sink.cell == "assign" or self.is_logic(sink.cell)]
        return constants

    def endpoint(self, instance, pin, constants):
        """Class of a pin that ends the cone, or None where it has no effect."""
        cell = instance.cell
        if cell in self.macros:
            return f"{cell} pin {pin}"
        info = self.cells[cell]
        if info["gating"]:
            return f"clock gate {pin}"
        values = self.pin_values(instance, constants)
        for state in info["state"]:
            if state["kind"] == "latch":
                return "latch " + ("data" if pin in state.get("data_in", "") else "enable")
            if re.search(rf"\b{pin}\b", state.get("clocked_on", "")):
                return "flop clock"
            for key in ("clear", "preset"):
                if re.search(rf"\b{pin}\b", state.get(key, "")):
                    return "flop asynchronous " + key
            expression = self.function(cell, "next_state", state["next_state"])
            if expression.depends_on(pin, values):
                return "flop data"
            return None
        return f"{cell} pin {pin}"

    def reach(self, start, constants):
        found = {}
        seen = set()
        queue = [start]
        while queue:
            bit = queue.pop()
            if bit in seen or bit in constants:
                continue
            seen.add(bit)
            if self.module.directions.get(bit[0]) == "output":
                found[("port", netlist.bit_name(bit))] = "output port"
            for instance, pin in self.sinks.get(bit, []):
                if instance.cell == "assign":
                    queue += instance.pins["Y"]
                elif self.is_logic(instance.cell):
                    values = self.pin_values(instance, constants)
                    for out_pin, expression in self.outputs(instance):
                        if expression.depends_on(pin, values):
                            queue += instance.pins[out_pin]
                else:
                    kind = self.endpoint(instance, pin, constants)
                    if kind is not None:
                        found[(instance.name, pin)] = kind
        return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--from", dest="start", required=True, help="INSTANCE/PIN of the asynchronous output")
    parser.add_argument("--case", action="append", default=[], help="PORT=0|1, a case value of the mode")
    parser.add_argument("--first-stage", action="append", default=[],
                        help="instance name pattern of a synchronizer's first stage")
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--macro", action="append", default=[], help="Liberty view of a macro or black box")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    for path in args.netlists + args.macro:
        if not Path(path).is_file():
            print(f"FAIL: no file at {path}")
            return 1
    if not args.first_stage:
        print("FAIL: no --first-stage given")
        return 1
    modules = netlist.read(args.netlists)
    if args.top not in modules:
        print(f"FAIL: no module {args.top} in {', '.join(args.netlists)}")
        return 1
    module = modules[args.top]
    wanted = liberty_models.used_cells(args.netlists)
    libraries = sorted(Path(args.liberty_dir).glob("asap7sc7p5t_*_TT_*"))
    cells = {}
    for path in libraries:
        if "SRAM" not in path.name and "FAKE" not in path.name:
            liberty_models.read_liberty(path, wanted, cells)
    macros = read_macros(args.macro)
    defined = set(cells) | set(macros) | set(modules)
    missing = sorted(cell for cell in wanted if cell not in defined)
    if missing:
        print(f"FAIL: no Liberty cell for {', '.join(missing[:10])}")
        return 1
    try:
        cone = Cone(module, cells, macros)
    except KeyError as error:
        print(f"FAIL: no pin direction for {error}")
        return 1

    cases = {}
    for case in args.case:
        port, _, value = case.partition("=")
        if port not in module.ports or value not in ("0", "1"):
            print(f"FAIL: bad case value {case!r}")
            return 1
        cases[(port, None)] = int(value)
    instance_name, _, pin = args.start.rpartition("/")
    starts = [instance for instance in module.instances if instance.name == instance_name]
    if len(starts) != 1 or pin not in starts[0].pins:
        print(f"FAIL: no pin {args.start} in {args.top}")
        return 1
    start = starts[0].pins[pin][0]

    constants = cone.propagate(cases)
    print(f"{args.top}: {len(constants)} nets constant under {', '.join(args.case) or 'no case value'}")
    if start in constants:
        print(f"FAIL: {args.start} is constant under the case values")
        return 1
    found = cone.reach(start, constants)
    failures = 0
    matched = {pattern: 0 for pattern in args.first_stage}
    print(f"{args.start} ({netlist.bit_name(start)}) reaches {len(found)} pins:")
    for (name, pin), kind in sorted(found.items()):
        patterns = [pattern for pattern in args.first_stage if fnmatch.fnmatchcase(name, pattern)]
        good = kind == "flop data" and patterns
        for pattern in patterns:
            matched[pattern] += 1
        print(f"  {'ok  ' if good else 'FAIL'} {name}/{pin}: {kind}"
              + ("" if good else ", not the data pin of a listed first stage"))
        failures += not good
    for pattern, count in matched.items():
        if not count:
            print(f"FAIL: the cone reaches no first stage named {pattern}")
            failures += 1
    if failures:
        print(f"FAIL: {failures} findings")
        return 1
    print(f"PASS: {args.start} reaches only the data pins of the listed synchronizer first stages")
    return 0


if __name__ == "__main__":
    sys.exit(main())
