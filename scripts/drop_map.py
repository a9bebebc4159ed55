#!/usr/bin/env python3
"""Where the static drop gathers: the worst cells and a map in tiles, from a
rail's voltage file of the sign-off drop analysis (ir/NET.voltage.csv)."""
import argparse
import csv
import sys
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltage_csv")
    parser.add_argument("--supply", type=float, default=0.7, help="rail voltage (V)")
    parser.add_argument("--ground", action="store_true", help="the file is a ground rail's")
    parser.add_argument("--tile", type=float, default=12.0, help="tile edge (um)")
    parser.add_argument("--worst", type=int, default=10, help="worst cells to list")
    args = parser.parse_args()

    rows = []
    with open(args.voltage_csv, newline="") as handle:
        reader = csv.DictReader(handle)
        needed = {"Instance", "X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            sys.exit(f"drop_map: {args.voltage_csv} lacks the columns {sorted(needed)}")
        for line, row in enumerate(reader, start=2):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (TypeError, ValueError):
                sys.exit(f"drop_map: line {line} can't be read: {row}")
            drop = volts if args.ground else args.supply - volts
            rows.append((drop, x, y, row["Instance"]))
    if not rows:
        sys.exit(f"drop_map: no terminal in {args.voltage_csv}")

    rows.sort(reverse=True)
    worst = rows[0][0]
    print(f"{len(rows)} terminals, worst drop {worst * 1e3:.2f} mV ({100 * worst / args.supply:.3f}%)")
    print("worst cells")
    for drop, x, y, name in rows[: args.worst]:
        print(f"  {drop * 1e3:6.2f} mV  ({x:7.2f}, {y:7.2f})  {name}")

    tiles = defaultdict(float)
    for drop, x, y, _ in rows:
        key = (int(x // args.tile), int(y // args.tile))
        tiles[key] = max(tiles[key], drop)
    columns = max(key[0] for key in tiles) + 1
    lines = max(key[1] for key in tiles) + 1
    print(f"worst drop in each {args.tile:g} um tile (mV), north at the top")
    print("        " + "".join(f"{column * args.tile:6.0f}" for column in range(columns)))
    for line in reversed(range(lines)):
        cells = []
        for column in range(columns):
            value = tiles.get((column, line))
            cells.append("     ." if value is None else f"{value * 1e3:6.1f}")
        print(f"{line * args.tile:6.0f}  " + "".join(cells))


if __name__ == "__main__":
    main()
