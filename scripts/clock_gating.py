#!/usr/bin/env python3
# Clock gating of the synthesized registers

import argparse
import os
import re
import sys
import textwrap
from collections import defaultdict

CLOCK_PORTS = ("core_clk", "fabric_clk", "reg_clk")
MIN_BITS = 8
SMALL_REASON = f"Under {MIN_BITS} bits, too small to pay for a clock gate."
DEFAULT_REASONS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_gating_reasons.txt")

REGISTER_PREFIXES = ("DFF", "SDF")
GATE_PREFIX = "ICG"
BUFFER_PREFIXES = ("BUF", "HB", "INV", "CKINV")
GATE_PINS = ("CLK", "ENA", "SE", "GCLK")

TOKEN = re.compile(r"/\*.*?\*/|//[^\n]*|\\\S+|[A-Za-z_][\w$]*|\d+|\S", re.S)
DECLARATIONS = ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1")

# Synthesis names a register bit RTL_NAME[BIT]$_KIND_POLARITIES_, and the bit index is absent on a one-bit register.
REGISTER_NAME = re.compile(r"^(?P<group>.+?)(?:\[(?P<bit>\d+)\])?\$_(?P<kind>[A-Z]+)_(?P<polarities>[NP01]+)_$")
SUFFIX_WIDTHS = {
    "DFF": (1, 3),
    "DFFE": (2, 4),
    "SDFF": (3,),
    "SDFFE": (4,),
    "SDFFCE": (4,),
    "DFFSR": (3,),
    "DFFSRE": (4,),
    "ALDFF": (2,),
    "ALDFFE": (3,),
}
LANE = re.compile(r"g_lane\[\d+\]")


class NetlistError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


def grouped(number):
    return f"{number:,}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "n/a"


# Split the text into statements
def statements(text):
    statement = []
    for token in TOKEN.findall(text):
        if token.startswith(("/*", "//")):
            continue
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule" and not statement:
            yield [token]
        else:
            statement.append(token)
    if statement:
        raise NetlistError(f"the text ends inside a statement that begins '{' '.join(statement[:6])}'")


def expression(tokens):
    return "".join(plain(token) for token in tokens)


def declared_names(tokens):
    names = []
    depth = 0
    for token in tokens[1:]:
        if token == "[":
            depth += 1
        elif token == "]":
            depth -= 1
        elif depth == 0 and token not in ("signed", "wire", "reg") and re.match(r"[A-Za-z_\\]", token):
            names.append(plain(token))
    return names


def split_top(tokens, separator):
    parts = [[]]
    depth = 0
    for token in tokens:
        if token in ("(", "[", "{"):
            depth += 1
        elif token in (")", "]", "}"):
            depth -= 1
        if token == separator and depth == 0:
            parts.append([])
        else:
            parts[-1].append(token)
    return parts


def instance(tokens):
    master = tokens[0]
    position = 1
    if tokens[position] == "#":
        depth = 0
        for position in range(2, len(tokens)):
            depth += {"(": 1, ")": -1}.get(tokens[position], 0)
            if depth == 0:
                break
        position += 1
    name = plain(tokens[position])
    if tokens[position + 1] != "(" or tokens[-1] != ")":
        raise NetlistError(f"cell {master} {name} has no pin list")
    pins = {}
    for part in split_top(tokens[position + 2:-1], ","):
        if len(part) >= 4 and part[0] == "." and part[2] == "(" and part[-1] == ")":
            pins[part[1]] = expression(part[3:-1])
    return master, name, pins


# Read the flat netlist
def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    modules = []
    inputs = set()
    aliases = {}
    cells = []
    for tokens in statements(text):
        if not tokens:
            continue
        keyword = tokens[0]
        if keyword == "module":
            modules.append(plain(tokens[1]))
        elif keyword == "endmodule":
            continue
        elif keyword == "input":
            inputs.update(declared_names(tokens))
        elif keyword in DECLARATIONS:
            continue
        elif keyword == "assign":
            for part in split_top(tokens[1:], ","):
                sides = split_top(part, "=")
                if len(sides) == 2:
                    aliases[expression(sides[0])] = expression(sides[1])
        else:
            if not modules:
                raise NetlistError(f"statement '{' '.join(tokens[:4])}' stands outside a module")
            cells.append(instance(tokens))
    if len(modules) != 1:
        raise NetlistError(f"{len(modules)} modules in {path}, where a flat netlist has one")
    return modules[0], inputs, aliases, cells


