#!/bin/bash
# Bank set state copies on every testbench run
#
# Run as: tests/bank_state/run.sh [RTL_FOLDER [RUN...]]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-$root/rtl}
shift $(( $# > 0 ? 1 : 0 ))
build=${BANK_STATE_BUILD:-$root/build/bank_state}
probe=$root/tests/bank_state/ogp_bank_state_probe.sv
bad_run=${BANK_STATE_BAD_RUN:-+test=empty}

if [ ! -f "$rtl/ogp.v" ]; then
    echo "bank_state: FAIL, no RTL in $rtl"
    exit 1
fi
rtl=$(cd "$rtl" && pwd)
rm -rf "$build"
mkdir -p "$build"

# Take the runs of design.json unless named
if [ $# -gt 0 ]; then
    runs=("$@")
else
    mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$root/design.json")
fi
if [ ${#runs[@]} -eq 0 ]; then
    echo "bank_state: FAIL, no runs listed"
    exit 1
fi

# Copy a project tree around an RTL folder, because the probe script reads
# the RTL that design.json names beside it
make_tree() {
    local tree=$1
    mkdir -p "$tree/tests"
    cp -r "$rtl" "$tree/rtl"
    cp -r "$root/tb" "$root/tools" "$root/design.json" "$tree"
    cp -r "$root/tests/cases" "$tree/tests"
}

# Probe each run
make_tree "$build/design"
failed=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    file=${name//[^A-Za-z0-9_=,.-]/_}
    out=$build/$file.out
    echo "bank_state: probing $name"
    # shellcheck disable=SC2086
    if bash "$build/design/tools/probe_bench.sh" "$probe" ogp_bank_state_probe "$build/runs" $run > "$out" 2>&1; then
        echo "bank_state: $name PASS, $(grep -m 1 '^bank_state_probe: [0-9]' "$build/runs/$file.log" | sed 's/^bank_state_probe: //')"
    else
        echo "bank_state: $name FAIL, log in $out"
        grep -m 1 "probe_bench: FAIL" "$out"
        grep -m 3 "bank_state_probe: " "$build/runs/$file.log"
        failed=$((failed + 1))
    fi
done

# Show the probe failing on bad copies of the RTL
bad_failed=0
bad_copy() {
    local label=$1 file=$2 expression=$3
    local tree=$build/bad_$label
    make_tree "$tree"
    sed -i "$expression" "$tree/rtl/$file"
    if cmp -s "$rtl/$file" "$tree/rtl/$file"; then
        echo "bank_state: bad copy $label FAIL, the edit of $file changed nothing"
        bad_failed=$((bad_failed + 1))
        return
    fi
    echo "bank_state: probing bad copy $label on $bad_run"
    # shellcheck disable=SC2086
    bash "$tree/tools/probe_bench.sh" "$probe" ogp_bank_state_probe "$tree/run" $bad_run > "$tree/run.out" 2>&1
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
