#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_LIMIT = 0.25
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
STANDARD_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")

# Tap, fill and decap cells carry no logic and are placed after the check is meant to bind,
# so they are counted apart and kept out of the share.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")

VERILOG_KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign",
    "supply0", "supply1", "tri", "parameter", "localparam", "defparam", "always", "initial",
}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")


class ParseError(Exception):
    pass


def verilog_masters(path):
    masters = []
    modules = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = INSTANCE.match(line)
        if not match:
            if line.lstrip().startswith("module"):
                modules += 1
            elif "_ASAP7_75t_" in line.split("(")[0]:
                raise ParseError(f"{path}:{number}: unparsed cell line")
            continue
        word = match.group(1)
        if word in VERILOG_KEYWORDS:
            if word == "module":
                modules += 1
            continue
        masters.append(word)
    if modules == 0:
        raise ParseError(f"{path}: no module found")
    return masters


def def_masters(path):
    masters = []
    declared = None
    inside = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if text.startswith("COMPONENTS"):
            match = re.match(r"COMPONENTS\s+(\d+)\s*;", text)
            if not match:
                raise ParseError(f"{path}:{number}: unparsed COMPONENTS line")
            declared = int(match.group(1))
            inside = True
            continue
        if not inside:
            continue
        if text.startswith("END COMPONENTS"):
            inside = False
            continue
        if text.startswith("-"):
            fields = text.split()
            if len(fields) < 3:
                raise ParseError(f"{path}:{number}: unparsed component line")
            masters.append(fields[2])
        elif text and not text.startswith("+") and not text.endswith(";") and not text.startswith("#"):
            raise ParseError(f"{path}:{number}: unparsed line in COMPONENTS")
    if declared is None:
        raise ParseError(f"{path}: no COMPONENTS section")
    if inside:
        raise ParseError(f"{path}: COMPONENTS section is not closed")
    if len(masters) != declared:
        raise ParseError(f"{path}: COMPONENTS declares {declared}, {len(masters)} read")
    return masters


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells in a netlist or DEF")
    parser.add_argument("design", type=Path, help="gate-level Verilog (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT)
    arguments = parser.parse_args()

    if arguments.limit > SLVT_LIMIT:
        print(f"FAIL the limit may not exceed {SLVT_LIMIT:.0%}")
        return 1
    if not arguments.design.is_file():
        print(f"FAIL {arguments.design}: no such file")
        return 1
    try:
        if arguments.design.suffix == ".def":
            masters = def_masters(arguments.design)
        else:
            masters = verilog_masters(arguments.design)
    except (ParseError, UnicodeDecodeError) as error:
        print(f"FAIL {error}")
        return 1

    flavors = Counter()
    physical = Counter()
    others = Counter()
    for master in masters:
        match = STANDARD_CELL.match(master)
        if not match:
            others[master] += 1
        elif PHYSICAL_ONLY.match(match.group(1)):
            physical[FLAVORS[match.group(2)]] += 1
        else:
            flavors[FLAVORS[match.group(2)]] += 1

    total = sum(flavors.values())
    if total == 0:
        print(f"FAIL {arguments.design}: no standard cells found")
        return 1
    share = flavors["SLVT"] / total

    print(f"{'flavor':8} {'cells':>8} {'share':>7}")
    for flavor in ("RVT", "LVT", "SLVT"):
        print(f"{flavor:8} {flavors[flavor]:8d} {flavors[flavor] / total:7.1%}")
    print(f"{'total':8} {total:8d}")
    print(f"physical-only cells (not counted): {sum(physical.values())}")
    print(f"other instances (macros, not counted): {sum(others.values())}")
    for master, count in sorted(others.items()):
        print(f"  {master} {count}")

    if share > arguments.limit:
        print(f"FAIL SLVT share {share:.1%} is over {arguments.limit:.0%}")
        return 1
    print(f"PASS SLVT share {share:.1%}, limit {arguments.limit:.0%}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
