#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

EXCLUDED = {"TAPCELL": "tap", "FILLER": "fill", "DECAP": "decap"}
MACROS = ("fakeram", "fakeregfile")
FOLLOWED = ("BUF", "HB", "INV")
SPARES = re.compile(r"spare_\d+_\w+$")
SPARE_OUTPUTS = ("Y", "QN")
# height of the kit's one site, for the area of the rows
ROW_HEIGHT_UM = 0.27

# origins in table order, each with the instance names that mark it
ORIGINS = [
    ("logic from synthesis", None),
    ("tie cells", None),
    ("hold buffers", re.compile(r"hold(_fix_)?\d+$")),
    ("timing repair", re.compile(
        r"(rebuffer|split|wire|max_cap|max_length|input|output|remap|load_slew|fanout|clone|place|gate_clone)\d+$")),
    ("clock tree buffers", re.compile(r"(clkbuf_\S+|clkload\d+|cts_\S+|sram_clock_\d+_\w*buffer)$")),
    ("full adders split by the ECO", re.compile(r"_\d+__(carry|half_sum|sum)$")),
    ("scan", re.compile(r"(scan_|lockup)\S*$")),
    ("spare cells", SPARES),
]


class DefError(Exception):
    pass


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[master] = float(words[1]) * float(words[3].rstrip(";"))
                master = None
    if not sizes:
        raise DefError("no cell size in the LEF files")
    return sizes


# A spare cluster's own tie cells count with the spares.
def origin(name, master):
    if master.startswith("TIE") and not SPARES.match(name):
        return "tie cells"
    for label, pattern in ORIGINS:
        if pattern and pattern.match(name):
            return label
    return "logic from synthesis"


def statements(path):
    section = None
    pending = []
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if section is None:
                words = stripped.split()
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                    yield section, "HEADER", words, number
                elif words[0] in ("UNITS", "ROW"):
                    yield None, words[0], words, number
                continue
            if stripped.startswith("END ") and not pending:
                section = None
                continue
            if not pending:
                start = number
            pending.append(stripped)
            if stripped.endswith(";"):
                yield section, " ".join(pending), None, start
                pending = []


def wire_length(tokens):
    total = 0
    previous = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            previous = None
            index += 2
            continue
        if token == "RECT":
            index += 6
            continue
        if token == "VIRTUAL":
            previous = None
            index += 1
            continue
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) not in (2, 3):
                raise DefError(f"routing point {' '.join(tokens[index:end + 1])}")
            x = previous[0] if values[0] == "*" and previous else int(values[0])
            y = previous[1] if values[1] == "*" and previous else int(values[1])
            if previous is not None:
                total += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
            index = end + 1
            continue
        if token in ("MASK", "STYLE", "TAPERRULE", "SHAPE"):
            index += 2
            continue
        index += 1
    return total


def read_def(path):
    design = {"dbu": None, "components": {}, "pins": {}, "nets": {}, "net_of": {}, "routed": {}, "sections": set(),
              "row_sites": []}
    components = design["components"]
    for section, text, words, number in statements(path):
        if text == "UNITS":
            design["dbu"] = float(words[3])
            continue
        if text == "ROW":
            match = re.search(r"DO (\d+) BY (\d+) STEP (\d+) (\d+)", " ".join(words))
            if not match:
                raise DefError(f"line {number}: cannot read row '{' '.join(words)[:80]}'")
            columns, rows, step_x, _ = (int(value) for value in match.groups())
            design["row_sites"].append(columns * rows * step_x)
            continue
        if text == "HEADER":
            design["sections"].add(section)
            if section == "COMPONENTS":
                design["declared"] = int(words[1])
            continue

        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+)(.*);$", text)
            if not match:
                raise DefError(f"line {number}: cannot read component '{text[:80]}'")
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            if place:
                components[name] = (master, int(place.group(2)), int(place.group(3)))
            elif re.search(r"\+ (PLACED|FIXED|COVER)\b", rest):
                raise DefError(f"line {number}: cannot read the place of {name}")
            else:
                components[name] = (master, None, None)

        elif section == "PINS":
            match = re.match(r"- (\S+) ", text)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
            if match:
                design["pins"][match.group(1)] = (int(place.group(1)), int(place.group(2))) if place else None

        elif section == "NETS":
            if "COMPONENTS" not in design["sections"]:
                raise DefError("no COMPONENTS section before NETS")
            tokens = text.rstrip(";").split()
            if len(tokens) < 2 or tokens[0] != "-":
                raise DefError(f"line {number}: cannot read net '{text[:80]}'")
            name = tokens[1]
            terms = []
            index = 2
            while index < len(tokens) and tokens[index] == "(":
                if index + 3 >= len(tokens) or tokens[index + 3] != ")":
                    raise DefError(f"line {number}: cannot read the pins of net {name}")
                terms.append((tokens[index + 1], tokens[index + 2]))
                index += 4
            design["nets"][name] = terms
            scan_in = False
            for inst, pin in terms:
                design["net_of"][(inst, pin)] = name
                if pin == "SI" and components.get(inst, ("",))[0].startswith("SDFH"):
                    scan_in = True
            if scan_in:
                wiring = tokens[index:]
                routed = any(word in wiring for word in ("ROUTED", "FIXED", "COVER"))
                try:
                    design["routed"][name] = wire_length(wiring) if routed else None
                except ValueError:
                    raise DefError(f"line {number}: cannot read the wires of net {name}")
    return design


