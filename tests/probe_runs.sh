# Probe check steps

# Find the RTL, the build folder and the probe of the check
# The calling script sets check to its folder under tests/, and can set
# added_runs to runs that follow those of design.json.
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-$root/rtl}
shift $(( $# > 0 ? 1 : 0 ))
build_variable=${check^^}_BUILD
build=${!build_variable:-$root/build/$check}
probe_top=ogp_${check}_probe
probe=$root/tests/$check/$probe_top.sv

if [ ! -f "$rtl/ogp.v" ]; then
    echo "$check: FAIL, no RTL in $rtl"
    exit 1
fi
rtl=$(cd "$rtl" && pwd)
rm -rf "$build"
mkdir -p "$build"

# Take the runs of design.json unless named
if [ $# -gt 0 ]; then
    runs=("$@")
else
    mapfile -t runs < <(python3 -c 'import json, sys; [print(run) for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' "$root/design.json")
    runs+=("${added_runs[@]}")
fi
if [ ${#runs[@]} -eq 0 ]; then
    echo "$check: FAIL, no runs listed"
    exit 1
fi

# Name a run and its log as the probe script does
run_name() {
    echo "$1" | sed 's/^+//; s/ +/,/g'
}

log_name() {
    local name
    name=$(run_name "$1")
    echo "${name//[^A-Za-z0-9_=,.-]/_}"
}

# Copy a project tree around an RTL folder, because the probe script reads
# the RTL that design.json names beside it
make_tree() {
    local tree=$1
    mkdir -p "$tree/tests"
    cp -r "$rtl" "$tree/rtl"
    cp -r "$root/tb" "$root/tools" "$root/design.json" "$tree"
    cp -r "$root/tests/cases" "$tree/tests"
}

# Run the testbench with the probe in a tree
probe_bench() {
    local tree=$1 out=$2
    shift 2
    bash "$tree/tools/probe_bench.sh" "$probe" "$probe_top" "$out" "$@"
}

# Tell whether the testbench passed
bench_passed() {
    grep -q "^BENCH PASS" "$1" && ! grep -q "BENCH FAIL" "$1"
}

# Report a failed run with the first lines of its errors
report_failure() {
    local label=$1 out=$2 log=$3 error_lines=$4
    echo "$check: $label FAIL, log in $out"
    grep -m 1 "probe_bench: FAIL" "$out"
    grep -m 3 "$error_lines" "$log"
}

# Probe each run, counting the failed ones
# The calling script defines report_pass, which prints a run's pass line
# from its log and returns nonzero where the log lacks the counts it needs.
probe_runs() {
    local error_lines=$1
    local run name file out
    make_tree "$build/design"
    failed=0
    for run in "${runs[@]}"; do
        name=$(run_name "$run")
        file=$(log_name "$run")
        out=$build/$file.out
        echo "$check: probing $name"
        if ! probe_bench "$build/design" "$build/runs" "$run" > "$out" 2>&1 || ! report_pass "$name" "$build/runs/$file.log"; then
            report_failure "$name" "$out" "$build/runs/$file.log" "$error_lines"
            failed=$((failed + 1))
        fi
    done
}

# Make a bad copy of the RTL by editing one file with a command
# A copy that the edit leaves the same is reported and refused.
edit_copy() {
    local label=$1 file=$2
    shift 2
    local tree=$build/bad_$label
    make_tree "$tree"
    "$@" "$tree/rtl/$file"
    if cmp -s "$rtl/$file" "$tree/rtl/$file"; then
        echo "$check: bad copy $label FAIL, the edit of $file changed nothing"
        return 1
    fi
}
