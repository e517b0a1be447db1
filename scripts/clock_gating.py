#!/usr/bin/env python3
"""Registers behind clock gates"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
INDEX = re.compile(r"\[\d+\]")


def group_of(name, depth):
    parts = INDEX.sub("[*]", name.lstrip("\\")).split(".")
    return ".".join(parts[:depth]).split("$")[0]


def main():
    parser = argparse.ArgumentParser(description="Count the registers that clock gates drive, by unit, in a synthesized netlist")
    parser.add_argument("netlist")
    parser.add_argument("--depth", type=int, default=4, help="hierarchy levels in a unit's name")
    options = parser.parse_args()

    # Read every instance with its pins
    instances = []
    current = None
    with open(options.netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                current = [match.group(1), match.group(2), {}]
                instances.append(current)
            if current is not None:
                for pin, net in PIN.findall(line):
                    current[2][pin] = net.strip()
                if line.rstrip().endswith(");"):
                    current = None
    if not instances:
        print(f"FAIL  no instance read from {options.netlist}")
        return 1

    # Find the gated clocks, then the registers on them
    gated = {pins["GCLK"]: name for master, name, pins in instances if master.startswith("ICG") and "GCLK" in pins}
    registers = [(name, pins.get("CLK", "")) for master, name, pins in instances if master.startswith("DFF")]
    if not gated or not registers:
        print(f"FAIL  {len(gated)} clock gates and {len(registers)} registers read")
        return 1
    behind = sum(1 for _, clock in registers if clock in gated)
    print(f"{behind} of {len(registers)} registers behind {len(gated)} clock gates "
          f"({100.0 * behind / len(registers):.1f}%)")

    # List the ungated registers by unit and clock
    groups = {}
    for name, clock in registers:
        if clock in gated:
            continue
        key = (group_of(name, options.depth), clock)
        groups[key] = groups.get(key, 0) + 1
    print(f"{len(registers) - behind} registers without a clock gate, by unit and clock:")
    for (group, clock), count in sorted(groups.items(), key=lambda item: -item[1]):
        print(f"  {count:6d}  {group:48s} {clock}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
