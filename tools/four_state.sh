#!/bin/bash
# Four-state simulation of ogp after reset with Poppy
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/four_state
log=$build/poppy.log
mkdir -p "$build"

# Check the tools and files
if ! command -v poppy > /dev/null; then
    echo "four_state: poppy is not on PATH"
    exit 2
fi
cell_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
for file in "$cell_model" "$root/tb/ogp_four_state_tb.sv" "$root/rtl/ogp.v"; do
    if [ ! -f "$file" ]; then
        echo "four_state: missing $file"
        exit 2
    fi
done

# List the sources
{
    ls "$root"/rtl/*.v
    ls "$root"/tb/macros/*.v
    echo "-v $cell_model"
    echo "$root/tb/ogp_four_state_tb.sv"
} > "$build/files.f"

# Simulate in four states
echo "four_state: simulating, log in $log"
timeout 900 poppy sim -f "$build/files.f" --top ogp_four_state_tb --seed 1 -nospecify > "$log" 2>&1
status=$?
grep -E "^(hold|resets|unknown|[0-9]+ samples)" "$log" | head -20
if [ $status -eq 124 ]; then
    echo "four_state: FAIL, the simulation timed out"
    exit 1
fi
if [ $status -ne 0 ]; then
    echo "four_state: FAIL, the simulator exited with $status"
    tail -5 "$log"
    exit 1
fi
if ! grep -q "^FOUR-STATE PASS" "$log"; then
    echo "four_state: FAIL, no pass line in the log"
    tail -5 "$log"
    exit 1
fi
echo "four_state: PASS"
