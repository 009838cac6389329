#!/bin/bash
# Tile-first flags through the point buffer
#
# Run as: tests/point_first/run.sh [RTL_FOLDER [RUN...]]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-$root/rtl}
shift $(( $# > 0 ? 1 : 0 ))
build=${POINT_FIRST_BUILD:-$root/build/point_first}
probe=$root/tests/point_first/ogp_point_first_probe.sv

if [ ! -f "$rtl/ogp.v" ]; then
    echo "point_first: FAIL, no RTL in $rtl"
    exit 1
fi
rtl=$(cd "$rtl" && pwd)
rm -rf "$build"
mkdir -p "$build"

# Take the runs of design.json unless named, and add the core reset run with
# the point source offering a beat at every edge with rst_n low
if [ $# -gt 0 ]; then
    runs=("$@")
else
    mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$root/design.json")
    runs+=("+test=core_reset +offer_in_reset")
fi
if [ ${#runs[@]} -eq 0 ]; then
    echo "point_first: FAIL, no runs listed"
    exit 1
fi

# The directed case stalls the take for two edges behind a tile's last beat
# that waits alone in the input register with pt_ready high. These runs are
# the ones where that happens. The points run is left out because its
# crowded tile is already at 3.000 cycles a point with the stall.
case_runs=("+test=stalls" "+test=empty" "+test=directed")
stall="+point_first_stall=2"

echo "point_first: checks that every point taken carries the first flag that the stream gives it (first after a core reset or after a beat with pt_data[55] set),"
echo "point_first: and that every staging word carries its beat's flags and starts a tile exactly after a word with its last flag set"

# Copy a project tree around an RTL folder, because the probe script reads
# the RTL that design.json names beside it
make_tree() {
    local tree=$1
    mkdir -p "$tree/tests"
    cp -r "$rtl" "$tree/rtl"
    cp -r "$root/tb" "$root/tools" "$root/design.json" "$tree"
    cp -r "$root/tests/cases" "$tree/tests"
}

# Name a run's log as the probe script does
log_name() {
    local name
    name=$(echo "$1" | sed 's/^+//; s/ +/,/g')
    echo "${name//[^A-Za-z0-9_=,.-]/_}"
}

# Print a log's two count lines without the probe's prefix
counts() {
    grep -E '^point_first_probe: [0-9]' "$1" | sed 's/^point_first_probe: /point_first:   /'
}

# Probe each run
make_tree "$build/design"
failed=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    file=$(log_name "$run")
    echo "point_first: probing $name"
    if bash "$build/design/tools/probe_bench.sh" "$probe" ogp_point_first_probe "$build/runs" "$run" > "$build/$file.out" 2>&1; then
        echo "point_first: $name PASS"
        counts "$build/runs/$file.log"
    else
        echo "point_first: $name FAIL, log in $build/$file.out"
        grep -m 1 "probe_bench: FAIL" "$build/$file.out"
        grep -m 3 "point_first_probe: ERROR" "$build/runs/$file.log"
        failed=$((failed + 1))
    fi
done

# Run the directed case
case_failed=0
for run in "${case_runs[@]}"; do
    file=$(log_name "$run $stall")
    echo "point_first: directed case last on $run $stall"
    if bash "$build/design/tools/probe_bench.sh" "$probe" ogp_point_first_probe "$build/cases" "$run $stall" > "$build/case_$file.out" 2>&1; then
        echo "point_first: case last on $run PASS, $(grep -m 1 '^point_first_probe: case last stalled' "$build/cases/$file.log" | sed 's/^point_first_probe: case last //')"
        counts "$build/cases/$file.log"
    else
        echo "point_first: case last on $run FAIL, log in $build/case_$file.out"
        grep -m 1 "probe_bench: FAIL" "$build/case_$file.out"
        grep -m 3 "point_first_probe: ERROR" "$build/cases/$file.log"
        case_failed=$((case_failed + 1))
    fi
done

# Show that the case fails when the beat leaves the buffer at the edge after
# it moved in, which is what every locked run does
unreached=$build/unreached
unreached_failed=0
echo "point_first: directed case last with a stall of one edge, which must fail for want of a held beat"
bash "$build/design/tools/probe_bench.sh" "$probe" ogp_point_first_probe "$unreached" "${case_runs[0]} +point_first_stall=1" \
    > "$unreached.out" 2>&1
if grep -q "point_first_probe: ERROR case last held no beat" "$unreached/"*.log; then
    echo "point_first: case last with a stall of one edge fails as expected"
    counts "$unreached/"*.log
else
    echo "point_first: case last with a stall of one edge FAIL, the probe did not report the missing beat, log in $unreached.out"
    unreached_failed=1
fi

# Show the case failing on bad copies of the RTL. Each copy is also run on
# every run without the stall, where the target only reports what fails.
bad_failed=0
bad_copy() {
    local label=$1
    shift
    local tree=$build/bad_$label
    make_tree "$tree"
    "$@" "$tree/rtl/ogp_mc.v"
    if cmp -s "$rtl/ogp_mc.v" "$tree/rtl/ogp_mc.v"; then
        echo "point_first: bad copy $label FAIL, the edit of ogp_mc.v changed nothing"
        bad_failed=$((bad_failed + 1))
        return
    fi
    echo "point_first: bad copy $label, $(diff "$rtl/ogp_mc.v" "$tree/rtl/ogp_mc.v" | grep -c '^[<>]') lines of ogp_mc.v changed"

    # Report the probe and the testbench on every run
    local probe_runs=() bench_runs=() run name file log
    for run in "${runs[@]}"; do
        name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
        file=$(log_name "$run")
        log=$tree/runs/$file.log
        bash "$tree/tools/probe_bench.sh" "$probe" ogp_point_first_probe "$tree/runs" "$run" > "$tree/$file.out" 2>&1
        grep -q "point_first_probe: ERROR first" "$log" && probe_runs+=("$name")
        grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log" || bench_runs+=("$name")
    done
    echo "point_first: bad copy $label on ${#runs[@]} runs, first flag check fails ${#probe_runs[@]}${probe_runs[*]:+ (${probe_runs[*]})}," \
        "testbench fails ${#bench_runs[@]}${bench_runs[*]:+ (${bench_runs[*]})}"

    # Require the directed case to find a wrong first flag on each of its runs
    local bench
    for run in "${case_runs[@]}"; do
        file=$(log_name "$run $stall")
        log=$tree/cases/$file.log
        echo "point_first: probing bad copy $label on directed case last, $run $stall"
        bash "$tree/tools/probe_bench.sh" "$probe" ogp_point_first_probe "$tree/cases" "$run $stall" > "$tree/case_$file.out" 2>&1
        bench=fails
        grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log" && bench=passes
        if grep -q "point_first_probe: ERROR first" "$log"; then
            echo "point_first: bad copy $label, case last on $run fails as expected, and the testbench $bench"
            grep -m 2 "point_first_probe: ERROR first" "$log" | sed 's/.*point_first_probe: ERROR first /point_first:   /'
            counts "$log"
        else
            echo "point_first: bad copy $label FAIL, case last on $run found no wrong first flag, log in $log"
            bad_failed=$((bad_failed + 1))
        fi
    done
}

# Load the buffer's first flag at every edge, as mutant 100 of the control
# draw does, with the buffer's data still loaded only when a beat moves in
bad_copy first perl -0pi -e 's/(buffer_data <= input_data;\n)\s*buffer_first <= input_first;\n(\s*end\n)/$1$2        buffer_first <= input_first;\n/'

# Load the buffer's data and first flag at every edge
bad_copy moves sed -i "s/if (input_moves) begin/if (1'b1) begin/"

echo "point_first: $(( ${#runs[@]} - failed )) of ${#runs[@]} runs and $(( ${#case_runs[@]} - case_failed )) of ${#case_runs[@]} directed case runs passed," \
    "the short stall $( [ $unreached_failed -eq 0 ] && echo failed as expected || echo did not fail), $bad_failed case runs on the 2 bad copies found no wrong first flag"
[ $failed -eq 0 ] && [ $case_failed -eq 0 ] && [ $unreached_failed -eq 0 ] && [ $bad_failed -eq 0 ]
