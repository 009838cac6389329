#!/bin/bash
# Release checksums on bad inputs
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
check="python3 $root/flow/release_checksums.py --record $work/record.txt --release 9.9 $work/release"
failures=0

# Build a small release folder with a two-structure stream
mkdir -p "$work/release/synth" "$work/release/layout"
echo "module top; endmodule" > "$work/release/synth/ogp.v"
echo "module top; endmodule" > "$work/release/layout/final.v"
echo "DESIGN top ;" > "$work/release/layout/final.def"
write_stream() {
    python3 - "$1" "$2" <<'PYTHON'
import struct, sys
def record(kind, payload=b""):
    return struct.pack(">HH", 4 + len(payload), kind) + payload
year = int(sys.argv[2])
time = struct.pack(">12h", year, 1, 2, 3, 4, 5, year, 1, 2, 3, 4, 5)
data = record(0x0002, struct.pack(">h", 600)) + record(0x0102, time) + record(0x0206, b"LIB\0")
data += record(0x0502, time) + record(0x0606, b"TOP\0") + record(0x0700) + record(0x0400)
open(sys.argv[1], "wb").write(data)
PYTHON
}
write_stream "$work/release/layout/final.gds" 2025
$check --write > /dev/null

# Expect the given command to fail
expect_failure() {
    local name=$1
    shift
    if "$@" > "$work/out.txt" 2>&1; then
        echo "checksums_bad: FAIL $name was accepted"
        cat "$work/out.txt"
        failures=$((failures + 1))
    else
        echo "checksums_bad: PASS $name is refused: $(grep -m1 FAIL "$work/out.txt")"
    fi
}

# Accept the unchanged folder and a stream written at another time
if $check > "$work/out.txt"; then
    echo "checksums_bad: PASS the unchanged release is accepted"
else
    echo "checksums_bad: FAIL the unchanged release is refused"
    cat "$work/out.txt"
    failures=$((failures + 1))
fi
write_stream "$work/release/layout/final.gds" 2026
if $check > "$work/out.txt"; then
    echo "checksums_bad: PASS a stream that differs only in its write times is accepted"
else
    echo "checksums_bad: FAIL a stream that differs only in its write times is refused"
    failures=$((failures + 1))
fi

# Refuse a changed DEF, a truncated stream, a missing file and a short record
cp "$work/release/layout/final.def" "$work/final.def"
echo "COMPONENTS 0 ;" >> "$work/release/layout/final.def"
expect_failure "a changed DEF" $check
cp "$work/final.def" "$work/release/layout/final.def"
cp "$work/release/layout/final.gds" "$work/final.gds"
head -c 30 "$work/final.gds" > "$work/release/layout/final.gds"
expect_failure "a truncated stream" $check
cp "$work/final.gds" "$work/release/layout/final.gds"
mv "$work/release/synth/ogp.v" "$work/ogp.v"
expect_failure "a missing netlist" $check
mv "$work/ogp.v" "$work/release/synth/ogp.v"
grep -v final.v "$work/record.txt" > "$work/short.txt" && mv "$work/short.txt" "$work/record.txt"
expect_failure "a record without the final netlist" $check

# Refuse another folder as release 1.2 of the project's record, and a record without it
project="python3 $root/flow/release_checksums.py --release 1.2 $work/release"
expect_failure "a folder that is not release 1.2" $project --record "$root/runs/release_checksums.txt"
grep -v "^1\.2 " "$root/runs/release_checksums.txt" > "$work/without.txt"
expect_failure "a record without release 1.2" $project --record "$work/without.txt"

# Refuse to add a release that the record already holds
expect_failure "a second record of one release" \
    python3 "$root/flow/release_checksums.py" --append --record "$work/record.txt" --release 9.9 "$work/release"

echo "checksums_bad: $failures failures"
[ $failures -eq 0 ]
