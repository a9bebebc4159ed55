#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from name_order_chains import read_chains, restitch, write_chains

# damage, in database units
NORTH_EGRESS = "egr_data[0]"
SOUTH_RESET = "rst_xs_n"
MOVED_DIE_PORT = "die3_data[64]"
# ten M4 tracks north, still on the west edge and on M4
DIE_PORT_SHIFT = 480
TURNED_SRAM = r"u_dirty.g_lane\[1\].u_ram_low.u_macro"
PLACEMENT_BLOCKAGE = (20000, 60000, 30000, 70000)
ROUTING_BLOCKAGE = ("M3", 70000, 140000, 80000, 150000)
NOTCH = 10.0
NAME_ORDER_CHAIN = 0


def edit_pin(lines, name, change):
    for number, line in enumerate(lines):
        if line.strip().startswith(f"- {name} + NET "):
            for index in range(number + 1, number + 6):
                if re.search(r"\+ (FIXED|PLACED) \(", lines[index]) and "+ LAYER " in lines[index - 1]:
                    lines[index - 1], lines[index] = change(lines[index - 1], lines[index])
                    return
    sys.exit(f"floorplan_rect_bad: no placed pin {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = Path(args.def_file).read_text().splitlines(keepends=True)
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", "".join(lines), re.M)
    if not die:
        sys.exit("floorplan_rect_bad: DEF has no rectangular DIEAREA")
    width, height = (int(value) for value in die.groups())

    # one chain stitched in name order
    old_chains = read_chains(args.chains)
    new_chains = [dict(chain, flops=sorted(chain["flops"])) if chain["index"] == NAME_ORDER_CHAIN else chain
                  for chain in old_chains]
    lines = restitch(lines, old_chains, new_chains)

    # an egress pin on the north edge, rst_xs_n on the south edge as in the L
    edit_pin(lines, NORTH_EGRESS, lambda layer, place: (
        "        + LAYER M5 ( -12 -42 ) ( 12 42 )\n", f"        + FIXED ( {width // 2 + 12} {height - 42} ) N ;\n"))
    edit_pin(lines, SOUTH_RESET, lambda layer, place: (
        "        + LAYER M5 ( -12 -42 ) ( 12 42 )\n", f"        + FIXED ( {width // 3 + 12} 42 ) N ;\n"))

    # a die port off its place in the pin plan
    def shift(layer, place):
        x, y = re.search(r"\( (-?\d+) (-?\d+) \)", place).groups()
        return layer, place.replace(f"( {x} {y} )", f"( {x} {int(y) + DIE_PORT_SHIFT} )")
    edit_pin(lines, MOVED_DIE_PORT, shift)

    # a dirty buffer SRAM turned a quarter
    for number, line in enumerate(lines):
        if line.strip().startswith(f"- {TURNED_SRAM} "):
            lines[number] = re.sub(r"\) \w+ ;", ") E ;", line)
            break
    else:
        sys.exit(f"floorplan_rect_bad: no SRAM {TURNED_SRAM}")

    # a placement blockage and a routing blockage in the core
    added = [f"    - PLACEMENT RECT ( {PLACEMENT_BLOCKAGE[0]} {PLACEMENT_BLOCKAGE[1]} ) "
             f"( {PLACEMENT_BLOCKAGE[2]} {PLACEMENT_BLOCKAGE[3]} ) ;\n",
             f"    - LAYER {ROUTING_BLOCKAGE[0]} RECT ( {ROUTING_BLOCKAGE[1]} {ROUTING_BLOCKAGE[2]} ) "
             f"( {ROUTING_BLOCKAGE[3]} {ROUTING_BLOCKAGE[4]} ) ;\n"]
    for number, line in enumerate(lines):
        header = re.match(r"BLOCKAGES (\d+) ;", line)
        if header:
            lines[number] = f"BLOCKAGES {int(header.group(1)) + len(added)} ;\n"
            lines[number + 1:number + 1] = added
            break
    else:
        end = next(number for number, line in enumerate(lines) if line.startswith("END COMPONENTS"))
        lines[end + 1:end + 1] = [f"BLOCKAGES {len(added)} ;\n"] + added + ["END BLOCKAGES\n"]

    # a notch in the settings
    settings = Path(args.settings).read_text()
    notch = (f"set ::floorplan(notch) {{{width / 1000 - NOTCH:.3f} {height / 1000 - NOTCH:.3f} "
             f"{width / 1000:.3f} {height / 1000:.3f}}}")
    settings, count = re.subn(r"^set ::floorplan\(notch\) .*$", notch, settings, flags=re.M)
    if count != 1:
        sys.exit(f"floorplan_rect_bad: no notch in {args.settings}")

    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / Path(args.def_file).name).write_text("".join(lines))
    (folder / Path(args.settings).name).write_text(settings)
    write_chains(folder / Path(args.chains).name, new_chains)


if __name__ == "__main__":
    main()
