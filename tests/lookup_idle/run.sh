#!/bin/bash
# Lookup clock gate closing on every testbench run
#
# Run as: tests/lookup_idle/run.sh [RTL_FOLDER [RUN...]]
set -u

check=lookup_idle
source "$(dirname "$0")/../probe_runs.sh" "$@"

echo "lookup_idle: checks that the lookup side's clock gate closes within 64 clk edges once every accepted node beat has left as a context beat and no node beat is offered"

# Report a run's counts, and count its quiet stretches
total_stretches=0
report_pass() {
    local line stretches
    ! grep -q 'lookup_idle_probe: ERROR' "$2" || return 1
    line=$(grep -m 1 '^lookup_idle_probe: [0-9]' "$2") || return 1
    stretches=$(echo "$line" | sed -n 's/.* clk edges, \([0-9]*\) quiet stretches.*/\1/p')
    [ -n "$stretches" ] || return 1
    total_stretches=$((total_stretches + stretches))
    echo "lookup_idle: $1 PASS, ${line#lookup_idle_probe: }"
}

# Probe each run
probe_runs "lookup_idle_probe: ERROR"
if [ $total_stretches -eq 0 ]; then
    echo "lookup_idle: FAIL, no run had a quiet stretch, so the check judged nothing"
    failed=$((failed + 1))
fi

# Show the probe failing on a bad copy whose idle term can never hold, as the
# arbiter's '~(|eligible)' inverted does, so that the lookup clock never stops
bad_run=${LOOKUP_IDLE_BAD_RUN:-+test=latency}
bad_failed=0
label=eligible
tree=$build/bad_$label
if edit_copy "$label" ogp_arbiter.v sed -i 's/~(|requesting) & ~(|eligible) &/~(|requesting) \& (|eligible) \&/'; then
    echo "lookup_idle: probing bad copy $label on $bad_run"
    probe_bench "$tree" "$tree/run" "$bad_run" > "$tree/run.out" 2>&1
    if grep -q "lookup_idle_probe: ERROR" "$tree/run/"*.log; then
        echo "lookup_idle: bad copy $label fails as expected, $(grep -h -m 1 'lookup_idle_probe: ERROR' "$tree/run/"*.log | sed 's/.*lookup_idle_probe: ERROR //')"
        if bench_passed "$tree/run/"*.log; then
            echo "lookup_idle: the testbench itself passes on the bad copy"
        fi
    else
        echo "lookup_idle: bad copy $label FAIL, the probe found no open gate, log in $tree/run.out"
        bad_failed=1
    fi
else
    bad_failed=1
fi

echo "lookup_idle: $(( ${#runs[@]} - failed )) of ${#runs[@]} runs passed with $total_stretches quiet stretches, $bad_failed of 1 bad copy not caught"
[ $failed -eq 0 ] && [ $bad_failed -eq 0 ]
