#!/usr/bin/env python3
"""Scan chain trace of a gate-level netlist."""

import argparse
import json
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--output-dir", required=True)
    parser.add_argument("--slice-prefix", default="u_slice_",
                        help="instances whose chain j must carry top chain 2k+j")
    parser.add_argument("--non-scan", default=r"u_(fuse|ring)_reset_sync/",
                        help="flops allowed off the chains (regular expression)")
    parser.add_argument("--length-shift", type=int, default=0,
                        help="add this to every expected length (to see the run fail)")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()
    output = Path(args.output_dir)
    output.mkdir(parents=True, exist_ok=True)

    # Read the netlists
    start = time.time()
    for path in args.netlists:
        if not Path(path).is_file():
            print(f"FAIL: no netlist at {path}")
            sys.exit(1)
    modules = netlist.read(args.netlists)
    if args.top not in modules:
        print(f"FAIL: no module {args.top} in {', '.join(args.netlists)}")
        sys.exit(1)
    print(f"read {len(modules)} modules in {time.time() - start:.1f} s")

    # Trace every chain from its port
    try:
        chains, flops, latches = netlist.trace_design(modules, args.top)
    except netlist.TraceError as error:
        print(f"FAIL: {error}")
        sys.exit(1)
    errors = 0
    tracer = netlist.Tracer(modules)
    for number, chain in enumerate(chains):
        links = chain["flops"]
        where = ""
        if args.top != "cvf_slice":
            entered = sorted({path[0] for path, _, _ in links if len(path) > 1})
            own = sum(1 for path, _, _ in links if len(path) == 1)
            where = f" ({own} in the top, then {' '.join(entered) or 'no slice'})"
        print(f"chain {number}: {len(links)} flops{where}, {len(chain['latches'])} lockup latches, "
              f"{chain['inversions']} inversions ({chain['inversions'] - len(links)} in inverters), "
              f"polarity {chain['parity']}")

        # Check that top chain 2k+j carries chain j of slice k whole
        if args.top != "cvf_slice":
            wanted = f"{args.slice_prefix}{number // 2}"
            if entered != [wanted]:
                print(f"FAIL: chain {number} passes {entered}, not {wanted}")
                errors += 1
                continue
            inner = [path for path, _, _ in links if len(path) > 1]
            slice_chain, _, _ = tracer.trace(modules["cvf_slice"], ("scan_in", number % 2), (wanted,))
            if [path for path, _, _ in slice_chain] != inner:
                print(f"FAIL: chain {number} does not carry chain {number % 2} of {wanted} whole")
                errors += 1

    # Check that every flop is on a chain
    on_chain = {path for chain in chains for path, _, _ in chain["flops"]}
    if len(on_chain) != sum(len(chain["flops"]) for chain in chains):
        print("FAIL: a flop sits on two chains")
        errors += 1
    allowed = re.compile(args.non_scan)
    off_chain = [(path, cell) for path, cell in flops if path not in on_chain]
    unexpected = [(path, cell) for path, cell in off_chain if not allowed.search("/".join(path))]
    print(f"{len(flops)} flops, {len(on_chain)} on chains, {len(off_chain) - len(unexpected)} "
          f"allowed off the chains ({args.non_scan}), {len(unexpected)} others off the chains")
    for path, cell in unexpected[:8]:
        print(f"  off the chains: {'/'.join(path)} ({cell})")
    (output / "off_chain.json").write_text(json.dumps(off_chain))
    lockups = {path for chain in chains for path in chain["latches"]}
    other_latches = [path for path, _ in latches if path not in lockups]
    print(f"{len(latches)} latches, {len(lockups)} of them lockup latches on the chains")
    if other_latches:
        print(f"FAIL: {len(other_latches)} latches are neither flops nor lockup latches, such as "
              f"{'/'.join(other_latches[0])}")
        errors += 1

    # Write the trace and the shift run's expectations
    (output / "chains.json").write_text(json.dumps(
        [{"parity": chain["parity"], "flops": chain["flops"], "latches": chain["latches"]} for chain in chains]))
    (output / "chains.txt").write_text("".join(
        f"{len(chain['flops']) + args.length_shift} {chain['parity']}\n" for chain in chains))
    print(f"wrote {output / 'chains.json'} and {output / 'chains.txt'}")

    if unexpected:
        print(f"FAIL: {len(unexpected)} flops are off the chains")
        errors += 1
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
