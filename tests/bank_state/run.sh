#!/bin/bash
# Bank set state copies on every testbench run
#
# Run as: tests/bank_state/run.sh [RTL_FOLDER [RUN...]]
set -u

check=bank_state
source "$(dirname "$0")/../probe_runs.sh" "$@"

# Report a run's counts
report_pass() {
    echo "bank_state: $1 PASS, $(grep -m 1 '^bank_state_probe: [0-9]' "$2" | sed 's/^bank_state_probe: //')"
}

# Probe each run
probe_runs "bank_state_probe: "

# Show the probe failing on bad copies of the RTL
bad_run=${BANK_STATE_BAD_RUN:-+test=empty}
bad_failed=0
bad_copy() {
    local label=$1 file=$2 expression=$3
    local tree=$build/bad_$label
    edit_copy "$label" "$file" sed -i "$expression" || { bad_failed=$((bad_failed + 1)); return; }
    echo "bank_state: probing bad copy $label on $bad_run"
    probe_bench "$tree" "$tree/run" "$bad_run" > "$tree/run.out" 2>&1
    if grep -q "bank_state_probe: ERROR" "$tree/run/"*.log; then
        echo "bank_state: bad copy $label fails as expected, $(grep -h -m 1 'bank_state_probe: ERROR' "$tree/run/"*.log | sed 's/.*bank_state_probe: ERROR //')"
    else
        echo "bank_state: bad copy $label FAIL, the probe found no mismatch, log in $tree/run.out"
        bad_failed=$((bad_failed + 1))
    fi
}

# Decode the present state, so that every copy lags one edge
bad_copy late ogp_tile_ctrl.v 's/= state_next == \(ACTIVE\|BUILDING\|CLEARING\);/= state == \1;/'

# Cross the two sets in the active copies
bad_copy crossed ogp_bank.v 's/active <= set_active_next;/active <= {set_active_next[0], set_active_next[1]};/'

echo "bank_state: $(( ${#runs[@]} - failed )) of ${#runs[@]} runs passed, $bad_failed of 2 bad copies not caught"
[ $failed -eq 0 ] && [ $bad_failed -eq 0 ]
