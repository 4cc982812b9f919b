#!/bin/sh
# Top netlist for the scan runs

set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
results=$root/build/top/results/asap7/cvf_top/base

# Take a given netlist
if [ -n "${TOP_NETLIST:-}" ]; then
    echo "$TOP_NETLIST"
    exit 0
fi

# Else take the last routed ECO round's netlist, which is the signed-off top
for round in eco3 eco2 eco; do
    eco=$root/build/top/results/asap7/cvf_top/$round/6_final.v
    if [ -s "$eco" ]; then
        echo "$eco"
        exit 0
    fi
done

# Else take the latest stage of the top's flow, from placement on
latest=""
for stage in 3_place 4_cts 5_route 6_final; do
    if [ -s "$results/$stage.odb" ] && { [ -z "$latest" ] || [ "$results/$stage.odb" -nt "$results/$latest.odb" ]; }; then
        latest=$stage
    fi
done
if [ -z "$latest" ]; then
    echo "FAIL: no placed or routed top database under $results" >&2
    echo "$results/3_place.v"
    exit 0
fi
if [ -s "$results/$latest.v" ] && ! [ "$results/$latest.odb" -nt "$results/$latest.v" ]; then
    echo "$results/$latest.v"
    exit 0
fi

# Write that stage's netlist outside the flow's folders
mkdir -p "$root/build/scan_top"
netlist=$root/build/scan_top/cvf_top_$latest.v
if [ ! -s "$netlist" ] || [ "$results/$latest.odb" -nt "$netlist" ]; then
    printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL* FILLER* DECAP*} %s\nexit\n' \
        "$results/$latest.odb" "$netlist" > "$root/build/scan_top/write_netlist.tcl"
    openroad -no_init -no_splash -threads 1 "$root/build/scan_top/write_netlist.tcl" >&2
fi
echo "$netlist"
