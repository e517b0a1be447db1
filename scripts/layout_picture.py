#!/usr/bin/env python3
# Floorplan picture of a placed or routed layout: the cells coloured by the unit that holds them,
# the SRAMs, the bus band and the two stage columns, from the DEF and the kit's LEFs

import argparse
import glob
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ir_map import draw_text, text_width, write_png  # noqa: E402

SCALE = 2.0  # pixels per um
LEGEND_HEIGHT = 50

# Palette indices and colours
COLOURS = {
    "white": (255, 255, 255),
    "black": (0, 0, 0),
    "core": (236, 236, 236),
    "band": (255, 244, 200),
    "column": (250, 200, 120),
    "lane0": (70, 130, 220),
    "lane1": (60, 170, 90),
    "lane2": (170, 90, 200),
    "lane3": (0, 160, 170),
    "lane4": (200, 160, 0),
    "center": (220, 90, 60),
    "bus": (120, 70, 20),
    "clock": (230, 0, 40),
    "other": (150, 150, 150),
    "sram": (90, 90, 110),
    "sram_edge": (30, 30, 40),
}
INDEX = {name: number for number, name in enumerate(COLOURS)}
SKIP = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CLOCK = re.compile(r"(clkbuf|clkload|cts|u_icg)", re.IGNORECASE)
LANE = re.compile(r"^g_lane\\?\[(\d+)\\?\]")
CENTER = re.compile(r"^(u_input|u_output|u_regs|u_reg_port|u_front_seq|u_back_seq|u_tables|u_core_reset|u_reg_reset|u_fabric_reset)\.")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == name:
                    name = None
    if not sizes:
        fail("no cell sizes in the LEFs")
    return sizes


def read_def(path):
    if not os.path.isfile(path):
        fail(f"no DEF {path}")
    units = None
    die = None
    regions = []
    components = []
    section = None
    pending = ""
    with open(path) as handle:
        for line in handle:
            words = line.replace("(", " ").replace(")", " ").split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    values = [float(word) / units for word in words[1:] if word != ";"]
                    die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                elif words[0] == "REGIONS":
                    section = "regions"
                elif words[0] == "COMPONENTS":
                    section = "components"
                continue
            if words[0] == "END":
                if section == "components":
                    break
                section = None
                continue
            if section == "regions" and words[0] == "-":
                values = [float(word) / units for word in words[2:6]]
                regions.append((words[1], values))
            elif section == "components":
                pending += " " + line.strip()
                if not pending.rstrip().endswith(";"):
                    continue
                entry = pending.replace("(", " ").replace(")", " ").split()
                pending = ""
                if entry[0] != "-":
                    fail(f"unread component line in {path}")
                name, master = entry[1], entry[2]
                for status in ("PLACED", "FIXED", "FIRM", "COVER"):
                    if status in entry:
                        at = entry.index(status)
                        x, y = float(entry[at + 1]) / units, float(entry[at + 2]) / units
                        components.append((name, master, x, y, entry[at + 3]))
                        break
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA")
    if not components:
        fail(f"{path} has no placed components")
    return die, regions, components


def unit_of(name):
    if CLOCK.search(name):
        return "clock"
    match = LANE.match(name)
    if match:
        return f"lane{min(int(match.group(1)), 4)}"
    if "through_bus" in name:
        return "bus"
    if CENTER.match(name.replace("\\", "")):
        return "center"
    return "other"


