#!/usr/bin/env python3
"""Placed density by lane slice"""

import argparse
import glob
import re
import sys

from layout_picture import SKIP, fail, read_def, read_lef_sizes

REGISTER = re.compile(r"^(SDF|DFF|ICG)")
HOLD = re.compile(r"^hold\d+$")
LANE_UNIT = re.compile(r"^g_lane\\?\[(\d+)\\?\]\.u_lane\.(u_\w+)(?:\.(u_\w+))?")
PLAN = re.compile(r"Lanes ([\d.]+) um wide, center column ([\d.]+) um from x = ([\d.]+)")
BAND = re.compile(r"Bus band from y = ([\d.]+) to ([\d.]+)")


def read_plan(path):
    plan = {}
    with open(path) as handle:
        for line in handle:
            match = PLAN.search(line)
            if match:
                plan["lane_width"], plan["center_width"], plan["center_x0"] = map(float, match.groups())
            match = BAND.search(line)
            if match:
                plan["band"] = tuple(map(float, match.groups()))
    if len(plan) != 4:
        fail(f"no lane or bus band line in {path}")
    return plan


def main():
    parser = argparse.ArgumentParser(description="Placed cell density by lane slice, and lane registers placed away from their slice")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan-log", required=True, help="the floorplan stage's log, for the slices and the band")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--lef", action="append", default=[])
    options = parser.parse_args()

    sizes = read_lef_sizes([path for pattern in options.lef for path in sorted(glob.glob(pattern))])
    plan = read_plan(options.floorplan_log)
    die, _, components = read_def(options.def_file)
    west = options.lanes // 2
    center_x0 = plan["center_x0"]
    center_x1 = center_x0 + plan["center_width"]
    core_x0 = center_x0 - west * plan["lane_width"]
    band_y0, band_y1 = plan["band"]
    core_y0 = core_x0
    core_y1 = die[3] - core_x0
    order = [f"lane {lane}" for lane in range(west)] + ["center"] + [f"lane {lane}" for lane in range(west, options.lanes)]

    # Slices west to east, each split at the bus band
    spans = {}
    for index, name in enumerate(order):
        if name == "center":
            spans[name] = (center_x0, center_x1)
        elif index < west:
            spans[name] = (core_x0 + index * plan["lane_width"], core_x0 + (index + 1) * plan["lane_width"])
        else:
            start = center_x1 + (index - west - 1) * plan["lane_width"]
            spans[name] = (start, start + plan["lane_width"])

    def slice_of(x):
        for name, (left, right) in spans.items():
            if left <= x < right + 1e-6:
                return name
        return order[0] if x < core_x0 else order[-1]

    halves = {"south": (core_y0, band_y0), "north": (band_y1, core_y1)}
    free = {(name, half): (right - left) * (top - bottom)
            for name, (left, right) in spans.items() for half, (bottom, top) in halves.items()}
    cells = {key: 0.0 for key in free}
    holds = {key: 0 for key in free}
    band_holds = {name: 0 for name in order}
    away = {}
    registers = {}

    # Take SRAM area off the slices and add up cell area
    for name, master, x, y, orientation in components:
        if SKIP.match(master):
            continue
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        centre_x, centre_y = x + width / 2, y + height / 2
        half = "south" if centre_y < (band_y0 + band_y1) / 2 else "north"
        if master.startswith("fakeram"):
            for slice_name, (left, right) in spans.items():
                overlap = max(0.0, min(right, x + width) - max(left, x))
                if overlap > 0:
                    free[(slice_name, half)] -= overlap * height
            continue
        slice_name = slice_of(centre_x)
        in_band = band_y0 <= centre_y < band_y1
        if not in_band:
            cells[(slice_name, half)] += width * height
        if HOLD.match(name):
            if in_band:
                band_holds[slice_name] += 1
            else:
                holds[(slice_name, half)] += 1
        match = LANE_UNIT.match(name)
        if match and REGISTER.match(master):
            lane = int(match.group(1))
            unit = match.group(2) + ("." + match.group(3) if match.group(3) else "")
            registers[unit] = registers.get(unit, 0) + 1
            if abs(order.index(slice_name) - order.index(f"lane {lane}")) > 1:
                away[unit] = away.get(unit, 0) + 1

    # Report
    print(f"Placed density by slice in {options.def_file}, bus band left out (cell area over area free of SRAMs)")
    print(f"{'slice':8s} {'x from':>8s} {'x to':>8s} {'south':>7s} {'north':>7s}   hold repair cells south, band, north")
    for name in order:
        left, right = spans[name]
        print(f"{name:8s} {left:8.2f} {right:8.2f} "
              + " ".join(f"{100 * cells[(name, half)] / max(free[(name, half)], 1e-9):6.1f}%" for half in ("south", "north"))
              + f"   {holds[(name, 'south')]:6d} {band_holds[name]:6d} {holds[(name, 'north')]:6d}")
    print(f"Hold repair cells: {sum(holds.values()) + sum(band_holds.values())}")
    total = sum(away.values())
    print(f"Lane registers away from their own slice and its neighbours: {total} of {sum(registers.values())}")
    for unit, count in sorted(away.items(), key=lambda item: -item[1]):
        print(f"  {unit:24s} {count:6d} of {registers[unit]:6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
