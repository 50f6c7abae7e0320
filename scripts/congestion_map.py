#!/usr/bin/env python3
"""Sum a global-route congestion report by region.

Reads the report that OpenROAD's global router writes (-congestion_report_file)
and prints the overflow of edges with tracks, summed over squares of SIZE um
(16 by default), as a map with north up, followed by the overflow on edges
without tracks (such as those over a hardened block), which the router's
rounds remove by going round. Exits 1 when the report cannot be read or
holds an entry that does not parse.

Usage: congestion_map.py REPORT [SIZE]
"""
import collections
import re
import sys

ENTRY = re.compile(r"violation type: (Horizontal|Vertical) congestion\s+srcs:[^\n]*\n"
                   r"\s*comment: capacity:(\d+) usage:(\d+) overflow:(\d+)\s*\n"
                   r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")


def main(argv):
    if len(argv) not in (2, 3):
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 1
    size = float(argv[2]) if len(argv) == 3 else 16.0
    try:
        text = open(argv[1]).read()
    except OSError as error:
        print("congestion_map: %s" % error)
        return 1
    entries = text.count("violation type:")
    found = ENTRY.findall(text)
    if len(found) != entries:
        print("congestion_map: %d of %d entries parsed in %s" % (len(found), entries, argv[1]))
        return 1
    grid = collections.Counter()
    without_tracks = 0
    with_tracks = {"Horizontal": 0, "Vertical": 0}
    for kind, capacity, usage, overflow, x0, y0, x1, y1 in found:
        overflow = int(overflow)
        if int(capacity) == 0:
            without_tracks += overflow
            continue
        with_tracks[kind] += overflow
        grid[(int(float(x0) // size), int(float(y0) // size))] += overflow
    print("overflow on edges with tracks: %d horizontal, %d vertical; on edges without tracks: %d"
          % (with_tracks["Horizontal"], with_tracks["Vertical"], without_tracks))
    if not grid:
        return 0
    columns = range(0, max(x for x, _ in grid) + 1)
    print("  y \\ x " + "".join("%6d" % (x * size) for x in columns))
    for y in range(max(y for _, y in grid), -1, -1):
        print("%7d " % (y * size) + "".join(
            ("%6d" % grid[(x, y)]) if grid[(x, y)] else "     ." for x in columns))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
