#!/bin/bash
# Testbench runs in four states with Poppy
set -u

# Take the RTL folder, then any runs to make in place of all of design.json's
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-rtl}
shift $(( $# > 0 ? 1 : 0 ))
case $rtl in
    /*) ;;
    *) rtl=$root/$rtl ;;
esac
build=${FOUR_STATE_BENCH_BUILD:-$root/build/four_state_bench}
seconds=${FOUR_STATE_BENCH_SECONDS:-600}
mkdir -p "$build"
build=$(cd "$build" && pwd)

# Check the tools and files
if ! command -v poppy > /dev/null; then
    echo "four_state_bench: poppy is not on PATH"
    exit 2
fi
if ! command -v python3 > /dev/null; then
    echo "four_state_bench: python3 is not on PATH"
    exit 2
fi
cell_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
for file in "$cell_model" "$root/design.json" "$root/tb/ogp_tb.sv" "$rtl/ogp.v"; do
    if [ ! -f "$file" ]; then
        echo "four_state_bench: missing $file"
        exit 2
    fi
done

# List the sources in the order of design.json, from the chosen RTL folder
python3 - "$root/design.json" "$rtl" "$root" > "$build/files.f" <<'EOF' || { echo "four_state_bench: cannot read design.json"; exit 2; }
import json, os, sys
design = json.load(open(sys.argv[1]))
for name in design["files"]:
    print(os.path.join(sys.argv[2], os.path.basename(name)))
for name in design["bench"]["files"]:
    print(os.path.join(sys.argv[3], name))
EOF
ls "$root"/tb/macros/*.v >> "$build/files.f"
echo "-v $cell_model" >> "$build/files.f"

# Take the runs from design.json unless named
if [ $# -gt 0 ]; then
    runs=("$@")
else
    mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$root/design.json")
fi
if [ ${#runs[@]} -eq 0 ]; then
    echo "four_state_bench: no runs listed"
    exit 2
fi
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$root/design.json")

# Run each from the project root, as the sign-off bench does
cd "$root"
failed=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    log=$build/${name//[^A-Za-z0-9_=,.-]/_}.log
    echo "four_state_bench: $name on $rtl, log in $log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout "$seconds" poppy sim -f "$build/files.f" --top ogp_tb --seed 1 --threads 1 --build-threads 2 -nospecify \
        $run +period_ns=$period > "$log" 2>&1
    status=$?
    elapsed=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^[[:space:]]*$' "$log" | tail -1)
    grep -m 5 "ERROR" "$log"
    if [ $status -eq 124 ]; then
        verdict="FAIL, timed out after $seconds s"
    elif [ $status -ne 0 ] && [ $status -ne 1 ]; then
        verdict="FAIL, the simulator exited with $status"
    elif grep -q "BENCH FAIL" "$log"; then
        verdict="FAIL, BENCH FAIL"
    elif [ "$last" != "BENCH PASS" ]; then
        verdict="FAIL, the last line is not BENCH PASS"
    elif [ $status -ne 0 ]; then
        verdict="FAIL, the simulator exited with $status"
    else
        verdict="PASS"
    fi
    printf 'four_state_bench: %s %s in %.1f s\n' "$name" "$verdict" "$elapsed"
    if [ "$verdict" != "PASS" ]; then
        tail -3 "$log"
        failed=$((failed + 1))
    fi
done

echo "four_state_bench: $(( ${#runs[@]} - failed )) passed, $failed failed"
[ $failed -eq 0 ]
