#!/usr/bin/env python3
# PLL supply pin IR-drop check

import argparse
import csv
import glob
import math
import os
import re
import sys

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

failures = 0


def passed(message):
    print(f"pass: {message}", flush=True)


def failed(message):
    global failures
    failures += 1
    print(f"FAIL: {message}", flush=True)


def finish():
    if failures:
        print(f"FAIL count: {failures}")
        sys.exit(1)
    print("PASS: PLL supply pins")
    sys.exit(0)


def supply_pins(lef_path, macro):
    """Return {pin: 'POWER' or 'GROUND'} for the macro's supply pins."""
    pins = {}
    inside = False
    pin = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words[:2] == ["END", macro]:
                break
            elif inside and words[0] == "PIN":
                pin = words[1]
            elif inside and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                pins[pin] = words[1]
    return pins


def nominal_supply(ir_dir, net):
    """Read the supply that sign-off's solver was given for a net."""
    script = os.path.join(ir_dir, f"{net}.tcl")
    with open(script) as text:
        for line in text:
            match = re.match(r'\s*set ::so::volts "([0-9.eE+-]+)"', line)
            if match:
                return float(match.group(1))
    raise ValueError(f"no supply voltage in {script}")


def pll_rows(path, instance):
    """Return the rows of one instance from a voltage file, checking every line."""
    rows = []
    lines = 0
    with open(path, newline="") as table:
        reader = csv.reader(table)
        header = next(reader, None)
        if header != HEADER:
            raise ValueError(f"{path}: header {header}, expected {HEADER}")
        for fields in reader:
            lines += 1
            if len(fields) != len(HEADER):
                raise ValueError(f"{path}, line {reader.line_num}: {len(fields)} fields")
            try:
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            except ValueError:
                raise ValueError(f"{path}, line {reader.line_num}: cannot read {fields[3:]}")
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise ValueError(f"{path}, line {reader.line_num}: not a finite number in {fields[3:]}")
            if fields[0].replace("\\", "") == instance:
                rows.append({"pin": fields[1], "layer": fields[2], "x": x, "y": y, "volts": volts})
    return rows, lines


def main():
    parser = argparse.ArgumentParser(description="Static IR drop at the PLL's supply pins, from a sign-off run.")
    parser.add_argument("run", help="sign-off run folder, for example build/signoff/cvf_top.full")
    parser.add_argument("--instance", default="u_pll")
    parser.add_argument("--lef", default="views/pll/cvf_pll.lef")
    parser.add_argument("--macro", default="cvf_pll")
    parser.add_argument("--limit", type=float, default=1.5, help="drop limit in percent of the supply")
    arguments = parser.parse_args()

    ir_dir = os.path.join(arguments.run, "ir")
    print(f"Reading {ir_dir} for {arguments.instance} ({arguments.macro}), limit {arguments.limit}%", flush=True)

    # Find the supply pins in the abstract
    try:
        pins = supply_pins(arguments.lef, arguments.macro)
    except OSError as error:
        failed(f"cannot read {arguments.lef}: {error}")
        finish()
    if sorted(pins.values()) != ["GROUND", "POWER"]:
        failed(f"{arguments.lef} gives {arguments.macro} supply pins {pins}, one POWER and one GROUND expected")
        finish()

    # Read every voltage file of the run
    files = sorted(glob.glob(os.path.join(ir_dir, "*.voltage.csv")))
    if not files:
        failed(f"no voltage file in {ir_dir}")
        finish()
    found = {}
    for path in files:
        net = os.path.basename(path)[: -len(".voltage.csv")]
        try:
            rows, lines = pll_rows(path, arguments.instance)
            supply = nominal_supply(ir_dir, net)
        except (OSError, ValueError) as error:
            failed(str(error))
            continue
        print(f"  {os.path.basename(path)}: {lines} pins, {len(rows)} of {arguments.instance}, supply {supply} V", flush=True)
        for row in rows:
            row["net"] = net
            row["supply"] = supply
            found.setdefault(row["pin"], []).append(row)

    # Judge each supply pin at its worst node
    for pin, use in sorted(pins.items()):
        rows = found.get(pin)
        if not rows:
            failed(f"{arguments.instance}/{pin} is in no voltage file of {ir_dir}")
            continue
        if use == "POWER":
            worst = min(rows, key=lambda row: row["volts"])
            drop = worst["supply"] - worst["volts"]
        else:
            worst = max(rows, key=lambda row: row["volts"])
            drop = worst["volts"]
        percent = 100.0 * drop / worst["supply"]
        line = (f"{arguments.instance}/{pin} on {worst['net']}: {worst['volts']:.6f} V at ({worst['x']:.3f}, {worst['y']:.3f}) "
                f"{worst['layer']}, drop {1000.0 * drop:.3f} mV = {percent:.3f}% of {worst['supply']} V "
                f"over {len(rows)} nodes, at most {arguments.limit}%")
        if percent > arguments.limit:
            failed(line)
        else:
            passed(line)

    finish()


if __name__ == "__main__":
    main()
