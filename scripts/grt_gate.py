#!/usr/bin/env python3
"""Stop the flow after global route when timing repair left a large setup miss.

Reads the global-route log of the stock flow (5_1_grt.log), finds the table
of the setup repair (its header names the columns WNS and StTNS) and the
table's closing line ('final'), and compares its worst slack with the limit.
Detailed routing costs about an hour at the top and the ECO stage recovers
no wire delay, so a miss larger than the limit stops the run here.

A log in which the repair found no setup violation (RSZ-0098) passes.
Exit status 0 when the worst slack is at least -limit; 1 when it is worse,
when the log holds no setup repair table or no closing line, or when the
closing line cannot be read.

Usage: grt_gate.py LOG LIMIT_PS
"""
import sys


def worst_slack_ps(lines):
    """Return the WNS of the setup repair's closing line, in ps, None when the
    repair found no setup violation, or raise."""
    header = None
    if any("RSZ-0098" in line for line in lines) and not any("RSZ-0094" in line for line in lines):
        return None
    for index, line in enumerate(lines):
        cells = [cell.strip() for cell in line.split("|")]
        if "WNS" in cells and "StTNS" in cells:
            header = (index, cells.index("WNS"))
    if header is None:
        raise ValueError("no setup repair table (header with WNS and StTNS)")
    start, column = header
    for line in lines[start + 1:]:
        cells = [cell.strip() for cell in line.split("|")]
        if cells and cells[0] == "final":
            if len(cells) <= column:
                raise ValueError("closing line too short: " + line.strip())
            try:
                return float(cells[column])
            except ValueError:
                raise ValueError("closing line unreadable: " + line.strip())
    raise ValueError("setup repair table without a closing 'final' line")


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 1
    path, limit = argv[1], float(argv[2])
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
        wns = worst_slack_ps(lines)
    except (OSError, ValueError) as error:
        print("grt_gate: FAIL %s: %s" % (path, error))
        return 1
    if wns is None:
        print("grt_gate: PASS no setup violation at global-route repair (RSZ-0098)")
        return 0
    if wns < -limit:
        print("grt_gate: FAIL setup WNS after global-route repair %.1f ps, "
              "worse than -%.0f ps; detailed routing not started" % (wns, limit))
        return 1
    print("grt_gate: PASS setup WNS after global-route repair %.1f ps "
          "(limit -%.0f ps)" % (wns, limit))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