# Follow a clock net back to its port
class ClockTracer:
    def __init__(self, inputs, aliases, cells):
        self.inputs = inputs
        self.aliases = aliases
        self.drivers = {}
        for master, name, pins in cells:
            if master.startswith(GATE_PREFIX) and "GCLK" in pins:
                self.drivers[pins["GCLK"]] = ("gate", master, name, pins["CLK"] if "CLK" in pins else None)
            elif master.startswith(BUFFER_PREFIXES) and "Y" in pins:
                self.drivers[pins["Y"]] = ("buffer", master, name, pins.get("A"))
        self.known = {}

    def trace(self, net):
        if net in self.known:
            return self.known[net]
        path = []
        gates = 0
        current = net
        while current not in self.inputs:
            if current in path:
                raise NetlistError(f"clock net {net} runs in a loop through {current}")
            path.append(current)
            if current in self.aliases:
                current = self.aliases[current]
                continue
            if current not in self.drivers:
                raise NetlistError(f"clock net {current} has no clock gate, buffer or input port behind it")
            role, master, name, source = self.drivers[current]
            if not source:
                raise NetlistError(f"{role} {name} ({master}) on clock net {current} has no input pin")
            gates += role == "gate"
            current = source
        if current not in CLOCK_PORTS:
            raise NetlistError(f"clock net {net} comes from input {current}, which is not a clock port")
        self.known[net] = (current, gates)
        return current, gates


def parse_register(name):
    match = REGISTER_NAME.match(name)
    if not match:
        raise NetlistError(f"{name} has no synthesis suffix that this check knows")
    kind = match.group("kind")
    if kind not in SUFFIX_WIDTHS or len(match.group("polarities")) not in SUFFIX_WIDTHS[kind]:
        raise NetlistError(f"{name} has the unknown suffix $_{kind}_{match.group('polarities')}_")
    return match.group("group"), kind.endswith("E")


# Read the patterns and their reasons
def read_reasons(path):
    reasons = []
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 1)
        if len(fields) != 2:
            raise NetlistError(f"{path} line {number} has a pattern and no reason")
        pattern, reason = fields
        if pattern.strip("*?.") == "":
            raise NetlistError(f"{path} line {number} has the catch-all pattern {pattern}")
        # Only * and ? are wild, since RTL names are full of brackets.
        expression_text = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
        reasons.append({"pattern": pattern, "match": re.compile(expression_text + "$"), "reason": reason, "used": 0})
    if not reasons:
        raise NetlistError(f"{path} holds no reasons")
    return reasons


def reason_for(group, reasons):
    for entry in reasons:
        if entry["match"].match(group):
            entry["used"] += 1
            return entry["reason"]
    return None


