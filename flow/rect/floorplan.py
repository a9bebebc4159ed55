#!/usr/bin/env python3
import argparse
import importlib.util
import sys
from pathlib import Path

# the L's constants and readers
L_GENERATOR = Path(__file__).resolve().parents[1] / "floorplan.py"
spec = importlib.util.spec_from_file_location("l_floorplan", L_GENERATOR)
l_plan = importlib.util.module_from_spec(spec)
spec.loader.exec_module(l_plan)

SITE_WIDTH = l_plan.SITE_WIDTH
ROW_HEIGHT = l_plan.ROW_HEIGHT
M4_PITCH = l_plan.M4_PITCH
MACROS = l_plan.MACROS
snap = l_plan.snap

# The rate mux stands at the centroid of the clock sinks of the rectangle's
# first placement (run R1), as shares of the box.
RATE_MUX_SHARE = (0.33, 0.495)

# pin channel between the east FIFO pair and the core's east edge
EAST_CHANNEL = 5.0

# halo of the SRAM grid in flow/pdn.tcl
HALO = 2.0


def placed_area(cells, sizes):
    macro_masters = set(MACROS.values())
    areas = {"cells": 0.0, "scan": 0.0, "macros": 0.0, "flops": 0, "count": 0}
    for master, count in cells.items():
        width, height = sizes[master]
        if master in macro_masters:
            areas["macros"] += count * width * height
            continue
        areas["cells"] += count * width * height
        areas["count"] += count
        twin = l_plan.scan_twin(master)
        if twin:
            areas["flops"] += count
            twin_width, twin_height = sizes[twin]
            areas["scan"] += count * (twin_width * twin_height - width * height)
    return areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--make", required=True, help="make include to write")
    parser.add_argument("--tcl", required=True, help="Tcl settings to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--height", type=float, required=True, help="height of the west edge in um")
    args = parser.parse_args()

    sizes = l_plan.read_sizes(args.lef)
    cells = l_plan.read_cells(args.netlist)
    unknown = sorted(master for master in cells if master not in sizes)
    if unknown:
        sys.exit(f"floorplan: no LEF size for {', '.join(unknown)}")
    for master in MACROS.values():
        if cells.get(master, 0) != 4:
            sys.exit(f"floorplan: {cells.get(master, 0)} {master} found, 4 expected")

    # outline
    # The height is the L's, and the width the least on the grid of two sites
    # that holds the placed area at the starting utilization inside the core margin.
    height = args.height
    if abs(height - snap(height, 2 * ROW_HEIGHT)) > 1e-6:
        sys.exit(f"floorplan: height {height} is off the grid of two rows")
    areas = placed_area(cells, sizes)
    area = areas["cells"] + areas["scan"] + areas["macros"]
    margin = l_plan.CORE_MARGIN
    target = l_plan.TARGET_UTILIZATION
    core_height = height - 2 * margin
    width = snap(area / target / core_height + 2 * margin, 2 * SITE_WIDTH)
    core = (margin, margin, width - margin, height - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    record_w, record_h = sizes[MACROS["record"]]
    fifo_w, fifo_h = sizes[MACROS["fifo"]]
    dirty_w, dirty_h = sizes[MACROS["dirty"]]

    # dirty buffer pairs, lane 0 in the southeast corner and lane 1 in the northeast
    dirty_x = snap(core[2] - l_plan.DIRTY_CHANNEL - 2 * dirty_w, SITE_WIDTH, False)
    dirty_slots = []
    for y in (snap(core[1], M4_PITCH), snap(core[3] - dirty_h, M4_PITCH, False)):
        dirty_slots.append((dirty_x, y, "R0"))
        dirty_slots.append((dirty_x + dirty_w, y, "MY"))

    # egress fifo pairs, stacked between the dirty buffer pairs
    fifo_x = snap(core[2] - EAST_CHANNEL - 2 * fifo_w, SITE_WIDTH, False)
    middle = (core[1] + core[3]) / 2
    fifo_slots = []
    for y in (snap(middle - l_plan.FIFO_CHANNEL / 2 - fifo_h, M4_PITCH, False),
              snap(middle + l_plan.FIFO_CHANNEL / 2, M4_PITCH)):
        fifo_slots.append((fifo_x, y, "R0"))
        fifo_slots.append((fifo_x + fifo_w, y, "MY"))

    # record bank columns about the middle of the west edge, west of the dirty buffer's channel
    def on_m3_track(x):
        return round(snap(x + l_plan.PIN_CENTRE - l_plan.M3_OFFSET, l_plan.M3_PITCH, False)
                     + l_plan.M3_OFFSET - l_plan.PIN_CENTRE, 4)

    # A macro grid's halo that ends on a rail leaves that rail without a via
    # to the straps, so the columns step down the M4 pitch until both halo
    # edges lie between rails.
    def clear_of_rails(y):
        for edge in (y - HALO, y + 2 * record_h + HALO):
            rows = (edge - core[1]) / ROW_HEIGHT
            if abs(rows - round(rows)) * ROW_HEIGHT < 0.05:
                return False
        return True

    east_x = on_m3_track(dirty_x - l_plan.DIRTY_CHANNEL - 12.0 - record_w)
    west_x = on_m3_track(east_x - l_plan.BANK_CHANNEL - record_w)
    bank_y = snap(middle - record_h, M4_PITCH, False)
    while not clear_of_rails(bank_y):
        bank_y = round(bank_y - M4_PITCH, 4)
    record_slots = []
    for column_x in (west_x, east_x):
        for row in (1, 0):
            record_slots.append((column_x, round(bank_y + row * record_h, 4), "R0"))

    if west_x < core[0] + 35:
        sys.exit("floorplan: record banks reach into the ingress column")
    if fifo_x < dirty_x + 2.0:
        sys.exit("floorplan: egress fifo leaves the dirty buffer's pin channel no room")
    dirty_top = dirty_slots[0][1] + dirty_h
    if fifo_slots[0][1] < dirty_top + 2.0 or fifo_slots[2][1] + fifo_h > dirty_slots[2][1] - 2.0:
        sys.exit("floorplan: egress fifo collides with the dirty buffer")

    rate_mux = (RATE_MUX_SHARE[0] * width, RATE_MUX_SHARE[1] * height)

    Path(args.make).write_text(
        f"export DIE_AREA = 0 0 {width:.3f} {height:.3f}\n"
        f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n"
    )

    # The L's hooks read a notch. The rectangle has none, so it is given as an
    # empty box at the northeast corner.
    lines = [
        "set ::floorplan(shape) rect",
        f"set ::floorplan(width) {width:.3f}",
        f"set ::floorplan(height) {height:.3f}",
        f"set ::floorplan(notch) {{{width:.3f} {height:.3f} {width:.3f} {height:.3f}}}",
        f"set ::floorplan(core) {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}}",
        f"set ::floorplan(utilization) {target}",
        f"set ::floorplan(rate_mux) {{{rate_mux[0]:.3f} {rate_mux[1]:.3f}}}",
        f"set ::floorplan(egress_band) {{{fifo_slots[0][1] - 10.0:.3f} {fifo_slots[2][1] + fifo_h + 10.0:.3f}}}",
    ]
    for kind, slots in (("record", record_slots), ("fifo", fifo_slots), ("dirty", dirty_slots)):
        lines.append(f"set ::floorplan({kind}_master) {MACROS[kind]}")
        text = " ".join(f"{{{x:.3f} {y:.3f} {orient}}}" for x, y, orient in slots)
        lines.append(f"set ::floorplan({kind}_slots) {{{text}}}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    report = [
        f"netlist                {args.netlist}",
        f"standard cells         {areas['count']}",
        f"flops to swap          {areas['flops']}",
        f"cell area um2          {areas['cells']:.1f}",
        f"scan swap adds um2     {areas['scan']:.1f}",
        f"macro area um2         {areas['macros']:.1f}",
        f"placed area um2        {area:.1f}",
        f"rectangle um           {width:.3f} x {height:.3f}",
        f"die area um2           {width * height:.1f}",
        f"core area um2          {core_area:.1f}",
        f"utilization            {area / core_area:.1%}",
    ]
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
