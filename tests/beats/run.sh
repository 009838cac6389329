#!/bin/bash
# Stream beats of every testbench run against an earlier release
#
# Run as: tests/beats/run.sh [COMMIT [RTL_FOLDER]]
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
release=${1:-e925495}
rtl=${2:-$root/rtl}
build=${BEATS_BUILD:-$root/build/compare_beats}
probe=$root/tests/beats/ogp_beat_probe.sv

if [ ! -d "$rtl" ]; then
    echo "compare_beats: FAIL, no RTL folder $rtl"
    exit 1
fi
rtl=$(cd "$rtl" && pwd)

# Take the release's RTL and its file list
rm -rf "$build"
mkdir -p "$build/design" "$build/release" "$build/traces/design" "$build/traces/release"
if ! git -C "$root" archive "$release" rtl design.json | tar -x -C "$build/release"; then
    echo "compare_beats: FAIL, cannot take rtl/ and design.json from $release"
    exit 1
fi
cp -r "$rtl" "$build/design/rtl"

# Give both sides this checkout's bench, cases, tools and clocks
for side in design release; do
    from=$root/design.json
    [ $side = release ] && from=$build/release/design.json
    if ! python3 - "$root/design.json" "$from" "$build/$side/design.json.new" <<'EOF'; then
import json, sys
design = json.load(open(sys.argv[1]))
design["files"] = json.load(open(sys.argv[2]))["files"]
json.dump(design, open(sys.argv[3], "w"), indent=2)
EOF
        echo "compare_beats: FAIL, cannot read the design files of the $side"
        exit 1
    fi
    mv "$build/$side/design.json.new" "$build/$side/design.json"
    cp -r "$root/tb" "$root/tools" "$build/$side"
    mkdir -p "$build/$side/tests"
    cp -r "$root/tests/cases" "$build/$side/tests"
done

# List the runs of design.json
runs=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$root/design.json")
if [ -z "$runs" ]; then
    echo "compare_beats: FAIL, no runs in design.json"
    exit 1
fi

# Trace each run on both sides
# A run whose bench fails is still compared when its trace is whole, so that the first
# differing beat is shown beside the bench's verdict.
names=""
bench_failed=0
traced=0
for run in $runs; do
    name=${run#+test=}
    names="$names $name"
    for side in design release; do
        echo "compare_beats: tracing $name on the $side"
        traced=$((traced + 1))
        if ! bash "$build/$side/tools/probe_bench.sh" "$probe" ogp_beat_probe "$build/traces/$side/$name" "$run" \
                +beat_trace="$build/traces/$side/$name.beats" > "$build/traces/$side/$name.out" 2>&1; then
            echo "compare_beats: $name FAIL, the bench did not pass on the $side, log in $build/traces/$side/$name.out"
            bench_failed=$((bench_failed + 1))
        fi
    done
done

# Compare by reset segment
echo "compare_beats: comparing$names"
# shellcheck disable=SC2086
python3 "$root/tests/beats/compare_beats.py" "$build/traces/design" "$build/traces/release" $names \
    --labels design "$release"
status=$?

if [ $bench_failed -ne 0 ]; then
    echo "compare_beats: FAIL, the bench did not pass in $bench_failed of $traced traced runs"
fi
if [ $status -ne 0 ]; then
    echo "compare_beats: FAIL, the beats differ from $release's or a trace cannot be read"
fi
if [ $status -ne 0 ] || [ $bench_failed -ne 0 ]; then
    exit 1
fi
echo "compare_beats: PASS, every stream beat of every run equals $release's by reset segment"
