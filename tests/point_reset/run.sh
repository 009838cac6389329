#!/bin/bash
# Point slots through core reset on every testbench run
#
# Run as: tests/point_reset/run.sh [RTL_FOLDER [RUN...]]
set -u

check=point_reset

# Take the runs of design.json unless named, and add the core reset run with
# the point source offering a beat at every edge with rst_n low
added_runs=("+test=core_reset +offer_in_reset")
source "$(dirname "$0")/../probe_runs.sh" "$@"

# Directed cases stall the take from each fall of rst_n until core_reset
# takes effect, so that a beat is held in the buffer, or in the input
# register behind it, at a reset in mid-traffic
cases=(buffer register)
declare -A case_runs=(
    [buffer]="+test=core_reset +point_stall=buffer"
    [register]="+test=core_reset +offer_in_reset +point_stall=register"
)

echo "point_reset: checks that the point input register and buffer are empty at the first clk edge after each core reset takes effect and after it ends (slots),"
echo "point_reset: and that every point taken and every staging word leaving motion compensation after a core reset comes from a beat accepted since it, in order (stream)"

# Report a run's counts, which it must print
report_pass() {
    local counts
    counts=$(grep -m 1 '^point_reset_probe: [0-9]' "$2") || return 1
    echo "point_reset: $1 PASS, ${counts#point_reset_probe: }"
}

# Probe each run
probe_runs "point_reset_probe: "

# Run each directed case
case_failed=0
for kind in "${cases[@]}"; do
    run=${case_runs[$kind]}
    file=$(log_name "$run")
    out=$build/$file.out
    echo "point_reset: directed case $kind, $run"
    if probe_bench "$build/design" "$build/runs" "$run" > "$out" 2>&1 \
            && held=$(grep -m 1 "^point_reset_probe: case $kind stalled" "$build/runs/$file.log"); then
        grep "^point_reset_probe: core reset" "$build/runs/$file.log" | sed 's/^point_reset_probe: /point_reset:   /'
        echo "point_reset: case $kind PASS, ${held#point_reset_probe: case $kind }"
        echo "point_reset: case $kind, $(grep -m 1 '^point_reset_probe: [0-9]' "$build/runs/$file.log" | sed 's/^point_reset_probe: //')"
    else
        report_failure "case $kind" "$out" "$build/runs/$file.log" "point_reset_probe: ERROR"
        case_failed=$((case_failed + 1))
    fi
done

# Show that a case fails when it leaves no beat in its slot. Without
# +offer_in_reset no second beat arrives for the input register.
echo "point_reset: directed case register without +offer_in_reset, which must fail for want of a held beat"
unreached=$build/unreached
probe_bench "$build/design" "$unreached" "+test=core_reset +point_stall=register" > "$unreached.out" 2>&1
if grep -q "point_reset_probe: ERROR case register held no beat" "$unreached/"*.log; then
    echo "point_reset: case register without +offer_in_reset fails as expected, $(grep -h -m 1 '^point_reset_probe: case register stalled' "$unreached/"*.log | sed 's/^point_reset_probe: case register //')"
else
    echo "point_reset: case register without +offer_in_reset FAIL, the probe did not report the missing beat, log in $unreached.out"
    case_failed=$((case_failed + 1))
fi