def main():
    parser = argparse.ArgumentParser(description="Floorplan picture of a layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF files or patterns")
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="")
    options = parser.parse_args()

    paths = [path for pattern in options.lef for path in sorted(glob.glob(pattern))]
    if not paths:
        fail("no LEF files")
    sizes = read_lef_sizes(paths)
    die, regions, components = read_def(options.def_file)
    x0, y0, x1, y1 = die
    width = int(round((x1 - x0) * SCALE))
    height = int(round((y1 - y0) * SCALE))
    image = np.full((height + LEGEND_HEIGHT, width), INDEX["white"], dtype=np.uint8)
    plot = image[:height]

    def box(left, bottom, right, top, colour, outline=False):
        c0 = int(np.floor((left - x0) * SCALE))
        c1 = max(c0 + 1, int(np.ceil((right - x0) * SCALE)))
        r0 = int(np.floor((y1 - top) * SCALE))
        r1 = max(r0 + 1, int(np.ceil((y1 - bottom) * SCALE)))
        c0, r0 = max(c0, 0), max(r0, 0)
        c1, r1 = min(c1, width), min(r1, height)
        if outline:
            plot[r0:r1, c0] = colour
            plot[r0:r1, c1 - 1] = colour
            plot[r0, c0:c1] = colour
            plot[r1 - 1, c0:c1] = colour
        else:
            plot[r0:r1, c0:c1] = colour

    box(x0, y0, x1, y1, INDEX["core"])
    columns = [values for name, values in regions if name.startswith("bus_stage")]
    fences = [values for name, values in regions if not name.startswith("bus_stage")]
    if columns:
        band_bottom = min(values[1] for values in columns)
        band_top = max(values[3] for values in columns)
        box(x0, band_bottom, x1, band_top, INDEX["band"])
    for left, bottom, right, top in columns:
        box(left, bottom, right, top, INDEX["column"])

    counts = {}
    macros = []
    for name, master, x, y, orientation in components:
        if SKIP.match(master):
            continue
        if master not in sizes:
            fail(f"no LEF size for {master}")
        w, h = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            w, h = h, w
        if master.startswith("fakeram"):
            macros.append((x, y, x + w, y + h, master))
            continue
        unit = unit_of(name)
        counts[unit] = counts.get(unit, 0) + 1
        box(x, y, x + w, y + h, INDEX[unit])
    for left, bottom, right, top in fences:
        box(left, bottom, right, top, INDEX["black"], outline=True)
    for left, bottom, right, top, master in macros:
        box(left, bottom, right, top, INDEX["sram"])
        box(left, bottom, right, top, INDEX["sram_edge"], outline=True)
        label = master.replace("fakeram7_", "")
        if text_width(label, 1) < (right - left) * SCALE - 4:
            column = int((left - x0) * SCALE + ((right - left) * SCALE - text_width(label, 1)) / 2)
            row = int((y1 - (bottom + top) / 2) * SCALE) - 3
            draw_text(plot, column, row, label, colour=INDEX["white"], scale=1)
    box(x0, y0, x1, y1, INDEX["black"], outline=True)

    # Legend
    x = 4
    y = height + 6
    entries = [("lane0", "lane 0"), ("lane1", "lane 1"), ("lane2", "lane 2"), ("lane3", "lane 3"), ("lane4", "lane 4"),
               ("center", "center units"), ("bus", "bus stages"), ("clock", "clock tree"), ("other", "unnamed logic"),
               ("sram", "SRAM"), ("band", "bus band"), ("column", "stage column")]
    if fences:
        entries.append(("black", "fence outline"))
    for colour, label in entries:
        if colour.startswith("lane") and colour not in counts:
            continue
        if x + 14 + text_width(label, 1) > width - 4:
            x = 4
            y += 14
        image[y:y + 10, x:x + 10] = INDEX[colour]
        x = draw_text(image, x + 14, y + 2, label, colour=INDEX["black"], scale=1) + 10
    if options.title:
        draw_text(image, 4, y + 16, options.title, colour=INDEX["black"], scale=1)

    colours = np.zeros((256, 3), dtype=np.uint8)
    for name, number in INDEX.items():
        colours[number] = COLOURS[name]
    os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
    write_png(options.out, image, colours)
    placed = sum(counts.values())
    print(f"Wrote {options.out}: {width} x {height + LEGEND_HEIGHT} px, {placed} cells, {len(macros)} SRAMs, "
          f"{len(columns)} stage columns, {len(fences)} fences")


if __name__ == "__main__":
    main()
