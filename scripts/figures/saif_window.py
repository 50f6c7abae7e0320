#!/usr/bin/env python3
# ============================================================================
# saif_window.py : cut a simulator's SAIF down to its window
# ============================================================================

# Verilator starts the SAIF counts at $dumpvars but keeps DURATION from time
# zero and books the time before the window as T0. The window is restored
# by taking the window's start off DURATION and off every T0, and each net
# must then account for exactly the window's length. Verilator also counts
# a transition for every net that is 1 when the trace starts. A second SAIF
# over the window's first picosecond (--start) holds those transitions
# alone, and they are taken off the counts, net by net.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--from-ns", type=float, required=True)
parser.add_argument("--to-ns", type=float, required=True)
parser.add_argument("--start", required=True, help="SAIF of the window's first picosecond")
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


try:
    text = open(arguments.source).read()
except OSError as error:
    fail(f"cannot read {arguments.source}: {error}")

# ============================================================================
# Time scale and duration
# ============================================================================

scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns)\)", text)
duration = re.search(r"\(DURATION\s+(\d+)\)", text)
if not scale or not duration:
    fail(f"{arguments.source}: no TIMESCALE or DURATION")
units_per_ns = {"fs": 1e6, "ps": 1e3, "ns": 1.0}[scale.group(2)] / int(scale.group(1))
start = round(arguments.from_ns * units_per_ns)
end = round(arguments.to_ns * units_per_ns)
if abs(int(duration.group(1)) - end) > units_per_ns:
    fail(f"{arguments.source}: DURATION {duration.group(1)} does not end at the window's end {end}")
length = end - start

# ============================================================================
# Nets
# ============================================================================

counts = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)")
try:
    first = [(match.group(1), int(match.group(7))) for match in counts.finditer(open(arguments.start).read())]
except OSError as error:
    fail(f"cannot read {arguments.start}: {error}")
nets = 0
faults = 0
misaligned = 0
dropped = 0


def shift(match):
    global nets, faults, misaligned
    name = match.group(1)
    low, high, floating, unknown, both, toggles = (int(value) for value in match.groups()[1:])
    if nets >= len(first) or first[nets][0] != name:
        misaligned += 1
    else:
        toggles -= first[nets][1]
    low -= start
    nets += 1
    if low < 0 or toggles < 0 or low + high + floating + unknown != length:
        faults += 1
    # The reader takes a slash as the hierarchy divider, escaped or not, so
    # the internal nets of the kept adder modules are left out and counted.
    if "/" in name:
        global dropped
        dropped += 1
        return ""
    return f"({name} (T0 {low}) (T1 {high}) (TZ {floating}) (TX {unknown}) (TB {both}) (TC {toggles}))"


text = counts.sub(shift, text)

# Instances of the kept adder modules carry a slash in their names too, so
# their blocks are left out whole.
kept = []
cursor = 0
for match in re.finditer(r"\(INSTANCE \S*/\S*", text):
    if match.start() < cursor:
        continue
    depth = 0
    position = match.start()
    while True:
        character = text[position]
        depth += (character == "(") - (character == ")")
        position += 1
        if depth == 0:
            break
    kept.append(text[cursor:match.start()])
    cursor = position
    dropped += 1
kept.append(text[cursor:])
text = "".join(kept)
text = re.sub(r"\(DURATION\s+\d+\)", f"(DURATION {length})", text, count=1)
if nets == 0:
    fail(f"{arguments.source}: no net counts")
if misaligned or nets != len(first):
    fail(f"{arguments.start}: {len(first)} nets, {misaligned} of them not in the order of {arguments.source}")
if faults:
    fail(f"{arguments.source}: {faults} of {nets} nets do not add up to the window of {length}")

with open(arguments.target, "w") as output:
    output.write(text)
print(f"SAIF {arguments.target}: {nets} nets over {arguments.to_ns - arguments.from_ns:.1f} ns, "
      f"{dropped} nets and instances inside kept modules left out")
