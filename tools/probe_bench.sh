#!/bin/bash
# Testbench run with a probe module, in Poppy
#
# Run as: tools/probe_bench.sh PROBE_FILE PROBE_TOP OUT_DIR RUN [PLUSARG...]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -lt 4 ]; then
    echo "probe_bench: usage: $0 PROBE_FILE PROBE_TOP OUT_DIR RUN [PLUSARG...]"
    exit 2
fi
probe=$1
probe_top=$2
out=$3
run=$4
shift 4
seconds=${PROBE_BENCH_SECONDS:-900}
start=${PROBE_BENCH_START:-unknown}
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Check the tools and files
for tool in poppy python3; do
    if ! command -v $tool > /dev/null; then
        echo "probe_bench: $tool is not on PATH"
        exit 2
    fi
done
cell_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
for file in "$probe" "$cell_model" "$root/design.json" "$root/tb/ogp_tb.sv"; do
    if [ ! -f "$file" ]; then
        echo "probe_bench: missing $file"
        exit 2
    fi
done

# List the design and bench sources of design.json, then the probe
python3 - "$root/design.json" "$root" > "$out/files.f" <<'EOF' || { echo "probe_bench: cannot read design.json"; exit 2; }
import json, os, sys
design = json.load(open(sys.argv[1]))
for name in design["files"] + design["bench"]["files"]:
    print(os.path.join(sys.argv[2], name))
EOF
ls "$root"/tb/macros/*.v >> "$out/files.f"
echo "-v $cell_model" >> "$out/files.f"
realpath "$probe" >> "$out/files.f"
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$root/design.json")

# Start the registers unknown, or at zero as a two-state simulator would
case $start in
    unknown) start_options=() ;;
    zero) start_options=(--x-initial 0) ;;
    *)
        echo "probe_bench: PROBE_BENCH_START is $start, not unknown or zero"
        exit 2
        ;;
esac

# Simulate from the project root, as the sign-off bench does
name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
log=$out/${name//[^A-Za-z0-9_=,.-]/_}.log
echo "probe_bench: $name with $probe_top from $start registers, log in $log"
cd "$root"
# shellcheck disable=SC2086
timeout "$seconds" poppy sim -f "$out/files.f" --top ogp_tb --top "$probe_top" --seed 1 --threads 1 \
    --build-threads 2 -nospecify "${start_options[@]}" $run "$@" +period_ns=$period > "$log" 2>&1
status=$?
grep -m 5 "ERROR" "$log"
if [ $status -eq 124 ]; then
    echo "probe_bench: FAIL, timed out after $seconds s"
    exit 1
fi
if [ $status -ne 0 ]; then
    echo "probe_bench: FAIL, the simulator exited with $status"
    tail -5 "$log"
    exit 1
fi
if grep -q "BENCH FAIL" "$log" || ! grep -q "^BENCH PASS" "$log"; then
    echo "probe_bench: FAIL, the bench did not pass"
    tail -3 "$log"
    exit 1
fi
echo "probe_bench: PASS, $name"
