#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
# SRAM pins are 0.024 um wide on M4 and must sit on its tracks, so macros stand on the M4 pitch
M4_PITCH = 0.048
# The record banks' pins end 0.024 um short of a supply bar. The router's access point
# stays within such a pin only where an M3 track passes through its centre.
M3_PITCH = 0.036
M3_OFFSET = 0.009
PIN_CENTRE = 0.012
TARGET_UTILIZATION = 0.52
CORE_MARGIN = 1.08

# pin channels
BANK_CHANNEL = 5.0
FIFO_CHANNEL = 5.0
DIRTY_CHANNEL = 5.5

MACROS = {
    "record": "fakeregfile_128x64",
    "fifo": "fakeregfile_64x64",
    "dirty": "fakeram_256x64",
}


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def read_cells(netlist):
    cells = Counter()
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    for line in Path(netlist).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) not in keywords:
            cells[match.group(1)] += 1
    return cells


def snap(value, grid, up=True):
    steps = value / grid
    steps = math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)
    return round(steps * grid, 4)


def scan_twin(master):
    match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
    if not match:
        return None
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--make", required=True, help="make include to write")
    parser.add_argument("--tcl", required=True, help="Tcl settings to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--outline", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="a frozen bounding box in um, in place of one sized from the netlist")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    cells = read_cells(args.netlist)
    unknown = sorted(master for master in cells if master not in sizes)
    if unknown:
        sys.exit(f"floorplan: no LEF size for {', '.join(unknown)}")

    macro_masters = set(MACROS.values())
    macro_area = 0.0
    cell_area = 0.0
    scan_delta = 0.0
    flops = 0
    for master, count in cells.items():
        width, height = sizes[master]
        if master in macro_masters:
            macro_area += count * width * height
            continue
        cell_area += count * width * height
        twin = scan_twin(master)
        if twin:
            flops += count
            twin_width, twin_height = sizes[twin]
            scan_delta += count * (twin_width * twin_height - width * height)

    for master in MACROS.values():
        if cells.get(master, 0) != 4:
            sys.exit(f"floorplan: {cells.get(master, 0)} {master} found, 4 expected")

    # outline
    placed_area = cell_area + scan_delta + macro_area
    l_area = placed_area / TARGET_UTILIZATION
    side = math.sqrt(l_area / 0.75)
    while not args.outline:
        width = snap(side, 2 * SITE_WIDTH)
        height = snap(side, 2 * ROW_HEIGHT)
        notch_x = round(width / 2, 4)
        notch_y = round(height / 2, 4)
        core = (CORE_MARGIN, CORE_MARGIN, width - CORE_MARGIN, height - CORE_MARGIN)
        core_l_area = (core[2] - core[0]) * (core[3] - core[1]) - (core[2] - notch_x) * (core[3] - notch_y)
        if placed_area / core_l_area <= TARGET_UTILIZATION:
            break
        side += 0.1
    if args.outline:
        width, height = args.outline
        if abs(width - snap(width, 2 * SITE_WIDTH)) > 1e-6 or abs(height - snap(height, 2 * ROW_HEIGHT)) > 1e-6:
            sys.exit(f"floorplan: outline {width} x {height} is off the grid of two sites and two rows")
        notch_x = round(width / 2, 4)
        notch_y = round(height / 2, 4)
        core = (CORE_MARGIN, CORE_MARGIN, width - CORE_MARGIN, height - CORE_MARGIN)
        core_l_area = (core[2] - core[0]) * (core[3] - core[1]) - (core[2] - notch_x) * (core[3] - notch_y)

    record_w, record_h = sizes[MACROS["record"]]
    fifo_w, fifo_h = sizes[MACROS["fifo"]]
    dirty_w, dirty_h = sizes[MACROS["dirty"]]

    # record bank columns
    def on_m3_track(x):
        return round(snap(x + PIN_CENTRE - M3_OFFSET, M3_PITCH, False) + M3_OFFSET - PIN_CENTRE, 4)

    record_slots = []
    east_x = on_m3_track(notch_x - record_w)
    west_x = on_m3_track(east_x - BANK_CHANNEL - record_w)
    for column_x in (west_x, east_x):
        y = core[3]
        for row in range(2):
            y = snap(y - record_h, M4_PITCH, False)
            record_slots.append((column_x, y, "R0"))

    # egress fifo pairs
    fifo_slots = []
    fifo_y = snap(notch_y - fifo_h, M4_PITCH, False)
    x = notch_x + FIFO_CHANNEL
    for pair in range(2):
        fifo_slots.append((snap(x, SITE_WIDTH), fifo_y, "R0"))
        fifo_slots.append((snap(x, SITE_WIDTH) + fifo_w, fifo_y, "MY"))
        x += 2 * fifo_w + 2 * FIFO_CHANNEL

    # dirty buffer pairs
    dirty_slots = []
    dirty_span = 4 * dirty_w + 4 * DIRTY_CHANNEL
    x = core[2] - dirty_span + DIRTY_CHANNEL
    dirty_y = snap(core[1], M4_PITCH)
    for pair in range(2):
        dirty_slots.append((snap(x, SITE_WIDTH, False), dirty_y, "R0"))
        dirty_slots.append((snap(x, SITE_WIDTH, False) + dirty_w, dirty_y, "MY"))
        x += 2 * dirty_w + 2 * DIRTY_CHANNEL

    fifo_top = fifo_y + fifo_h
    dirty_top = dirty_y + dirty_h
    if fifo_y < dirty_top + 2.0:
        sys.exit(f"floorplan: egress fifo (y {fifo_y}) collides with the dirty buffer (top {dirty_top})")
    if dirty_slots[0][0] < core[0] + 35:
        sys.exit("floorplan: dirty buffer reaches into the ingress column")
    if fifo_top > notch_y + 1e-6:
        sys.exit("floorplan: egress fifo crosses the notch")

    Path(args.make).write_text(
        f"export DIE_AREA = 0 0 {width:.3f} {height:.3f}\n"
        f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n"
    )

    lines = [
        f"set ::floorplan(width) {width:.3f}",
        f"set ::floorplan(height) {height:.3f}",
        f"set ::floorplan(notch) {{{notch_x:.3f} {notch_y:.3f} {width:.3f} {height:.3f}}}",
        f"set ::floorplan(core) {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}}",
        f"set ::floorplan(utilization) {TARGET_UTILIZATION}",
        f"set ::floorplan(rate_mux) {{{0.425 * width:.3f} {0.425 * height:.3f}}}",
    ]
    for kind, slots in (("record", record_slots), ("fifo", fifo_slots), ("dirty", dirty_slots)):
        lines.append(f"set ::floorplan({kind}_master) {MACROS[kind]}")
        text = " ".join(f"{{{x:.3f} {y:.3f} {orient}}}" for x, y, orient in slots)
        lines.append(f"set ::floorplan({kind}_slots) {{{text}}}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    report = [
        f"netlist                {args.netlist}",
        f"standard cells         {sum(count for master, count in cells.items() if master not in macro_masters)}",
        f"flops to swap          {flops}",
        f"cell area um2          {cell_area:.1f}",
        f"scan swap adds um2     {scan_delta:.1f}",
        f"macro area um2         {macro_area:.1f}",
        f"placed area um2        {placed_area:.1f}",
        f"L area um2             {l_area:.1f} at {TARGET_UTILIZATION:.0%}",
        f"bounding box um        {width:.3f} x {height:.3f}",
        f"notch um               x {notch_x:.3f} to {width:.3f}, y {notch_y:.3f} to {height:.3f}",
        f"core L area um2        {core_l_area:.1f}",
        f"utilization over L     {placed_area / core_l_area:.1%}",
    ]
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