def cell_figures(design, sizes):
    counts = Counter()
    areas = Counter()
    set_aside = Counter()
    unplaced = 0
    for name, (master, x, _) in design["components"].items():
        kind = next((label for prefix, label in EXCLUDED.items() if master.startswith(prefix)), None)
        if kind:
            set_aside[kind] += 1
        elif master.startswith(MACROS):
            set_aside["SRAM"] += 1
        elif x is None:
            unplaced += 1
        else:
            label = origin(name, master)
            counts[label] += 1
            if sizes is not None:
                if master not in sizes:
                    raise DefError(f"no size for {master} of {name} in the LEF files")
                areas[label] += sizes[master]
    table = {label: counts[label] for label, _ in ORIGINS}
    area_table = {label: round(areas[label], 2) for label, _ in ORIGINS} if sizes is not None else None
    total = len(design["components"]) - sum(set_aside.values()) - unplaced
    if sum(table.values()) != total:
        raise DefError("origins do not add up to the placed total")
    return table, area_table, total, dict(set_aside), unplaced


def utilization_figures(design, sizes, cell_area):
    if sizes is None or not design["row_sites"]:
        return None
    rows = sum(design["row_sites"]) / design["dbu"] * ROW_HEIGHT_UM
    macros = 0.0
    for name, (master, _, _) in design["components"].items():
        if master.startswith(MACROS):
            if master not in sizes:
                raise DefError(f"no size for {master} of {name} in the LEF files")
            macros += sizes[master]
    return {"rows_um2": round(rows, 1), "cells_um2": round(cell_area, 1), "macros_um2": round(macros, 1),
            "cells_pct": round(100 * cell_area / rows, 1),
            "with_macros_pct": round(100 * (cell_area + macros) / (rows + macros), 1)}


def tie_figures(design):
    histogram = Counter()
    ports = 0
    for name, (master, *_) in design["components"].items():
        if not master.startswith("TIE"):
            continue
        loads = 0
        for pin in ("H", "L"):
            net = design["net_of"].get((name, pin))
            if net is None:
                continue
            for inst, _ in design["nets"][net]:
                if inst == "PIN":
                    ports += 1
                elif inst != name:
                    loads += 1
        histogram[loads] += 1
    return dict(sorted(histogram.items())), ports


def spare_figures(design):
    kinds = {}
    clusters = {}
    for name, (master, *_) in design["components"].items():
        if not SPARES.match(name):
            continue
        family = re.sub(r"_ASAP7\w*$", "", master)
        kind = kinds.setdefault(family, {"cells": 0} if master.startswith("TIE") else {"cells": 0, "wired": 0})
        kind["cells"] += 1
        if "wired" not in kind:
            continue
        cluster = clusters.setdefault(int(name.split("_")[1]), {"cells": 0, "wired": 0})
        cluster["cells"] += 1
        if any((name, pin) in design["net_of"] for pin in SPARE_OUTPUTS):
            kind["wired"] += 1
            cluster["wired"] += 1
    return dict(sorted(kinds.items())), dict(sorted(clusters.items()))


