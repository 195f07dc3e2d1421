#!/usr/bin/env python3
"""Derive the die, core, pad positions, macro places and unit regions of gravina_pda."""

import argparse
import math
import re
import sys
from pathlib import Path

TARGET_UTILIZATION = 0.53

# ring build-up from the core edge outwards, um
CORE_TO_PAD = 80.0
PAD_WIDTH = 80.0
PAD_GAP = 5.0

# placement grid of the standard-cell rows
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MANUFACTURING_GRID = 0.005

# north-east corner kept free for the analog monitor
MONITOR = 250.0

# plan coordinates below are given for this core side
PLAN_CORE = 1750.0

# macros keep off the east edge, where the output stage sits in 24 um fences
# beside its pads, with room for the rows' halo
EAST_CHANNEL = 30.0

# scan adds the difference to the scan twin of each flip-flop; placement
# repair and tie cells add about 8% on top, the clock tree and hold buffers
# about 7% more
SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
TREE_AND_REPAIR = 0.15


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def snap_down(value, step):
    return math.floor(round(value / step, 6)) * step


def liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        for line in open(path, errors="replace"):
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
                cell = None
    return areas


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def supply_bands(path, cell):
    """Offsets from the macro's lower edge of two Metal5 stripe pairs: one over
    the VDD! pins at the pin edge and one over the VDDARRAY! pins."""
    text = Path(path).read_text()
    macro = re.search(rf"MACRO\s+{cell}\b(.*?)END\s+{cell}", text, re.S).group(1)
    height = float(re.search(r"SIZE\s+[\d.]+\s+BY\s+([\d.]+)", macro).group(1))

    def rects(pin):
        body = re.search(rf"PIN {re.escape(pin)}\s(.*?)END {re.escape(pin)}", macro, re.S).group(1)
        return [tuple(map(float, r)) for r in re.findall(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", body)]

    vdd_top = min(r[3] for r in rects("VDD!") if r[3] < height)
    array_bottom = min(r[1] for r in rects("VDDARRAY!"))
    # a pair is VDD and VSS, 4 um wide at a 6 um step; two pairs take 22 um
    pairs = 22.0
    band_vdd = max(2.0, 0.5 * (vdd_top - pairs))
    band_array = array_bottom + 10.0
    if band_vdd + pairs > vdd_top or band_array + pairs > height:
        sys.exit(f"floorplan: no room for the supply bands of {cell}")
    return height, band_vdd, band_array


def netlist_cells(path):
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
    for line in open(path):
        match = pattern.match(line)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def pad_order(spec):
    """Pad names per edge from the pad order table of the specification."""
    text = Path(spec).read_text()
    table = text[text.index(".. list-table:: Pad order"):]
    edges = {}
    for match in re.finditer(r"\*\s+-\s+(West|East|South|North)\s+\((\d+)\)\s*\n\s+-\s+(.+)", table):
        names = []
        for item in match.group(3).split(","):
            item = item.strip()
            span = re.fullmatch(r"(\w*?)(\d+) to (\d+)", item)
            if span:
                names += [f"{span.group(1)}{bit}" for bit in range(int(span.group(2)), int(span.group(3)) + 1)]
            else:
                names.append(item)
        if len(names) != int(match.group(2)):
            sys.exit(f"pad order: {match.group(1)} lists {len(names)} pads, the heading says {match.group(2)}")
        edges[match.group(1).lower()] = names
    if sorted(edges) != ["east", "north", "south", "west"]:
        sys.exit("pad order: the specification's table lacks an edge")
    return edges


def spread(count, start, end, width=PAD_WIDTH):
    """Pad origins spread evenly over [start, end] with whole-um gaps."""
    gap = math.floor((end - start - count * width) / (count + 1))
    return [start + gap + i * (width + gap) for i in range(count)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spec", required=True)
    parser.add_argument("--io-offset", type=float, required=True, help="bond pad size plus seal ring offset")
    parser.add_argument("--pad-height", type=float, required=True, help="depth of the pad cells")
    parser.add_argument("--core", type=float, default=0.0, help="fixed core side, um")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--mk", required=True)
    args = parser.parse_args()

    areas = liberty_areas(args.liberty)
    sizes = lef_sizes(args.lef)
    counts = netlist_cells(args.netlist)

    std_area = 0.0
    macro_area = 0.0
    scan_area = 0.0
    flops = 0
    for cell, count in counts.items():
        if cell in sizes:
            macro_area += count * sizes[cell][0] * sizes[cell][1]
        elif cell.startswith("sg13g2_IOPad"):
            continue
        elif cell in areas:
            std_area += count * areas[cell]
            if cell in SCAN_TWIN:
                flops += count
                scan_area += count * (areas[SCAN_TWIN[cell]] - areas[cell])
        else:
            sys.exit(f"floorplan: no area for cell {cell}")
    placed_area = (std_area + scan_area) * (1.0 + TREE_AND_REPAIR)
    monitor_area = MONITOR * MONITOR

    print(f"standard cells after synthesis  {std_area:12.0f} um2")
    print(f"scan twins of {flops:6d} flip-flops {scan_area:12.0f} um2")
    print(f"tree, hold and repair {TREE_AND_REPAIR:.0%}      {(std_area + scan_area) * TREE_AND_REPAIR:12.0f} um2")
    print(f"standard cells when placed      {placed_area:12.0f} um2")
    print(f"macros                          {macro_area:12.0f} um2")
    print(f"monitor keep-out                {monitor_area:12.0f} um2")

    needed = (placed_area + macro_area) / TARGET_UTILIZATION + monitor_area
    square = 30.24  # least common multiple of site width and row height
    derived = round(math.sqrt(needed) / square) * square
    core = args.core if args.core > 0 else derived
    utilization = (placed_area + macro_area) / (core * core - monitor_area)
    print(f"core for {TARGET_UTILIZATION:.0%}                  {math.sqrt(needed):12.1f} um, nearest on the {square} um grid {derived:.2f} um")
    if args.core > 0:
        print(f"core fixed at                   {core:12.2f} um")
    print(f"utilization                     {utilization:12.1%}")

    # offsets from the die edge, on the site and row grid
    margin = args.io_offset + args.pad_height + CORE_TO_PAD
    core_x = snap_up(margin, SITE_WIDTH)
    core_y = snap_up(margin, ROW_HEIGHT)
    die = core + 2 * core_y
    print(f"die {die:.2f} um square, core at x {core_x:.2f} y {core_y:.2f}")

    scale = core / PLAN_CORE

    def x_at(value):
        return core_x + snap_down(value, SITE_WIDTH)

    def y_at(value):
        return core_y + snap_down(value, ROW_HEIGHT)

    queue_width, queue_height = sizes["RM_IHPSG13_1P_512x32_c2_bm_bist"]
    merge_width, merge_height = sizes["RM_IHPSG13_1P_256x64_c2_bm_bist"]
    buffer_width, buffer_height = sizes["RM_IHPSG13_2P_512x32_c2_bm_bist"]

    macros = []
    regions = []

    # lane streets with their queue banks on top, pins facing down
    pitch = 385.0 * scale
    for lane in range(4):
        street_y = 20.0 * scale + lane * pitch
        street_height = pitch - queue_height - 3.66 * scale
        bank_y = street_y + street_height
        macros.append((f"u_core/u_queue{lane}_bank0/u_sram", x_at(0.0), y_at(bank_y), "R0"))
        macros.append((f"u_core/u_queue{lane}_bank1/u_sram", x_at(420.0), y_at(bank_y), "R0"))
        regions.append((f"lane{lane}", 0.0, street_y, 840.0, bank_y))

    # merger between its two banks, east of the center column
    merge_x = core - EAST_CHANNEL - merge_width
    bank0_y = 20.0 * scale
    bank1_y = 450.0 * scale - merge_height
    macros.append(("u_core/u_merge_bank0/u_sram", x_at(merge_x), y_at(bank0_y), "MX"))
    macros.append(("u_core/u_merge_bank1/u_sram", x_at(merge_x), y_at(bank1_y), "R0"))
    column = merge_x - 840.0
    regions.append(("merger", merge_x, bank0_y + merge_height, core - EAST_CHANNEL, bank1_y))

    # aligner, encoder and output link band, output buffer above it
    band_y0 = 460.0 * scale
    band_y1 = 800.0 * scale
    split = 960.0 + (core - 960.0) * 0.5
    regions.append(("aligner", 840.0, band_y0, split, band_y1))
    regions.append(("encoder", split, band_y0, core - 60.0, band_y1))
    regions.append(("out_link", core - 60.0, band_y0, core, band_y1 + 140.0 * scale))
    buffer_x = core - EAST_CHANNEL - buffer_width
    buffer_y = 810.0 * scale
    macros.append(("u_core/u_out_buffer/u_sram", x_at(buffer_x), y_at(buffer_y), "R0"))

    # ring, configuration, status and self-test sequencer along the north edge
    regions.append(("north", 0.0, 1560.0 * scale, min(1500.0 * scale, core - MONITOR), core))

    print(f"center column {column:.1f} um wide")
    for name, x, y, orient in macros:
        print(f"  {name:36s} {x - core_x:8.2f} {y - core_y:8.2f} {orient}")

    # pads, origins along each row, south to north and west to east
    edges = pad_order(args.spec)
    row_start = args.io_offset + args.pad_height
    row_end = die - args.io_offset - args.pad_height
    locations = {}
    for edge in ("west", "south", "north"):
        for name, place in zip(edges[edge], spread(len(edges[edge]), row_start, row_end)):
            locations[name] = (edge, place)

    # the output pads stay contiguous at the smallest gap, centred as far as the
    # supply pads below them allow
    east = edges["east"]
    first = east.index("out_data0")
    bus = east[first:first + 13]
    bus_pitch = PAD_WIDTH + PAD_GAP
    center = core_y + 0.5 * (band_y0 + band_y1)
    lowest = row_start + PAD_GAP + first * bus_pitch
    bus_start = max(lowest, math.floor(center - 6.5 * bus_pitch))
    for name, place in zip(east[:first], spread(first, row_start, bus_start - PAD_GAP + PAD_WIDTH * 0)):
        locations[name] = ("east", place)
    for index, name in enumerate(bus):
        locations[name] = ("east", bus_start + index * bus_pitch)
    rest = east[first + 13:]
    top = bus_start + 13 * bus_pitch
    for name, place in zip(rest, spread(len(rest), top, row_end)):
        locations[name] = ("east", place)
    if locations[rest[-1]][1] + PAD_WIDTH > row_end:
        sys.exit("floorplan: the east pads do not fit")

    with open(args.mk, "w") as out:
        out.write(f"export DIE_AREA = 0 0 {die:.3f} {die:.3f}\n")
        out.write(f"export CORE_AREA = {core_x:.3f} {core_y:.3f} {core_x + core:.3f} {core_y + core:.3f}\n")

    with open(args.tcl, "w") as out:
        out.write(f"set floorplan_core {{{core_x:.3f} {core_y:.3f} {core_x + core:.3f} {core_y + core:.3f}}}\n")
        out.write(f"set floorplan_monitor {{{core_x + core - MONITOR:.3f} {core_y + core - MONITOR:.3f} "
                  f"{core_x + core:.3f} {core_y + core:.3f}}}\n")
        out.write("set floorplan_macros {\n")
        for name, x, y, orient in macros:
            out.write(f"  {{{name} {x:.3f} {y:.3f} {orient}}}\n")
        out.write("}\n")
        out.write("set floorplan_regions {\n")
        for name, x0, y0, x1, y1 in regions:
            out.write(f"  {{{name} {x_at(x0):.3f} {y_at(y0):.3f} {x_at(x1):.3f} {y_at(y1):.3f}}}\n")
        out.write("}\n")
        out.write("set floorplan_sram_grids {\n")
        for cell in sorted(set(c for c in sizes if c.startswith("RM_IHPSG13"))):
            lef = next(path for path in args.lef if cell in Path(path).read_text())
            height, band_vdd, band_array = supply_bands(lef, cell)
            for orient in ("R0", "MX"):
                if orient == "R0":
                    offsets = (band_vdd, band_array)
                else:
                    offsets = (height - band_vdd - 22.0, height - band_array - 22.0)
                out.write(f"  {{{cell} {orient} {{{offsets[0]:.2f} {offsets[1]:.2f}}}}}\n")
        out.write("}\n")
        out.write("set floorplan_pads {\n")
        for name, (edge, place) in locations.items():
            out.write(f"  {{u_pad_{name} {edge} {place:.3f}}}\n")
        out.write("}\n")


if __name__ == "__main__":
    main()
