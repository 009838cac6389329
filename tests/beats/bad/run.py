#!/usr/bin/env python3
# Beat comparison on bad traces

import argparse
import os
import subprocess
import sys
import tempfile

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
compare = os.path.join(root, "tests", "beats", "compare_beats.py")
parser = argparse.ArgumentParser()
parser.add_argument("--trace", default=os.path.join(root, "build", "compare_beats", "traces", "release", "core_reset.beats"))
args = parser.parse_args()
results = []

if not os.path.isfile(args.trace):
    print(f"beats_bad: FAIL, no trace {args.trace}; run tests/beats/run.sh first")
    sys.exit(1)
with open(args.trace) as handle:
    lines = handle.read().splitlines()
scratch = tempfile.TemporaryDirectory()
work = scratch.name


# Find the line of a beat by port, segment and index, counting segments as the comparer does
def line_of(port, segment, index):
    current = 0
    count = 0
    for number, text in enumerate(lines):
        if text.startswith("reset "):
            current += 1
        elif current == segment and text.startswith(port + " "):
            if count == index:
                return number
            count += 1
    raise SystemExit(f"beats_bad: FAIL, the trace has no {port} beat {index} in segment {segment}")


def count_of(port, segment):
    current = 0
    count = 0
    for text in lines:
        if text.startswith("reset "):
            current += 1
        elif current == segment and text.startswith(port + " "):
            count += 1
    return count


def reset_line(segment):
    found = [number for number, text in enumerate(lines) if text.startswith("reset ")]
    return found[segment]


# Change the last hex digit of a beat's data
def flipped(text):
    digit = text[-1]
    return text[:-1] + ("1" if digit == "0" else "0")


def run(ours):
    folders = []
    for side, copy in (("ours", ours), ("theirs", lines)):
        folder = os.path.join(work, side)
        os.makedirs(folder, exist_ok=True)
        if copy is not None:
            with open(os.path.join(folder, "core_reset.beats"), "w") as handle:
                handle.write("\n".join(copy) + "\n")
        elif os.path.exists(os.path.join(folder, "core_reset.beats")):
            os.unlink(os.path.join(folder, "core_reset.beats"))
        folders.append(folder)
    command = [sys.executable, compare, folders[0], folders[1], "core_reset", "--labels", "bad", "good"]
    return subprocess.run(command, capture_output=True, text=True)


def expect(name, ours, passes, message):
    result = run(ours)
    output = result.stdout + result.stderr
    ok = (result.returncode == 0) == passes and message in output
    outcome = "accepted" if result.returncode == 0 else "refused"
    print(f"beats_bad: {'PASS' if ok else 'FAIL'} {name} is {outcome}", flush=True)
    shown = [text for text in output.splitlines() if message in text]
    if ok and message != "compare_beats: PASS":
        print(f"    {shown[0][:200]}{'...' if len(shown[0]) > 200 else ''}")
    if not ok:
        print(f"    expected '{message}', got:")
        print("    " + output.strip().replace("\n", "\n    "))
    results.append(ok)


# Pick a segment ended by a reset in mid-traffic, and a longer one ended by a reset at rest
cut = 1
rest = 2
last = sum(1 for text in lines if text.startswith("reset "))
if count_of("node", cut) <= count_of("context", cut) or count_of("context", rest) < 20 or count_of("point", rest) < 200:
    print(f"beats_bad: FAIL, {args.trace} has no reset in mid-traffic in segment {cut}")
    sys.exit(1)

# Accept the trace itself
expect("the trace against itself", list(lines), True, "compare_beats: PASS")

# Accept a node beat more and a context beat fewer where a reset ends the segment
extra = lines[line_of("node", cut, count_of("node", cut) - 1)]
edge = int(extra.split()[1]) + 1
copy = list(lines)
copy.insert(reset_line(cut), flipped(extra).replace(f"node {edge - 1} ", f"node {edge} ", 1))
expect("a node beat more before the reset in mid-traffic", copy, True,
       f"segment {cut} ends with 1 node beat more on bad")
copy = list(lines)
del copy[line_of("context", cut, count_of("context", cut) - 1)]
expect("a context beat fewer before the reset in mid-traffic", copy, True,
       f"segment {cut} ends with 1 context beat more on good")
copy = list(lines)
copy.insert(reset_line(cut), flipped(extra).replace(f"node {edge - 1} ", f"node {edge} ", 1))
del copy[line_of("context", cut, count_of("context", cut) - 1)]
expect("both at once", copy, True, "compare_beats: PASS")

# Refuse a dropped, a changed and an extra beat inside a segment
copy = list(lines)
del copy[line_of("context", rest, 10)]
expect("a context beat dropped in the middle of a segment", copy, False,
       f"port context, segment {rest}, beat 10:")
copy = list(lines)
del copy[line_of("context", cut, 5)]
expect("a context beat dropped in the middle of a segment that a reset ends", copy, False,
       f"port context, segment {cut}, beat 5:")
copy = list(lines)
number = line_of("node", rest, 7)
copy[number] = flipped(copy[number])
expect("a changed node beat", copy, False, f"port node, segment {rest}, beat 7:")
copy = list(lines)
number = line_of("point", rest, 100)
copy.insert(number, flipped(copy[number]))
expect("an extra point beat in the middle of a segment", copy, False, f"port point, segment {rest}, beat 100:")
copy = list(lines)
number = line_of("context", last, count_of("context", last) - 1)
copy.insert(number + 1, flipped(copy[number]))
expect("an extra context beat at the end of the last segment", copy, False,
       f"port context, segment {last}, beat {count_of('context', last)}:")
copy = list(lines)
del copy[line_of("node", last, count_of("node", last) - 1)]
expect("a node beat fewer at the end of the last segment", copy, False,
       f"port node, segment {last}, beat {count_of('node', last) - 1}: bad no beat")
copy = list(lines)
number = line_of("node", rest, count_of("node", rest) - 2)
copy[number] = flipped(copy[number])
del copy[line_of("context", rest, 3)]
expect("a late changed node beat and an early dropped context beat", copy, False,
       f"port context, segment {rest}, beat 3:")

# Refuse an unequal number of segments, with every beat equal
copy = list(lines)
copy.insert(len(copy) - 1, "reset 4300 4312")
expect("a reset more at the end", copy, False, f"{last + 2} segments on bad")
copy = list(lines)
del copy[reset_line(rest)]
expect("a reset fewer", copy, False, f"{last} segments on bad")

# Refuse traces that cannot be compared
expect("a missing trace", None, False, "missing trace")
expect("a trace without its end line", lines[:-1], False, "no end line")
copy = list(lines)
copy.insert(5, "node 300 1 ff")
expect("a line that cannot be read", copy, False, "cannot read")
copy = list(lines)
copy.insert(5, "unknown 300 1x 00 10 1")
expect("an unknown handshake", copy, False, "unknown")
expect("a trace without clk edges", ["end 0"], False, "no clk edge traced")

failures = results.count(False)
if failures:
    print(f"beats_bad: FAIL, {failures} of {len(results)} cases not as expected")
    sys.exit(1)
print(f"beats_bad: PASS, {len(results)} of {len(results)} cases as expected")
