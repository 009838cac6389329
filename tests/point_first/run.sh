#!/bin/bash
# Tile-first flags through the point buffer
#
# Run as: tests/point_first/run.sh [RTL_FOLDER [RUN...]]
set -u

check=point_first

# Take the runs of design.json unless named, and add the core reset run with
# the point source offering a beat at every edge with rst_n low
added_runs=("+test=core_reset +offer_in_reset")
source "$(dirname "$0")/../probe_runs.sh" "$@"

# The directed case stalls the take for two edges behind a tile's last beat
# that waits alone in the input register with pt_ready high. These runs are
# the ones where that happens. The points run is left out because its
# crowded tile is already at 3.000 cycles a point with the stall.
case_runs=("+test=stalls" "+test=empty" "+test=directed")
stall="+point_first_stall=2"

echo "point_first: checks that every point taken carries the first flag that the stream gives it (first after a core reset or after a beat with pt_data[55] set),"
echo "point_first: and that every staging word carries its beat's flags and starts a tile exactly after a word with its last flag set"

# Print a log's two count lines without the probe's prefix
counts() {
    grep -E '^point_first_probe: [0-9]' "$1" | sed 's/^point_first_probe: /point_first:   /'
}

# Report a run and its counts
report_pass() {
    echo "point_first: $1 PASS"
    counts "$2"
}

# Probe each run
probe_runs "point_first_probe: ERROR"

# Run the directed case
case_failed=0
for run in "${case_runs[@]}"; do
    file=$(log_name "$run $stall")
    echo "point_first: directed case last on $run $stall"
    if probe_bench "$build/design" "$build/cases" "$run $stall" > "$build/case_$file.out" 2>&1; then
        echo "point_first: case last on $run PASS, $(grep -m 1 '^point_first_probe: case last stalled' "$build/cases/$file.log" | sed 's/^point_first_probe: case last //')"
        counts "$build/cases/$file.log"
    else
        report_failure "case last on $run" "$build/case_$file.out" "$build/cases/$file.log" "point_first_probe: ERROR"
        case_failed=$((case_failed + 1))
    fi
done

# Show that the case fails when the beat leaves the buffer at the edge after
# it moved in, which is what every locked run does
unreached=$build/unreached
unreached_failed=0
echo "point_first: directed case last with a stall of one edge, which must fail for want of a held beat"
probe_bench "$build/design" "$unreached" "${case_runs[0]} +point_first_stall=1" > "$unreached.out" 2>&1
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
    edit_copy "$label" ogp_mc.v "$@" || { bad_failed=$((bad_failed + 1)); return; }
    echo "point_first: bad copy $label, $(diff "$rtl/ogp_mc.v" "$tree/rtl/ogp_mc.v" | grep -c '^[<>]') lines of ogp_mc.v changed"

    # Report the probe and the testbench on every run
    local flag_runs=() bench_runs=() run name file log
    for run in "${runs[@]}"; do
        name=$(run_name "$run")
        file=$(log_name "$run")
        log=$tree/runs/$file.log
        probe_bench "$tree" "$tree/runs" "$run" > "$tree/$file.out" 2>&1
        grep -q "point_first_probe: ERROR first" "$log" && flag_runs+=("$name")
        bench_passed "$log" || bench_runs+=("$name")
    done
    echo "point_first: bad copy $label on ${#runs[@]} runs, first flag check fails ${#flag_runs[@]}${flag_runs[*]:+ (${flag_runs[*]})}," \
        "testbench fails ${#bench_runs[@]}${bench_runs[*]:+ (${bench_runs[*]})}"

    # Require the directed case to find a wrong first flag on each of its runs
    local bench
    for run in "${case_runs[@]}"; do
        file=$(log_name "$run $stall")
        log=$tree/cases/$file.log
        echo "point_first: probing bad copy $label on directed case last, $run $stall"
        probe_bench "$tree" "$tree/cases" "$run $stall" > "$tree/case_$file.out" 2>&1
        bench=fails
        bench_passed "$log" && bench=passes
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
