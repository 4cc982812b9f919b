#!/bin/sh
# Top-level testbench runs

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build/tb}
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
period_ns=16
mkdir -p "$build"

# Collect sources, with the PLL model in place of the black box
sources=""
for file in "$root"/rtl/lib/*.v "$root"/rtl/slice/*.v "$root"/rtl/top/*.v; do
    case $file in
        */cvf_pll.v) ;;
        *) sources="$sources $file" ;;
    esac
done
sources="$sources $root/views/pll/cvf_pll_model.v"

# The kit's SRAM model ORs each write into the old word. Run with the
# project's overwriting model unless asked for the original.
if [ "${SRAM_MODEL:-fixed}" = kit ]; then
    sources="$sources $platform/fakeram_256x64.v"
else
    sources="$sources $root/views/sram/fakeram_256x64_model.v"
fi
sources="$sources $platform/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# The forwarded clock buffers are low-VT cells, which have no model in the
# kit. Copy the regular-VT buffer under the low-VT name, as they have the
# same function.
sed -n '/^module BUFx12f_ASAP7_75t_R /,/^endmodule/p' "$platform"/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v |
    sed 's/BUFx12f_ASAP7_75t_R/BUFx12f_ASAP7_75t_L/' > "$build/buffer_cells.v"
grep -q BUFx12f_ASAP7_75t_L "$build/buffer_cells.v" || {
    echo "FAIL: no BUFx12f model in the platform"
    exit 1
}
sources="$sources $build/buffer_cells.v"

# Build unless only running
if [ "${1:-}" != "--run-only" ]; then
    echo "building the testbench in $build"
    verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
        -I"$root"/rtl/lib --top-module cvf_tb -Mdir "$build/obj" -o cvf_tb \
        "$root"/tb/cvf_tb_pkg.sv "$root"/tb/cvf_tb.sv $sources > "$build/build.log" 2>&1 || {
        tail -30 "$build/build.log"
        echo "FAIL build"
        exit 1
    }
else
    shift
fi

runs=${*:-"vectors workload residual backpressure nohist edges reset_fuse reset_ring reset_both commit pll ring"}
failed=0
total_start=$(date +%s.%N)
cd "$root"

# Run each test and judge its last line
for name in $runs; do
    seed=1
    [ "$name" = backpressure ] && seed=2
    start=$(date +%s.%N)
    status=0
    timeout 120 "$build/obj/cvf_tb" +verilator+quiet +test=$name +seed=$seed +period_ns=$period_ns \
        > "$build/$name.log" 2>&1 || status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^- ' "$build/$name.log" | tail -1)
    errors=$(grep -c '^ERROR' "$build/$name.log" || true)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
        verdict=PASS
    else
        verdict=FAIL
        failed=$((failed + 1))
    fi
    printf '%-14s %s  %6.2f s  %s errors\n' "$name" "$verdict" "$seconds" "$errors"
    grep '^FIGURE' "$build/$name.log" || true
done

seconds=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'all runs %.2f s, %d failed\n' "$seconds" "$failed"
[ "$failed" -eq 0 ]
