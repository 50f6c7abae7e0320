#!/usr/bin/env python3
"""Stop the flow after global route when sign-off's functional mode misses setup.

Reads the file that the top's global-route stage writes
(5_1_grt_func_slack.txt, from flow/top/global_route_post.tcl): a line
'wns_ps VALUE' with the worst setup slack of sign-off's func mode at the
slow corner on global-route parasitics, and a line 'tns_ps VALUE'.
Detailed routing costs about an hour at the top and the ECO stage recovers
no wire delay, so a miss larger than the limit stops the run here.

Exit status 0 when the worst slack is at least -limit; 1 when it is worse,
when the file is missing, or when either line is missing or unreadable.

Usage: grt_gate.py SLACK_FILE LIMIT_PS
"""
import math
import sys


def read_figures(lines):
    """Return (wns, tns) in ps from the file's lines, or raise ValueError."""
    figures = {}
    for line in lines:
        words = line.split()
        if not words:
            continue
        if len(words) != 2 or words[0] not in ("wns_ps", "tns_ps"):
            raise ValueError("unexpected line: " + line.strip())
        try:
            figures[words[0]] = float(words[1])
            if not math.isfinite(figures[words[0]]):
                raise ValueError
        except ValueError:
            raise ValueError("unreadable value: " + line.strip())
    for name in ("wns_ps", "tns_ps"):
        if name not in figures:
            raise ValueError("no %s line" % name)
    return figures["wns_ps"], figures["tns_ps"]


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 1
    path, limit = argv[1], float(argv[2])
    try:
        with open(path) as handle:
            wns, tns = read_figures(handle.read().splitlines())
    except (OSError, ValueError) as error:
        print("grt_gate: FAIL %s: %s" % (path, error))
        return 1
    if wns < -limit:
        print("grt_gate: FAIL func setup WNS at global route %.1f ps (TNS %.1f ps), "
              "worse than -%.0f ps; detailed routing not started" % (wns, tns, limit))
        return 1
    print("grt_gate: PASS func setup WNS at global route %.1f ps (TNS %.1f ps, limit -%.0f ps)"
          % (wns, tns, limit))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
