#!/usr/bin/env python3
# Power split by group

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_buffer_drop import read_cells  # noqa: E402

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
MARGIN = 1.25
ESTIMATE = re.compile(r"^\s*macro_mw\.([A-Za-z0-9_]+)\s*=\s*([0-9.eE+-]+)\s*(#.*)?$")
SOURCES = ("cell list", "clkbuf_ name", "clkload name", "u_icg clock gate", "ram_clock_delay buffer")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def need_file(path, what):
    if not os.path.isfile(path):
        fail(f"no {what} {path}")


# Read the SRAM estimates
def read_estimates(path):
    need_file(path, "limits file")
    estimates = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.lstrip().startswith("macro_mw."):
                continue
            match = ESTIMATE.match(line)
            if not match:
                fail(f"{path} line {number} not parsed: {line.strip()}")
            try:
                estimates[match.group(1)] = float(match.group(2))
            except ValueError:
                fail(f"{path} line {number} not parsed: {line.strip()}")
    if not estimates:
        fail(f"{path} holds no macro_mw lines")
    return estimates


# Read the traced clock cells
# The list also holds every flop and SRAM that the tree clocks, which stay in their own groups.
def read_clock_cells(path):
    cells, sinks = read_cells(path)
    if not cells:
        fail(f"{path} holds no clock tree cell")
    return set(cells), sinks


def clock_source(name, listed):
    if name in listed:
        return SOURCES[0]
    if name.startswith("clkbuf_"):
        return SOURCES[1]
    if name.startswith("clkload"):
        return SOURCES[2]
    if "u_icg" in name:
        return SOURCES[3]
    if "ram_clock_delay" in name:
        return SOURCES[4]
    return None


# Sum each group over the instances
def split(path, estimates, listed):
    need_file(path, "power file")
    groups = {group: {"count": 0, "watts": 0.0, "views": 0.0} for group in ("clock tree", "SRAMs", "rest")}
    sources = dict.fromkeys(SOURCES, 0)
    masters = {}
    found = set()
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path} has the header {' '.join(header)}, not {' '.join(HEADER)}")
        for number, line in enumerate(handle, 2):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                fail(f"{path} line {number} not parsed: {line.strip()}")
            name, cell = plain(fields[0]), fields[1]
            try:
                watts = float(fields[5])
            except ValueError:
                fail(f"{path} line {number} not parsed: {line.strip()}")
            if cell.startswith("fakeram7_"):
                group = "SRAMs"
                masters[cell] = masters.get(cell, 0) + 1
                groups[group]["views"] += watts
                watts += estimates.get(cell, 0.0) / 1000
            else:
                source = clock_source(name, listed)
                group = "rest" if source is None else "clock tree"
                if source is not None:
                    sources[source] += 1
                if name in listed:
                    found.add(name)
            groups[group]["count"] += 1
            groups[group]["watts"] += watts
    if sum(group["count"] for group in groups.values()) == 0:
        fail(f"{path} holds no instance")
    return groups, sources, masters, found


def main():
    parser = argparse.ArgumentParser(description="Split sign-off's power-virus power into clock tree, SRAMs and the rest")
    parser.add_argument("--power", required=True, help="sign-off power folder holding instances.tsv")
    parser.add_argument("--limits", required=True, help="limits file with the macro_mw estimates")
    parser.add_argument("--clock-cells", required=True, help="core clock cell list written by scripts/clock_tree_cells.tcl")
    options = parser.parse_args()

    print(f"Reading SRAM estimates from {options.limits}")
    estimates = read_estimates(options.limits)
    for master, milliwatts in sorted(estimates.items()):
        print(f"  {master}: {milliwatts} mW added to each instance")

    print(f"Reading clock cells from {options.clock_cells}")
    listed, sinks = read_clock_cells(options.clock_cells)
    print(f"  {len(listed)} tree cells; {sinks} flops and SRAMs on the list are sinks and stay in their own groups")

    path = os.path.join(options.power, "instances.tsv")
    print(f"Reading instance power from {path}")
    groups, sources, masters, found = split(path, estimates, listed)
    print(f"  {sum(group['count'] for group in groups.values())} instances")

    # Report where the SRAMs and clock cells came from
    for master, count in sorted(masters.items()):
        if master in estimates:
            print(f"  {count} x {master}, {count * estimates[master]:.1f} mW of estimate added")
        else:
            print(f"  {count} x {master}, no estimate in the limits, nothing added")
    sram = groups["SRAMs"]
    print(f"  SRAMs: {1000 * sram['views']:.1f} mW from the macros' views, "
          f"{1000 * (sram['watts'] - sram['views']):.1f} mW added from the limits")
    print("Clock tree instances by source, first match in this order:")
    for source in SOURCES:
        print(f"  {source:<24} {sources[source]:6d}")
    missing = len(listed - found)
    if missing:
        print(f"Note: {missing} of {len(listed)} listed tree cells are not in the power file, so the list may be from another layout")

    total = sum(group["watts"] for group in groups.values())
    if total <= 0:
        fail(f"total power in {path} is {total} W")

    # Print the table
    print()
    print(f"{'Group':<12} {'Instances':>9} {'Power (mW)':>11} {f'At {MARGIN}x (mW)':>15} {'Share (%)':>10}")
    for name, group in groups.items():
        milliwatts = 1000 * group["watts"]
        note = "  estimate" if name == "SRAMs" else ""
        print(f"{name:<12} {group['count']:9d} {milliwatts:11.1f} {MARGIN * milliwatts:15.1f} "
              f"{100 * group['watts'] / total:10.1f}{note}")
    count = sum(group["count"] for group in groups.values())
    print(f"{'total':<12} {count:9d} {1000 * total:11.1f} {MARGIN * 1000 * total:15.1f} {100.0:10.1f}")


if __name__ == "__main__":
    main()