# Show the probe failing on bad copies of the RTL. From unknown registers the
# slot check must fail at the power-up reset. From zero the copies are run
# on every run again, to see whether a reset in the runs leaves a beat behind.
bad_run=${POINT_RESET_BAD_RUN:-+test=core_reset}
bad_failed=0
bad_copy() {
    local label=$1 expression=$2
    local tree=$build/bad_$label
    edit_copy "$label" ogp_mc.v sed -i "$expression" || { bad_failed=$((bad_failed + 1)); return; }

    # Require the slot check to fail from unknown registers
    echo "point_reset: probing bad copy $label on $bad_run from unknown registers"
    probe_bench "$tree" "$tree/unknown" "$bad_run" > "$tree/unknown.out" 2>&1
    if grep -q "point_reset_probe: ERROR slots" "$tree/unknown/"*.log; then
        echo "point_reset: bad copy $label fails as expected, $(grep -h -m 1 'point_reset_probe: ERROR slots' "$tree/unknown/"*.log | sed 's/.*point_reset_probe: ERROR //')"
    else
        echo "point_reset: bad copy $label FAIL, the slot check found no miss, log in $tree/unknown.out"
        bad_failed=$((bad_failed + 1))
    fi

    # Report both checks on every run from zero
    local slot_runs=() stream_runs=() bench_runs=()
    for run in "${runs[@]}"; do
        local name file log
        name=$(run_name "$run")
        file=$(log_name "$run")
        log=$tree/zero/$file.log
        PROBE_BENCH_START=zero probe_bench "$tree" "$tree/zero" "$run" \
            > "$tree/zero_$file.out" 2>&1
        grep -q "point_reset_probe: ERROR slots" "$log" && slot_runs+=("$name")
        grep -q "point_reset_probe: ERROR stream" "$log" && stream_runs+=("$name")
        bench_passed "$log" || bench_runs+=("$name")
    done
    echo "point_reset: bad copy $label from zero, slot check fails ${#slot_runs[@]} of ${#runs[@]} runs${slot_runs[*]:+ (${slot_runs[*]})}," \
        "stream check fails ${#stream_runs[@]}${stream_runs[*]:+ (${stream_runs[*]})}, testbench fails ${#bench_runs[@]}${bench_runs[*]:+ (${bench_runs[*]})}"
    if [ ${#stream_runs[@]} -gt 0 ]; then
        echo "point_reset: bad copy $label, $(grep -h -m 1 'point_reset_probe: ERROR stream' "$tree/zero/"*.log | head -1 | sed 's/.*point_reset_probe: ERROR //')"
    else
        echo "point_reset: bad copy $label from zero is not caught by the stream check on any run"
    fi

    # Require the copy's own directed case to fail from zero at a reset
    # after power-up, and report the other case
    local kind
    for kind in "${cases[@]}"; do
        local run=${case_runs[$kind]}
        local file log misses bench
        file=$(log_name "$run")
        log=$tree/cases/$file.log
        echo "point_reset: probing bad copy $label on directed case $kind from zero registers"
        PROBE_BENCH_START=zero probe_bench "$tree" "$tree/cases" "$run" \
            > "$tree/case_$kind.out" 2>&1
        grep "^point_reset_probe: core reset" "$log" | sed 's/^point_reset_probe: /point_reset:   /'
        bench=fails
        bench_passed "$log" && bench=passes
        misses=$(grep -E "point_reset_probe: ERROR (slots|stream) .*core reset ([2-9]|[1-9][0-9])" "$log" | sed 's/.*point_reset_probe: ERROR //')
        if [ -n "$misses" ]; then
            echo "point_reset: bad copy $label, case $kind fails after a reset in mid-traffic with $(echo "$misses" | grep -c '^slots') slot" \
                "and $(echo "$misses" | grep -c '^stream') stream misses, and the testbench $bench"
            echo "$misses" | grep -m 1 '^slots' | sed 's/^/point_reset:   /'
            echo "$misses" | grep -m 2 '^stream' | sed 's/^/point_reset:   /'
        elif [ "$kind" = "$label" ]; then
            echo "point_reset: bad copy $label FAIL, its directed case found no miss after power-up, log in $log"
            bad_failed=$((bad_failed + 1))
        else
            echo "point_reset: bad copy $label, case $kind finds no miss after power-up (the testbench $bench), as expected when no beat waits in that slot"
        fi
    done
}

# Keep the input register's valid bit through a core reset
bad_copy register "/ input_valid <= 1'b0;/d"

# Keep the buffer's valid bit through a core reset
bad_copy buffer "/ buffer_valid <= 1'b0;/d"

echo "point_reset: $(( ${#runs[@]} - failed )) of ${#runs[@]} runs and $(( ${#cases[@]} - case_failed )) of ${#cases[@]} directed cases passed, $bad_failed of 2 bad copies not caught"
[ $failed -eq 0 ] && [ $case_failed -eq 0 ] && [ $bad_failed -eq 0 ]
