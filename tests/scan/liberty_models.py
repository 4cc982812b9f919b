#!/usr/bin/env python3
"""Cell models from Liberty for gate-level simulation."""

import argparse
import gzip
import re
import sys
from pathlib import Path

# Liberty groups and attributes that the models need
GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$")
WANTED = {"direction", "function", "clocked_on", "next_state", "enable", "data_in",
          "clear", "preset", "clock_gating_integrated_cell", "state_function"}


def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(path, wanted_cells, cells):
    """Collect pins, flops and latches of the wanted cells."""
    stack = []
    cell = None
    with open_text(path) as handle:
        for line in handle:
            match = GROUP.match(line)
            if match:
                kind, args = match.group(1), match.group(2).replace('"', "").strip()
                stack.append((kind, args))
                if kind == "cell" and len(stack) == 2:
                    cell = {"pins": {}, "state": [], "gating": None} if args in wanted_cells else None
                    if cell is not None:
                        cells[args] = cell
                elif cell is not None and kind == "pin" and len(stack) == 3:
                    cell["pins"][args] = {}
                elif cell is not None and kind in ("ff", "latch") and len(stack) == 3:
                    names = [name.strip() for name in args.split(",")]
                    cell["state"].append({"kind": kind, "names": names})
                if "}" in line[match.end():]:
                    stack.pop()
                continue
            if "}" in line and "{" not in line:
                for _ in range(line.count("}")):
                    if stack:
                        stack.pop()
                continue
            if cell is None or line.rstrip().endswith("\\"):
                continue
            match = ATTRIBUTE.match(line)
            if not match or match.group(1) not in WANTED:
                continue
            key, value = match.group(1), match.group(2).strip().strip('"')
            if len(stack) == 2 and key == "clock_gating_integrated_cell":
                cell["gating"] = value
            elif len(stack) == 3 and stack[2][0] == "pin":
                cell["pins"][stack[2][1]][key] = value
            elif len(stack) == 3 and stack[2][0] in ("ff", "latch"):
                cell["state"][-1][key] = value


# Liberty boolean expression to Verilog
TOKEN = re.compile(r"\s*(?:(\w+)|(.))")


def to_verilog(expression):
    tokens = [(name or symbol) for name, symbol in TOKEN.findall(expression) if (name or symbol).strip()]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"~{primary()}"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced: {expression}")
            text = f"({inner})"
        elif token in ("0", "1"):
            text = f"1'b{token}"
        elif re.fullmatch(r"\w+", token):
            text = token
        else:
            raise ValueError(f"unexpected {token!r} in {expression}")
        while peek() == "'":
            take()
            text = f"~{text}"
        return text

    def xor_term():
        parts = [primary()]
        while peek() == "^":
            take()
            parts.append(primary())
        return " ^ ".join(parts)

    def conjunction():
        parts = [xor_term()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            parts.append(xor_term())
        return " & ".join(parts)

    def disjunction():
        parts = [conjunction()]
        while peek() in ("+", "|"):
            take()
            parts.append(conjunction())
        return " | ".join(parts)

    result = disjunction()
    if position != len(tokens):
        raise ValueError(f"trailing tokens in {expression}")
    return result


def edge_of(clock):
    clock = clock.strip()
    if clock.startswith("!"):
        return "negedge", clock[1:].strip()
    if re.fullmatch(r"\w+", clock):
        return "posedge", clock
    raise ValueError(f"clock expression {clock}")


def write_model(name, cell):
    pins = cell["pins"]
    inputs = [pin for pin, info in pins.items() if info.get("direction") == "input"]
    outputs = [pin for pin, info in pins.items() if info.get("direction") == "output"]
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    # Write the clock gate by hand
    # Liberty gives it only as a state table. The latch is open while CLK is
    # low, as in the kit's own model.
    if cell["gating"]:
        if cell["gating"] != "latch_posedge_precontrol" or set(inputs) != {"CLK", "ENA", "SE"}:
            raise ValueError(f"{name}: clock gate {cell['gating']} with pins {inputs}")
        lines += ["  reg IQ;",
                  "  always @(CLK or ENA or SE)",
                  "    if (!CLK)",
                  "      IQ = ENA | SE;",
                  f"  assign {outputs[0]} = CLK & IQ;",
                  "endmodule"]
        return "\n".join(lines)

    # Write the flops and latches
    for state in cell["state"]:
        names = [state_name for state_name in state["names"] if state_name]
        lines.append(f"  reg {names[0]};")
        if state["kind"] == "ff":
            if "clear" in state or "preset" in state:
                raise ValueError(f"{name}: flop with clear or preset")
            edge, clock = edge_of(state["clocked_on"])
            lines.append(f"  always @({edge} {clock}) {names[0]} <= {to_verilog(state['next_state'])};")
        else:
            if "clear" in state or "preset" in state:
                raise ValueError(f"{name}: latch with clear or preset")
            enable = to_verilog(state["enable"])
            data = to_verilog(state["data_in"])
            lines.append(f"  always @* if ({enable}) {names[0]} = {data};")
        if len(names) > 1:
            lines.append(f"  wire {names[1]} = ~{names[0]};")

    # Write the outputs
    for pin in outputs:
        function = pins[pin].get("function")
        if function is None:
            raise ValueError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {to_verilog(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def used_cells(netlists):
    pattern = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s", re.M)
    found = set()
    for netlist in netlists:
        found.update(pattern.findall(Path(netlist).read_text()))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    # Find the cells and their libraries
    wanted = used_cells(args.netlists)
    wanted.update({"ICGx1_ASAP7_75t_R"})
    libraries = sorted(Path(args.liberty_dir).glob("asap7sc7p5t_*_TT_*"))
    libraries = [path for path in libraries if "SRAM" not in path.name and "FAKE" not in path.name]
    cells = {}
    for path in libraries:
        read_liberty(path, wanted, cells)

    # Write one model for each cell
    missing = sorted(wanted - set(cells))
    if missing:
        print(f"FAIL: no Liberty cell for {', '.join(missing[:10])}")
        sys.exit(1)
    models = [write_model(name, cells[name]) for name in sorted(cells)]
    Path(args.output).write_text("// Cell models written by liberty_models.py\n\n" + "\n\n".join(models) + "\n")
    print(f"wrote {len(models)} cell models from {len(libraries)} Liberty files to {args.output}")


if __name__ == "__main__":
    main()