def chain_figures(design):
    components = design["components"]
    nets = design["nets"]
    net_of = design["net_of"]
    dbu = design["dbu"]

    def place(inst):
        if inst == "PIN":
            return None
        master, x, y = components[inst]
        if x is None:
            raise DefError(f"{inst} ({master}) on a scan chain has no place")
        return x, y

    # Repair may put buffers or inverters on a link, which are followed back to the driving net.
    feeds = {}
    flops = [name for name, (master, *_) in components.items() if master.startswith("SDFH")]
    if not flops:
        raise DefError("no SDFH scan flop in COMPONENTS")
    for flop in flops:
        net = net_of.get((flop, "SI"))
        if net is None:
            continue
        path = []
        for _ in range(64):
            drivers = [inst for inst, pin in nets[net]
                       if pin == "Y" and components.get(inst, ("",))[0].startswith(FOLLOWED)]
            if not drivers or (drivers[0], "A") not in net_of:
                break
            path.append(drivers[0])
            net = net_of[(drivers[0], "A")]
        if net in feeds:
            raise DefError(f"net {net} feeds the scan inputs of both {feeds[net][0]} and {flop}")
        feeds[net] = (flop, path[::-1])
    if not feeds:
        raise DefError("no SI pin of a scan flop is connected")

    chains = []
    reached = set()
    index = 0
    while f"scan_in[{index}]" in design["pins"]:
        port = f"scan_in[{index}]"
        net = net_of.get(("PIN", port))
        point = design["pins"][port]
        if point is None:
            raise DefError(f"{port} has no place")
        length = 0
        count = 0
        while net in feeds and feeds[net][0] not in reached:
            flop, path = feeds[net]
            for inst in path + [flop]:
                here = place(inst)
                length += abs(here[0] - point[0]) + abs(here[1] - point[1])
                point = here
            reached.add(flop)
            count += 1
            net = net_of.get((flop, "QN"))
        chains.append({"chain": index, "flops": count, "manhattan_um": length / dbu})
        index += 1
    if not chains or not reached:
        raise DefError("no chain from a scan_in port reaches a scan flop")

    routed = design["routed"]
    unrouted = sum(length is None for length in routed.values())
    routed_total = None if unrouted == len(routed) else sum(length or 0 for length in routed.values()) / dbu
    return {
        "scan_flops": len(flops),
        "flops_on_chains": len(reached),
        "si_nets": len(routed),
        "si_nets_unrouted": unrouted,
        "si_nets_shared": sum(len(nets[net]) > 2 for net in routed),
        "routed_um": None if routed_total is None else round(routed_total, 1),
        "manhattan_um": round(sum(chain["manhattan_um"] for chain in chains), 1),
        "chains": [dict(chain, manhattan_um=round(chain["manhattan_um"], 1)) for chain in chains],
    }