def main():
    parser = argparse.ArgumentParser(description="Check that every ungated register group of a synthesized netlist has a reason")
    parser.add_argument("netlist")
    parser.add_argument("--reasons", default=DEFAULT_REASONS, help="patterns of ungated groups and their reasons")
    options = parser.parse_args()

    problems = []

    def fail(message):
        print(f"FAIL  {message}", flush=True)
        problems.append(message)

    def finish():
        print(f"FAIL  clock_gating: {len(problems)} problem{'s' if len(problems) != 1 else ''} in {options.netlist}")
        return 1

    # Read the netlist and reasons
    print(f"Reading {options.netlist}", flush=True)
    try:
        top, inputs, aliases, cells = read_netlist(options.netlist)
    except NetlistError as error:
        fail(f"netlist {error}")
        return finish()
    try:
        reasons = read_reasons(options.reasons)
    except NetlistError as error:
        fail(f"reasons {error}")
        return finish()
    registers = [(name, pins) for master, name, pins in cells if master.startswith(REGISTER_PREFIXES)]
    gates = [(name, pins) for master, name, pins in cells if master.startswith(GATE_PREFIX)]
    print(f"Read module {top}: {grouped(len(cells))} cells, {grouped(len(registers))} registers, "
          f"{grouped(len(gates))} clock gates", flush=True)
    print(f"Read {len(reasons)} reasons from {options.reasons}", flush=True)
    if not registers or not gates:
        fail(f"netlist {options.netlist} holds {len(registers)} registers and {len(gates)} clock gates")
        return finish()
    for name, pins in gates:
        missing = [pin for pin in GATE_PINS if pin not in pins]
        if missing:
            fail(f"gate {name} lacks pin {', '.join(missing)}")

    # Trace every clock pin
    print("Tracing the register clocks", flush=True)
    tracer = ClockTracer(inputs, aliases, cells)
    groups = defaultdict(lambda: {"bits": 0, "roots": set(), "enable": False})
    totals = defaultdict(lambda: [0, 0])
    untraced = 0
    unparsed = 0
    for name, pins in registers:
        try:
            group, enable = parse_register(name)
        except NetlistError as error:
            unparsed += 1
            if unparsed <= 10:
                fail(f"name {error}")
            continue
        if "CLK" not in pins:
            untraced += 1
            if untraced <= 10:
                fail(f"clock {name} has no clock pin connected")
            continue
        try:
            root, depth = tracer.trace(pins["CLK"])
        except NetlistError as error:
            untraced += 1
            if untraced <= 10:
                fail(f"clock {name}: {error}")
            continue
        for key in ("all", root):
            totals[key][0] += 1
            totals[key][1] += depth > 0
        if depth:
            continue
        entry = groups[group]
        entry["bits"] += 1
        entry["roots"].add(root)
        entry["enable"] |= enable
    if unparsed > 10:
        fail(f"name {unparsed - 10} more register names not parsed")
    if untraced > 10:
        fail(f"clock {untraced - 10} more register clocks not traced")
    if problems:
        return finish()

    # Report the share behind gates
    every, behind = totals["all"]
    core, core_behind = totals["core_clk"]
    lanes = len({lane for name, _ in registers for lane in LANE.findall(name)})
    print()
    print(f"Registers behind clock gates in {options.netlist} ({lanes} lane{'s' if lanes != 1 else ''})")
    print(f"  all registers       {grouped(behind):>7} of {grouped(every):>7}  {share(behind, every)}")
    print(f"  core_clk registers  {grouped(core_behind):>7} of {grouped(core):>7}  {share(core_behind, core)}")
    print(f"  clock gates         {grouped(len(gates)):>7}")
    print()

    # Give every ungated group its reason
    rows = defaultdict(lambda: {"copies": 0, "bits": 0})
    for group, entry in groups.items():
        reason = reason_for(group, reasons)
        if reason is None and entry["bits"] < MIN_BITS:
            reason = SMALL_REASON
        key = (LANE.sub("g_lane[*]", group), entry["bits"], ",".join(sorted(entry["roots"])), entry["enable"], reason)
        rows[key]["copies"] += 1
        rows[key]["bits"] += entry["bits"]

    order = [entry["reason"] for entry in reasons] + [SMALL_REASON, None]
    by_reason = defaultdict(list)
    for key, row in rows.items():
        by_reason[key[4]].append((key, row))
    print(f"Ungated register groups by reason: {grouped(every - behind)} bits in {len(groups)} groups")
    print(f"  {'bits':>11}  {'clock':10}  {'enable':6}  group")
    for reason in sorted(by_reason, key=order.index):
        print()
        print(textwrap.fill(reason or "NO REASON", width=100))
        for (name, bits, roots, enable, _), row in sorted(by_reason[reason], key=lambda item: (item[0][2], -item[1]["bits"], item[0][0])):
            size = f"{row['copies']} x {bits}" if row["copies"] > 1 else str(bits)
            print(f"  {size:>11}  {roots:10}  {'yes' if enable else 'no':6}  {name}")
    print()

    # Judge the unexplained groups
    for entry in reasons:
        if not entry["used"]:
            print(f"WARN  reason pattern {entry['pattern']} matches no ungated group")
    for (name, bits, roots, enable, reason), row in sorted(rows.items(), key=lambda item: item[0][:4]):
        if reason is None and enable:
            size = f"{row['copies']} x {bits}" if row["copies"] > 1 else str(bits)
            fail(f"ungated {name}: {size} bits on {roots} with a load enable and no reason")
        elif reason is None:
            print(f"WARN  ungated {name} has no reason, but it has no load enable to gate it by")
    if problems:
        return finish()
    print(f"PASS  clock_gating: {grouped(behind)} of {grouped(every)} registers ({share(behind, every)}) behind "
          f"{grouped(len(gates))} clock gates, and every ungated group with a load enable has a reason")
    return 0


if __name__ == "__main__":
    sys.exit(main())
