#!/bin/bash
# Resets from random register values
set -u

# Take the RTL folder, rtl by default
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-rtl}
case $rtl in
    /*) ;;
    *) rtl=$root/$rtl ;;
esac
build=${POWER_UP_BUILD:-$root/build/power_up}
seeds=${POWER_UP_SEEDS:-"1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16"}

# The bus side's registers, and core resets with the sources offering beats
# at every clk edge with rst_n low
runs=("+test=registers" "+test=core_reset +offer_in_reset")
mkdir -p "$build"
build=$(cd "$build" && pwd)

# Check the tools and files
for tool in verilator python3; do
    if ! command -v $tool > /dev/null; then
        echo "power_up: $tool is not on PATH"
        exit 2
    fi
done
if [ ! -f "$rtl/ogp.v" ]; then
    echo "power_up: missing $rtl/ogp.v"
    exit 2
fi

# List the sources of design.json from the chosen folder
files=$(python3 - "$root/design.json" "$rtl" <<'PYTHON'
import json, os, sys
design = json.load(open(sys.argv[1]))
print(" ".join(os.path.join(sys.argv[2], os.path.basename(name)) for name in design["files"]))
PYTHON
) || { echo "power_up: cannot read design.json"; exit 2; }

# Build the testbench with every register and memory left at a random value
echo "power_up: building the testbench on $rtl, log in $build/build.log"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
        --x-assign unique --x-initial unique --timescale 1ns/1ps \
        --top-module ogp_tb --Mdir "$build/obj" -o ogp_tb \
        $files "$root"/tb/macros/*.v "$root/tests/power_up/icg_model.v" "$root/tb/ogp_tb.sv" \
        > "$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    echo "power_up: FAIL, the testbench did not build"
    exit 2
fi

# Run each run from each seed
cd "$root"
passed=0
failed=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    for seed in $seeds; do
        log=$build/${name//[^A-Za-z0-9_=,.-]/_}_seed_$seed.log
        # shellcheck disable=SC2086
        timeout 120 "$build/obj/ogp_tb" $run +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1
        status=$?
        verdict=$(grep -E "^BENCH (PASS|FAIL)$" "$log" | tail -1)
        if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
            echo "power_up: $name seed $seed PASS"
            passed=$((passed + 1))
        else
            if [ $status -eq 124 ]; then
                echo "power_up: $name seed $seed FAIL, timed out, log in $log"
            else
                echo "power_up: $name seed $seed FAIL (exit $status), log in $log"
            fi
            grep -m 3 "ERROR" "$log"
            grep -E "^reset .*beats transferred" "$log" | grep -v "not 0 at 0, beats transferred: 0 node, 0 point, 0 context"
            failed=$((failed + 1))
        fi
    done
done

echo "power_up: $passed passed, $failed failed"
[ $failed -eq 0 ]