def report(run, def_file, cells, areas, total, set_aside, unplaced, utilization, ties, tie_ports, spares, scan):
    lines = [f"run {run}, {def_file}", ""]
    lines.append(f"{'placed cells by origin':36} {'cells':>8}" + (f" {'area um2':>10}" if areas else ""))
    for label, count in cells.items():
        area = f" {areas[label]:>10,.1f}" if areas else ""
        lines.append(f"  {label:34} {count:>8,}{area}")
    area = f" {sum(areas.values()):>10,.1f}" if areas else ""
    lines.append(f"  {'placed in all':34} {total:>8,}{area}")
    aside = ", ".join(f"{count:,} {kind}" for kind, count in sorted(set_aside.items()))
    lines.append(f"  not counted: {aside}")
    if unplaced:
        lines.append(f"  not placed: {unplaced:,}")
    lines.append("")

    # The rows leave out the SRAMs and their halos, so the second figure adds
    # the SRAMs to both sides.
    if utilization:
        lines.append(f"{'utilization of the rows':36} {utilization['cells_pct']:>7.1f}%"
                     f"  ({utilization['cells_um2']:,.1f} of {utilization['rows_um2']:,.1f} um2)")
        lines.append(f"{'  with the SRAMs':36} {utilization['with_macros_pct']:>7.1f}%"
                     f"  ({utilization['macros_um2']:,.1f} um2 of SRAMs)")
        lines.append("")

    lines.append(f"{'tie cells by pins driven':36} {'cells':>8}")
    if not ties:
        lines.append("  none")
    for loads, count in ties.items():
        lines.append(f"  {loads:>3} {'pin' if loads == 1 else 'pins':30} {count:>8,}")
    if tie_ports:
        lines.append(f"  ports driven by tie cells: {tie_ports}")
    lines.append("")

    # a spare is used when its output is wired
    kinds, clusters = spares
    lines.append(f"{'spare cells by master':36} {'cells':>8} {'used':>8} {'left':>8}")
    if not kinds:
        lines.append("  none")
    for master, kind in kinds.items():
        used = f"{kind['wired']:>8,} {kind['cells'] - kind['wired']:>8,}" if "wired" in kind else ""
        lines.append(f"  {master:34} {kind['cells']:>8,} {used}".rstrip())
    lines.append("")
    used = {index: cluster for index, cluster in clusters.items() if cluster["wired"]}
    lines.append(f"spare clusters used: {len(used)} of {len(clusters)}, gates and flops used and left")
    for index, cluster in used.items():
        lines.append(f"  cluster {index:<28} {cluster['wired']:>8,} {cluster['cells'] - cluster['wired']:>8,}")
    lines.append("")

    routed = "not routed" if scan["routed_um"] is None else f"{scan['routed_um']:,.1f} um"
    lines.append(f"scan-in wire, {scan['si_nets']:,} nets on SI pins, {scan['si_nets_shared']:,} with other loads too")
    lines.append(f"  {'routed':34} {routed:>12}")
    if scan["routed_um"] is not None and scan["si_nets_unrouted"]:
        lines.append(f"  {'nets not routed':34} {scan['si_nets_unrouted']:>12,}")
    lines.append(f"  {'Manhattan, cell to cell':34} {scan['manhattan_um']:>9,.1f} um")
    lines.append(f"  {'scan flops on chains':34} {scan['flops_on_chains']:>12,} of {scan['scan_flops']:,}")
    lines.append("")

    lines.append(f"{'chain':>5} {'flops':>6} {'Manhattan um':>13}")
    for chain in scan["chains"]:
        lines.append(f"{chain['chain']:>5} {chain['flops']:>6} {chain['manhattan_um']:>13,.1f}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--json")
    parser.add_argument("--run", default="unnamed")
    parser.add_argument("--lef", nargs="+", help="cell LEF files, for the area of each origin")
    args = parser.parse_args()

    if not Path(args.def_file).is_file():
        sys.exit(f"layout_figures: no DEF at {args.def_file}")
    try:
        design = read_def(args.def_file)
        for section in ("COMPONENTS", "NETS"):
            if section not in design["sections"]:
                raise DefError(f"no {section} section")
        if not design["dbu"]:
            raise DefError("no UNITS")
        if len(design["components"]) != design["declared"]:
            raise DefError(f"{len(design['components'])} components read, {design['declared']} declared")
        sizes = read_sizes(args.lef) if args.lef else None
        cells, areas, total, set_aside, unplaced = cell_figures(design, sizes)
        utilization = utilization_figures(design, sizes, sum(areas.values()) if areas else 0.0)
        ties, tie_ports = tie_figures(design)
        spares = spare_figures(design)
        scan = chain_figures(design)
    except DefError as error:
        sys.exit(f"layout_figures: {args.def_file}: {error}")

    print(report(args.run, args.def_file, cells, areas, total, set_aside, unplaced, utilization, ties, tie_ports, spares, scan))
    if args.json:
        figures = {
            "run": args.run,
            "def": args.def_file,
            "cells": cells,
            "area_um2": areas,
            "placed": total,
            "not_counted": set_aside,
            "not_placed": unplaced,
            "utilization": utilization,
            "ties_by_pins": {str(loads): count for loads, count in ties.items()},
            "tie_ports": tie_ports,
            "spares": {"by_master": spares[0], "by_cluster": spares[1]},
            "scan": scan,
        }
        Path(args.json).write_text(json.dumps(figures, indent=2) + "\n")


if __name__ == "__main__":
    main()
