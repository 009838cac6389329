#!/bin/bash
# Scan shift through every chain with Poppy
set -u

# Pick the layout, work folder and netlist
# SCAN_CHAINS can name a chain table to use instead of tracing the layout,
# and SCAN_NETLIST another netlist, which is how a bad input is shown to fail.
root=$(cd "$(dirname "$0")/.." && pwd)
layout=$(realpath -ms "${1:-$root/build/layout}")
work=$(realpath -ms "${SCAN_SIM_DIR:-$root/build/scan_sim}")
netlist=$(realpath -ms "${SCAN_NETLIST:-$layout/final.v}")
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
log=$work/poppy.log
start=$SECONDS
mkdir -p "$work"

# Check the tools and files
for tool in poppy openroad; do
    if ! command -v $tool > /dev/null; then
        echo "scan_shift: FAIL, $tool is not on PATH"
        exit 2
    fi
done
for file in "$netlist" "$layout/final.def" "$root/tb/ogp_scan_tb.sv" "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$models/empty.v"; do
    if [ ! -r "$file" ]; then
        echo "scan_shift: FAIL, cannot read $file"
        exit 2
    fi
done

# Trace the chains in the layout
if [ -n "${SCAN_CHAINS:-}" ]; then
    chains=$(realpath -ms "$SCAN_CHAINS")
    echo "scan_shift: using the chain table $chains"
else
    chains=$work/chains.txt
    rm -f "$chains"
    echo "scan_shift: tracing the chains in $layout/final.def"
    if ! (cd "$root" && LAYOUT_DIR=$layout CHAINS_FILE=$chains \
            openroad -exit -no_init -threads 4 flow/scan_chains.tcl > "$work/chains.log" 2>&1); then
        grep "^scan_chains:" "$work/chains.log" | tail -5
        echo "scan_shift: FAIL, the chains could not be traced, see $work/chains.log"
        exit 1
    fi
    grep "^scan_chains: chain" "$work/chains.log"
fi

# Give every cell its RVT name
# The kit has behavioural models for its RVT cells only. The LVT and SLVT
# cells have the same functions, so a copy of the netlist takes RVT names.
echo "scan_shift: copying $netlist with RVT cell names"
sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' "$netlist" > "$work/ogp_final.v"

# List the sources
{
    for file in "$models"/asap7sc7p5t_*.v "$models/empty.v"; do
        echo "-v $file"
    done
    ls "$root"/tb/macros/*.v
    echo "$work/ogp_final.v"
    echo "$root/tb/ogp_scan_tb.sv"
} > "$work/files.f"

# Shift in four states without cell timing
echo "scan_shift: simulating, log in $log"
timeout 1800 poppy sim -f "$work/files.f" --top ogp_scan_tb --seed 1 -nospecify \
    --timescale 1ns/1ps --threads 4 +chains="$chains" > "$log" 2>&1
status=$?
grep -E "^(scan:|SCAN SHIFT|FATAL|ERROR)" "$log"
echo "scan_shift: $((SECONDS - start)) s in all"
if [ $status -eq 124 ]; then
    echo "scan_shift: FAIL, the simulation timed out"
    exit 1
fi
if [ $status -ne 0 ]; then
    echo "scan_shift: FAIL, the simulator exited with $status"
    exit 1
fi
if ! grep -q "^SCAN SHIFT PASS" "$log"; then
    echo "scan_shift: FAIL, no pass line in the log"
    tail -5 "$log"
    exit 1
fi
echo "scan_shift: PASS"
