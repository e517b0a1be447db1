#!/usr/bin/env python3
"""Summary of the row timing at both corners.

Reads the figures that scripts/row_timing.tcl wrote for each corner, one "key value" a line, and prints each
copy's bus delays, the pair's slack and how far apart the two copies' fabric_clk pin arrivals may be. It fails
when a corner's file is missing, holds a line it can't read, lacks a figure, or reports a failure.
"""

import argparse
import sys

NEEDED = {
    "SS": ["bits", "period", "clock_to_bus_out_max", "bus_in_setup", "clock_to_bus_out_min", "bus_in_hold",
           "setup_slack", "hold_slack", "failures"],
    "FF": ["bits", "period", "clock_to_bus_out_max", "bus_in_setup", "clock_to_bus_out_min", "bus_in_hold",
           "setup_slack", "hold_slack", "failures"],
}


def read_figures(path):
    """Return the figures of one corner's file, or a reason that it can't be used."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return None, f"can't read {path}: {error.strerror}"
    figures = {}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 2:
            return None, f"{path} line {number} not understood: {line!r}"
        try:
            figures[fields[0]] = float(fields[1])
        except ValueError:
            return None, f"{path} line {number} has no number: {line!r}"
    return figures, ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=2, action="append", metavar=("CORNER", "FILE"), required=True)
    args = parser.parse_args()

    problems = []
    corners = {}
    for corner, path in args.corner:
        figures, reason = read_figures(path)
        if figures is None:
            problems.append(reason)
            continue
        missing = [key for key in NEEDED.get(corner, []) if key not in figures]
        if corner not in NEEDED:
            problems.append(f"unknown corner {corner}")
        elif missing:
            problems.append(f"{corner}: no {', '.join(missing)} in {path}")
        elif figures["failures"] != 0:
            problems.append(f"{corner}: {int(figures['failures'])} failed items in the corner's run")
        corners[corner] = figures
    for corner in NEEDED:
        if corner not in corners:
            problems.append(f"no figures for {corner}")

    complete = all(corner in corners and all(key in corners[corner] for key in NEEDED[corner]) for corner in NEEDED)
    if complete:
        print("Each copy's bus delays from its view (ps; the view's own arcs, without the row check's derates):")
        print(f"  {'corner':6} {'clock-to-bus_out max':>21} {'min':>8} {'bus_in setup':>13} {'bus_in hold':>12}")
        for corner in NEEDED:
            f = corners[corner]
            print(f"  {corner:6} {f['clock_to_bus_out_max']:21.2f} {f['clock_to_bus_out_min']:8.2f}"
                  f" {f['bus_in_setup']:13.2f} {f['bus_in_hold']:12.2f}")
        print("Two abutted copies, fabric_clk at both pins together, with the derates (ps):")
        for corner in NEEDED:
            f = corners[corner]
            print(f"  {corner}: setup slack {f['setup_slack']:.2f}, hold slack {f['hold_slack']:.2f}")
        lead = min(corners[corner]["setup_slack"] for corner in NEEDED)
        lag = min(corners[corner]["hold_slack"] for corner in NEEDED)
        print(f"Allowed difference of the two fabric_clk pin arrivals: the east copy's pin may lead the west copy's"
              f" by up to {lead:.2f} ps and lag it by up to {lag:.2f} ps")
        if lead < 0 or lag < 0:
            problems.append("the pair has negative slack")

    for problem in problems:
        print(f"FAIL  {problem}")
    print(f"Row timing: {'FAILED' if problems else 'passed'} at {' and '.join(NEEDED)}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
