#!/usr/bin/env python3
"""Global-route overflow inside a window of the die, from the router's congestion report.

Each entry of the report gives an edge's capacity, usage and bounding box. Entries whose box lies inside the
window are summed as overflow (usage over capacity). A report without entries is read as no overflow only when
the file exists; a line that names a capacity but no box, or a box that can't be read, stops the script.
"""

import argparse
import re
import sys

ENTRY = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)")
BOX = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"), required=True)
    args = parser.parse_args()
    x0, y0, x1, y1 = args.window
    try:
        lines = open(args.report).read().splitlines()
    except OSError as error:
        print(f"can't read {args.report}: {error.strerror}")
        return 1
    total = inside = edges_total = edges_inside = 0
    pending = None
    for number, line in enumerate(lines, 1):
        entry = ENTRY.search(line)
        if entry:
            if pending is not None:
                print(f"{args.report} line {number}: an entry without a box before it")
                return 1
            pending = int(entry.group(2)) - int(entry.group(1))
            continue
        box = BOX.search(line)
        if box:
            if pending is None:
                print(f"{args.report} line {number}: a box without an entry")
                return 1
            bx0, by0, bx1, by1 = map(float, box.groups())
            edges_total += 1
            total += pending
            if bx0 >= x0 and bx1 <= x1 and by0 >= y0 and by1 <= y1:
                edges_inside += 1
                inside += pending
            pending = None
    if pending is not None:
        print(f"{args.report}: the last entry has no box")
        return 1
    print(f"FIGURE overflow_window x={x0:g}-{x1:g} y={y0:g}-{y1:g} edges={edges_inside} overflow={inside}")
    print(f"FIGURE overflow_all edges={edges_total} overflow={total}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
