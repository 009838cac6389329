#!/bin/bash
# Outputs of every testbench run against an earlier release
#
# Run as: tests/ports/run.sh [COMMIT]
# PORTS_DESIGN_RTL names another RTL folder for the design side, such as an
# older release's copy, and PORTS_BENCH the folder whose tb/ and tests/cases/
# both sides run, such as that copy, whose testbench is its release's own.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
release=${1:-3c81358}
build=$root/build/compare_ports
probe=$root/tests/ports/ogp_port_probe.sv
bench=${PORTS_BENCH:-$root}
if [ ! -f "$bench/tb/ogp_tb.sv" ] || [ ! -d "$bench/tests/cases" ]; then
    echo "compare_ports: FAIL, no tb/ogp_tb.sv or tests/cases/ in $bench"
    exit 1
fi

# Copy the bench beside the release's RTL
rm -rf "$build"
mkdir -p "$build/release" "$build/traces/design" "$build/traces/release"
design_tree=$root
if ! git -C "$root" archive "$release" rtl | tar -x -C "$build/release"; then
    echo "compare_ports: FAIL, cannot take rtl/ from $release"
    exit 1
fi
cp -r "$root/design.json" "$bench/tb" "$root/tools" "$build/release"
mkdir -p "$build/release/tests"
cp -r "$bench/tests/cases" "$build/release/tests"

# Copy the bench beside another design RTL where one is named
if [ -n "${PORTS_DESIGN_RTL:-}" ]; then
    if [ ! -f "$PORTS_DESIGN_RTL/ogp.v" ]; then
        echo "compare_ports: FAIL, no ogp.v in $PORTS_DESIGN_RTL"
        exit 1
    fi
    design_tree=$build/design
    mkdir -p "$design_tree/tests"
    cp -r "$PORTS_DESIGN_RTL" "$design_tree/rtl"
    cp -r "$root/design.json" "$bench/tb" "$root/tools" "$design_tree"
    cp -r "$bench/tests/cases" "$design_tree/tests"
    echo "compare_ports: design side from $PORTS_DESIGN_RTL"
fi

# List the runs of design.json
runs=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$root/design.json")
if [ -z "$runs" ]; then
    echo "compare_ports: FAIL, no runs in design.json"
    exit 1
fi

# Trace each run on both, then compare
failed=0
for run in $runs; do
    name=${run#+test=}
    for side in design release; do
        tree=$design_tree
        [ $side = release ] && tree=$build/release
        if ! bash "$tree/tools/probe_bench.sh" "$probe" ogp_port_probe "$build/traces/$side/$name" "$run" \
                +port_trace="$build/traces/$side/$name.trace" > "$build/traces/$side/$name.out" 2>&1; then
            echo "compare_ports: $name FAIL on the $side, log in $build/traces/$side/$name.out"
            failed=$((failed + 1))
            continue 2
        fi
    done
    edges=$(grep -c "^c " "$build/traces/design/$name.trace")
    if [ "$edges" -eq 0 ]; then
        echo "compare_ports: $name FAIL, no clk edge traced"
        failed=$((failed + 1))
    elif cmp -s "$build/traces/design/$name.trace" "$build/traces/release/$name.trace"; then
        echo "compare_ports: $name same at all $edges clk edges"
    else
        first=$(diff "$build/traces/design/$name.trace" "$build/traces/release/$name.trace" | grep -m 1 "^[<>]")
        echo "compare_ports: $name FAIL, first difference: $first"
        failed=$((failed + 1))
    fi
done

if [ $failed -ne 0 ]; then
    echo "compare_ports: FAIL, $failed runs differ from $release or did not run"
    exit 1
fi
echo "compare_ports: PASS, every output at every edge equals $release"
