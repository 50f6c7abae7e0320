#!/usr/bin/env python3
# ============================================================================
# flat_summary.py : table of the flat timing sessions
# ============================================================================

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--reports", required=True, help="folder of MODE_CORNER.rpt")
parser.add_argument("--modes", default="func shift capture")
parser.add_argument("--corners", default="slow fast")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

lines = []
faults = []


def number(text, key):
    match = re.search(rf"\b{key} (-?[0-9.]+)", text)
    return float(match.group(1)) if match else None


# ============================================================================
# Sessions
# ============================================================================

lines.append("Setup and hold of the flat design, in ps, each mode at each corner.")
lines.append("")
lines.append(f"{'Mode':<8}  {'Corner':<6}  {'Setup WNS':>9}  {'Setup TNS':>10}  {'Hold WNS':>9}  "
             f"{'Hold TNS':>10}  {'Handoff setup':>13}  {'Handoff hold':>12}  {'Verdict':<7}")
details = []
for mode in arguments.modes.split():
    for corner in arguments.corners.split():
        path = os.path.join(arguments.reports, f"{mode}_{corner}.rpt")
        try:
            text = open(path).read()
        except OSError as error:
            faults.append(f"{mode} {corner}: no report ({error})")
            lines.append(f"{mode:<8}  {corner:<6}  {'no report':>9}")
            continue
        verdict = re.search(r"^VERDICT (PASS|FAIL)", text, re.MULTILINE)
        setup = re.search(r"^TIMING setup .*$", text, re.MULTILINE)
        hold = re.search(r"^TIMING hold .*$", text, re.MULTILINE)
        if not verdict:
            faults.append(f"{mode} {corner}: the report has no verdict, the session did not finish")
        if not setup or not hold:
            faults.append(f"{mode} {corner}: no setup or hold figures")
        for line in re.findall(r"^FAIL (.*)$", text, re.MULTILINE):
            faults.append(f"{mode} {corner}: {line}")
        handoff = {}
        for check in ("setup", "hold"):
            slacks = [float(value) for value in
                      re.findall(rf"^HANDOFF .* {check} .*worst_slack_ps (-?[0-9.]+)", text, re.MULTILINE)]
            handoff[check] = f"{min(slacks):.1f}" if len(slacks) == 3 else "missing"
        cells = [
            f"{number(setup.group(0), 'wns_ps'):.1f}" if setup else "--",
            f"{number(setup.group(0), 'tns_ps'):.1f}" if setup else "--",
            f"{number(hold.group(0), 'wns_ps'):.1f}" if hold else "--",
            f"{number(hold.group(0), 'tns_ps'):.1f}" if hold else "--",
        ]
        lines.append(f"{mode:<8}  {corner:<6}  {cells[0]:>9}  {cells[1]:>10}  {cells[2]:>9}  {cells[3]:>10}  "
                     f"{handoff['setup']:>13}  {handoff['hold']:>12}  {verdict.group(1) if verdict else 'none':<7}")
        for line in text.splitlines():
            if line.startswith(("LATENCY", "SKEW", "CROSSING", "HANDOFF")):
                details.append(f"{mode:<8}  {corner:<6}  {line}")

# ============================================================================
# Clock arrival, handoff and crossings
# ============================================================================

lines.append("")
lines.append("Clock arrival at port registers, handoff paths and scan crossings.")
lines.append("")
lines.extend(details)
lines.append("")
for fault in faults:
    lines.append(f"FAIL {fault}")
lines.append("FLAT TIMING " + ("FAIL" if faults else "PASS"))

with open(arguments.out, "w") as output:
    output.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if faults else 0)
