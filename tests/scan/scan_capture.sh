#!/bin/sh
# Scan capture run against the synthesized netlist

set -eu

level=${1:?usage: scan_capture.sh slice|top}
root=$(cd "$(dirname "$0")/../.." && pwd)
slice_results=$root/build/slice/results/asap7/cvf_slice
slice_netlist=${SLICE_NETLIST:-$slice_results/eco/6_final.v}
slice_reference=${SLICE_REFERENCE:-$slice_results/base/1_2_yosys.v}
liberty=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
start=$(date +%s)

# Pick the routed and the synthesized netlists
case $level in
slice)
    build=${SCAN_BUILD:-$root/build/scan/capture}
    top=cvf_slice
    design=$slice_netlist
    reference=$slice_reference
    models=$root/views/sram/fakeram_256x64_model.v
    patterns=${SCAN_PATTERNS:-8}
    ;;
top)
    build=${SCAN_BUILD:-$root/build/scan_top/capture}
    top=cvf_top
    design="$(sh "$root/tests/scan/top_netlist.sh") $slice_netlist"
    reference="${TOP_REFERENCE:-$root/build/top/results/asap7/cvf_top/base/1_2_yosys.v} $slice_reference"
    models="$root/views/sram/fakeram_256x64_model.v $root/views/pll/cvf_pll_model.v"
    patterns=${SCAN_PATTERNS:-4}
    ;;
*)
    echo "FAIL: unknown level $level"
    exit 1
    ;;
esac
mkdir -p "$build"
rm -f "$build/chains.txt" "$build/chains.json" "$build/run.log" "$build/unmatched.txt"
for netlist in $design $reference; do
    [ -s "$netlist" ] || { echo "FAIL: no netlist at $netlist"; exit 1; }
    echo "netlist $netlist ($(date -r "$netlist" '+%Y-%m-%d %H:%M'))"
done

# Trace the chains of the routed netlist
# Flops off the chains do not stop the capture run: they are set alike in
# both netlists and are not observed, and the shift run reports them.
trace_status=0
python3 "$root/tests/scan/scan_trace.py" --top $top --output-dir "$build" $design > "$build/trace.log" || trace_status=$?
grep -v '^  off the chains' "$build/trace.log" | grep -v '^FAIL' | tail -3
[ -s "$build/chains.json" ] || { tail -3 "$build/trace.log"; echo "FAIL: no chains traced"; exit 1; }
if [ $trace_status -ne 0 ]; then
    echo "the trace found flops off the chains (see $build/trace.log), which the capture sets alike in both netlists"
fi

# Write the cell models and the testbench
python3 "$root/tests/scan/liberty_models.py" --liberty-dir "$liberty" --output "$build/cells.v" $design $reference
python3 "$root/tests/scan/capture_bench.py" --level $level --trace-dir "$build" --design $design \
    --reference $reference --output-dir "$build" --patterns $patterns --seed "${SCAN_SEED:-1}"

# Compile and run in Icarus, which keeps unknown bits
echo "compiling $top and its reference in Icarus"
iverilog -g2012 -s scan_capture_tb -o "$build/capture.vvp" "$build/scan_capture_tb.v" $design \
    "$build/reference.v" "$build/cells.v" $models > "$build/compile.log" 2>&1 || {
    tail -20 "$build/compile.log"
    echo "FAIL: compile"
    exit 1
}
compiled=$(date +%s)
echo "compiled in $((compiled - start)) s"
# Print the run's lines as they come
(cd "$build" && timeout 7200 stdbuf -oL vvp -n capture.vvp 2>&1 | tee run.log) || true
echo "simulated in $(($(date +%s) - compiled)) s"

# Report the run
if ! grep -q '^PASS' "$build/run.log" || grep -q '^FAIL' "$build/run.log"; then
    echo "FAIL: scan capture of $top"
    exit 1
fi
if [ "$(cat "$build/unmatched.txt")" != 0 ]; then
    echo "FAIL: scan capture of $top passed, but $(cat "$build/unmatched.txt") flops or SRAMs have no counterpart"
    exit 1
fi
echo "PASS: scan capture of $top"
