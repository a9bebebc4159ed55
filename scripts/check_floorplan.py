#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

TARGET_UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.03
REGION_LIMIT = 0.90
CHAINS = 16
CORE_CHAINS = 15
# Serpentine stitching over 6 um bands comes to about twice the nearest-neighbour
# tour, because it zigzags across each band.
CHAIN_LENGTH_FACTOR = 3.0
ROW_HEIGHT = 0.27
MACRO_ORIENTS = ("N", "FN")
CHANNELS = {"fakeregfile_128x64": 5.0, "fakeregfile_64x64": 5.0, "fakeram_256x64": 5.5}
SUPPLY_LAYERS = {"M1", "M2", "M5", "M6", "M7", "M8", "M9"}
SIGNAL_LAYERS = ("M2", "M7")
SLVT_LIMIT = 0.25

# regions as shares of the bounding box (x0, y0, x1, y1)
REGIONS = {
    "ingress": (0.0, 0.0, 0.21, 1.0),
    "allocator and crossbar": (0.21, 0.33, 0.48, 0.60),
    "merge logic": (0.21, 0.575, 0.34, 1.0),
    "egress arbiter": (0.36, 0.33, 0.5, 0.5),
    "dirty lanes and free list": (0.21, 0.0, 0.47, 0.33),
    "egress read side": (0.81, 0.25, 1.0, 0.5),
}

# the rectangle's regions
RECT_REGIONS = {
    "ingress": (0.0, 0.0, 0.28, 1.0),
    "allocator and crossbar": (0.28, 0.6, 0.38, 0.76),
    "merge logic": (0.28, 0.24, 0.57, 0.74),
    "egress arbiter": (0.57, 0.22, 0.79, 0.74),
    "dirty lanes and free list": (0.43, 0.74, 0.68, 0.93),
    "egress read side": (0.78, 0.26, 1.0, 0.74),
}

# die port plan, in bands of 130 pins under the north end, with M4 and M6 in
# turn, each on its own tracks (offset, pitch)
DIE_PORT_MARGIN = 2.0
DIE_PORT_TRACKS = (("M4", 0.012, 0.048), ("M6", 0.016, 0.064))
DIE_RESET_DEPTH = 1.0

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"set ::floorplan\((\w+)\) (.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_config(path):
    config = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"export (\w+)\s*=\s*(.*)$", line)
        if match:
            config[match.group(1)] = match.group(2).strip()
    return config


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "special": defaultdict(set)}
    section = None
    statement = []
    for line in Path(path).read_text().splitlines():
        stripped = line.strip()
        if stripped.startswith("END "):
            section = None
            continue
        words = stripped.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
                design["die"] = numbers
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                section = words[0]
            continue
        statement.append(stripped)
        if not stripped.endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if match:
                name, master, status, x, y, orient = match.groups()
                design["components"][name] = (master, float(x), float(y), orient, status)
            else:
                name, master = text.split()[1:3]
                design["components"][name] = (master, None, None, None, "UNPLACED")
        elif section == "PINS":
            match = re.match(r"- (\S+) \+ NET (\S+)", text)
            layer = re.search(r"\+ LAYER (\S+)", text)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if match and place:
                design["pins"][match.group(1)] = (
                    layer.group(1) if layer else None, float(place.group(1)), float(place.group(2)))
            elif match:
                design["pins"][match.group(1)] = (None, None, None)
        elif section == "NETS":
            name = text.split(None, 2)[1]
            design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
        elif section == "SPECIALNETS":
            # a via has one point and a name, a wire two points
            name = text.split(None, 2)[1]
            for layer, shape in re.findall(r"(?:ROUTED|NEW) (\S+) \d+ ([^;]*?)(?= NEW |;|$)", text):
                if shape.count("(") >= 2:
                    design["special"][name].add(layer)
        elif section == "BLOCKAGES":
            numbers = [float(value) for value in re.findall(r"\( (-?\d+) (-?\d+) \)", text) for value in value]
            kind = "PLACEMENT" if "PLACEMENT" in text else re.search(r"LAYER (\S+)", text).group(1)
            design["blockages"].append((kind, numbers))
    return design


def overlaps(a, b, margin=1e-6):
    return a[0] < b[2] - margin and b[0] < a[2] - margin and a[1] < b[3] - margin and b[1] < a[3] - margin


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def manhattan(points):
    return sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))


# The estimate is a greedy nearest-neighbour tour from the chain's first flop.
# It follows clusters of flops wherever units and macros put them, which a
# bound for evenly spread points does not, and shares no band or sort with the
# stitch.
def tour_estimate(points):
    left = list(points[1:])
    here = points[0]
    total = 0.0
    while left:
        nearest = min(range(len(left)),
                      key=lambda index: abs(left[index][0] - here[0]) + abs(left[index][1] - here[1]))
        step = left[nearest]
        total += abs(step[0] - here[0]) + abs(step[1] - here[1])
        left[nearest] = left[-1]
        left.pop()
        here = step
    return total


def on_track(value, offset, pitch):
    return offset + math.floor((value - offset) / pitch + 0.5) * pitch


def pin_at(pins, dbu, name):
    layer, x, y = pins.get(name, (None, None, None))
    if x is None:
        fail(f"pin {name} is missing or not placed")
        return None
    return layer, x / dbu, y / dbu


# The rectangle has no notch, and a routing blockage may only cover an SRAM's
# own pins (the record banks' M5 strips over their pin column).
def check_rectangle(design, dbu, notch, macros):
    if len(design["die"]) != 4:
        fail("die area is a polygon, not a rectangle")
    if (notch[2] - notch[0]) * (notch[3] - notch[1]) > 0:
        fail(f"settings give the rectangle a notch of {notch[2] - notch[0]:.3f} x {notch[3] - notch[1]:.3f} um")
    for kind, box in design["blockages"]:
        box = [value / dbu for value in box]
        if kind != "PLACEMENT" and any(covers(macro_box, box) for _, macro_box, _, _ in macros.values()):
            continue
        where = "placement" if kind == "PLACEMENT" else f"routing on {kind}"
        fail(f"{where} blocked from ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f})")


# die ports and die_reset against the pin plan's rule
def check_die_port_plan(pins, dbu, height):
    expected = {"die_reset": ("M4", on_track(height - DIE_RESET_DEPTH, *DIE_PORT_TRACKS[0][1:]))}
    band = (height - 2 * DIE_PORT_MARGIN) / 8
    for port in range(8):
        names = [f"die{port}_valid"] + [f"die{port}_data[{bit}]" for bit in range(127, -1, -1)] + [f"die{port}_ready"]
        step = band / len(names)
        for index, name in enumerate(names):
            layer, offset, pitch = DIE_PORT_TRACKS[index % 2]
            y = height - DIE_PORT_MARGIN - port * band - step / 2 - index * step
            expected[name] = (layer, on_track(y, offset, pitch))
    for name, (layer, y) in expected.items():
        placed = pin_at(pins, dbu, name)
        if placed and (placed[0] != layer or abs(placed[2] - y) > 0.5 / dbu):
            fail(f"{name} at y {placed[2]:.3f} on {placed[0]}, not at y {y:.3f} on {layer} as the pin plan puts it")


def check_east_edge(pins, dbu, width, band, tolerance):
    names = ["egr_valid", "egr_reset"] + [f"egr_data[{bit}]" for bit in range(256)]
    for name in names + ["clk_xs", "rst_xs_n", "egr_credit"]:
        placed = pin_at(pins, dbu, name)
        if placed and not (placed[0] in ("M4", "M6") and placed[1] >= width - tolerance
                           and band[0] <= placed[2] <= band[1]):
            fail(f"{name} at ({placed[1]:.2f}, {placed[2]:.2f}) on {placed[0]}, "
                 f"not on the east edge in the egress band on M4 or M6")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--after-repair", action="store_true",
                        help="report utilization without holding it to the target, which repair buffers exceed")
    args = parser.parse_args()

    for path in [args.def_file, args.settings, args.config, args.chains] + args.lef:
        if not Path(path).is_file():
            fail(f"missing input {path}")
            sys.exit(1)

    sizes = read_lef_sizes(args.lef)
    settings = read_settings(args.settings)
    config = read_config(args.config)
    design = read_def(args.def_file)
    dbu = design.get("dbu")
    if not dbu or "die" not in design:
        fail("DEF has no UNITS or DIEAREA")
        sys.exit(1)
    shape = settings.get("shape", "l")
    if shape not in ("l", "rect"):
        fail(f"floorplan shape {shape} is neither l nor rect")
        sys.exit(1)
    keys = ("width", "height", "notch", "core", "utilization") + (("egress_band",) if shape == "rect" else ())
    for key in keys:
        if key not in settings:
            fail(f"floorplan settings lack {key}")
            sys.exit(1)

    width = float(settings["width"])
    height = float(settings["height"])
    notch = [float(value) for value in settings["notch"].split()]
    core = [float(value) for value in settings["core"].split()]
    die = [value / dbu for value in design["die"]]
    if abs(die[2] - width) > 0.01 or abs(die[3] - height) > 0.01:
        fail(f"die {die[2]:.3f} x {die[3]:.3f} differs from the floorplan {width} x {height}")

    # flow settings
    if float(settings["utilization"]) != TARGET_UTILIZATION:
        fail(f"floorplan sized at {settings['utilization']}, not {TARGET_UTILIZATION}")
    if (config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER")) != SIGNAL_LAYERS:
        fail(f"routing layers {config.get('MIN_ROUTING_LAYER')} to {config.get('MAX_ROUTING_LAYER')}, "
             f"not {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}")

    # notch keep-out
    notch_box = notch
    if shape == "l":
        blocked = {kind for kind, box in design["blockages"] if covers([v / dbu for v in box], notch_box)}
        for layer in ["PLACEMENT"] + [f"M{index}" for index in range(1, 10)]:
            if layer not in blocked:
                fail(f"notch not blocked on {layer}")
    regions = REGIONS if shape == "l" else RECT_REGIONS

    cell_area = 0.0
    cell_count = 0
    slvt_count = 0
    macro_area = 0.0
    region_area = defaultdict(float)
    macros = {}
    unknown = set()
    for name, (master, x, y, orient, status) in design["components"].items():
        if master not in sizes:
            unknown.add(master)
            continue
        if x is None:
            fail(f"{name} is not placed")
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = (x / dbu, y / dbu, x / dbu + w, y / dbu + h)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        # Global placement leaves cells unlegalized, so a movable cell is judged by its centre, and one
        # whose centre lies within a row of the notch's edge is left to the legalizer.
        if status == "PLACED":
            inner = (notch_box[0] + ROW_HEIGHT, notch_box[1] + ROW_HEIGHT, notch_box[2], notch_box[3])
            if overlaps((centre[0], centre[1], centre[0], centre[1]), inner, margin=0.0):
                fail(f"{name} lies in the notch")
        elif overlaps(box, notch_box):
            fail(f"{name} lies in the notch")
        if master in CHANNELS:
            macros[name] = (master, box, orient, status)
            macro_area += w * h
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        cell_area += w * h
        cell_count += 1
        slvt_count += master.endswith("_SL")
        for region, share in regions.items():
            if share[0] * width <= centre[0] < share[2] * width and share[1] * height <= centre[1] < share[3] * height:
                region_area[region] += w * h
    if unknown:
        fail(f"no LEF size for {', '.join(sorted(unknown))}")

    # outline of the rectangle
    if shape == "rect":
        check_rectangle(design, dbu, notch, macros)

    # utilization
    if shape == "l":
        core_l = (core[2] - core[0]) * (core[3] - core[1]) - (core[2] - notch[0]) * (core[3] - notch[1])
        utilization = (cell_area + macro_area) / core_l
        print(f"utilization over the L  {utilization:.1%} (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
              f"core L {core_l:.0f} um2)")
    else:
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        utilization = (cell_area + macro_area) / core_area
        print(f"utilization of the core {utilization:.1%} (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
              f"core {core_area:.0f} um2)")
    if not args.after_repair and abs(utilization - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"utilization {utilization:.1%} is more than {UTILIZATION_TOLERANCE:.0%} from {TARGET_UTILIZATION:.0%}")
    slvt = slvt_count / cell_count if cell_count else 0.0
    print(f"SLVT cells              {slvt:.1%} of {cell_count}")
    if slvt > SLVT_LIMIT:
        fail(f"SLVT at {slvt:.1%} of the cells, over {SLVT_LIMIT:.0%}")
    for region, share in regions.items():
        box = (share[0] * width, share[1] * height, share[2] * width, share[3] * height)
        free = (box[2] - box[0]) * (box[3] - box[1])
        for master, macro_box, _, _ in macros.values():
            if overlaps(box, macro_box):
                free -= (min(box[2], macro_box[2]) - max(box[0], macro_box[0])) * (
                    min(box[3], macro_box[3]) - max(box[1], macro_box[1]))
        local = region_area[region] / free if free > 0 else 0.0
        print(f"region {region:28} {local:.1%}")
        if local > REGION_LIMIT:
            fail(f"region {region} at {local:.1%}, over {REGION_LIMIT:.0%}")

    # macros
    counts = defaultdict(int)
    for name, (master, box, orient, status) in macros.items():
        counts[master] += 1
        if status != "FIXED":
            fail(f"{name} is {status}, not fixed")
        if orient not in MACRO_ORIENTS:
            fail(f"{name} is placed {orient}, not R0 or MY")
            continue
        pins_west = orient == "N"
        channel = CHANNELS[master]
        edge = box[0] if pins_west else box[2]
        front = (edge - channel, box[1], edge, box[3]) if pins_west else (edge, box[1], edge + channel, box[3])
        if front[0] < core[0] - 0.01 or front[2] > core[2] + 0.01:
            fail(f"{name} pin channel leaves the core")
        for other, (_, other_box, _, _) in macros.items():
            if other != name and overlaps(front, other_box):
                fail(f"{name} pin channel of {channel} um is blocked by {other}")
        if overlaps(front, notch_box):
            fail(f"{name} pin channel runs into the notch")
    for master in CHANNELS:
        if counts[master] != 4:
            fail(f"{counts[master]} {master} placed, 4 expected")

    # pin sides
    pins = design["pins"]
    tolerance = 0.5
    order = []
    for port in range(8):
        names = [f"die{port}_valid", f"die{port}_ready"] + [f"die{port}_data[{bit}]" for bit in range(128)]
        ys = []
        for name in names:
            placed = pin_at(pins, dbu, name)
            if placed is None:
                continue
            layer, x, y = placed
            if x > tolerance or layer not in ("M4", "M6"):
                fail(f"{name} at x {x:.2f} on {layer}, not on the west edge on M4 or M6")
            ys.append(y)
        if ys:
            order.append((min(ys), max(ys)))
    for upper, lower in zip(order, order[1:]):
        if lower[1] >= upper[0]:
            fail("die port groups are not in port order from the north")
            break
    if shape == "l":
        egress = ["egr_valid", "egr_reset"] + [f"egr_data[{bit}]" for bit in range(256)]
        for name in egress:
            placed = pin_at(pins, dbu, name)
            if placed and not (notch[0] <= placed[1] <= width and notch[1] - tolerance <= placed[2] <= notch[1]):
                fail(f"{name} at ({placed[1]:.2f}, {placed[2]:.2f}), not on the notch's south edge")
        for name in ("egr_credit", "clk_xs"):
            placed = pin_at(pins, dbu, name)
            if placed and not (notch[0] - tolerance <= placed[1] <= notch[0] and notch[1] <= placed[2] <= height):
                fail(f"{name} at ({placed[1]:.2f}, {placed[2]:.2f}), not on the notch's west edge")
    else:
        check_die_port_plan(pins, dbu, height)
        band = [float(value) for value in settings["egress_band"].split()]
        check_east_edge(pins, dbu, width, band, tolerance)
    south = ["clk_a", "clk_b", "clk_scan", "rst_core_n", "rst_xs_n", "ccu_rate_req", "ccu_rate_ack",
             "ccu_fabric_rate", "scan_mode", "scan_en"]
    if shape == "rect":
        south.remove("rst_xs_n")
    south += [f"scan_in[{index}]" for index in range(CHAINS)] + [f"scan_out[{index}]" for index in range(CHAINS)]
    for name in south:
        placed = pin_at(pins, dbu, name)
        if placed and placed[2] > tolerance:
            fail(f"{name} at y {placed[2]:.2f}, not on the south edge")

    # supply grid
    for net in ("VDD", "VSS"):
        layers = design["special"].get(net, set())
        if not layers:
            fail(f"{net} has no grid")
        if not SUPPLY_LAYERS <= layers:
            fail(f"{net} grid lacks {', '.join(sorted(SUPPLY_LAYERS - layers))}")
        layer = pins.get(net, (None,))[0]
        if layer != "M9":
            fail(f"{net} pin on {layer}, not M9")

    # scan chains
    chains = []
    for line in Path(args.chains).read_text().splitlines():
        words = line.split()
        if words and words[0] == "chain":
            chains.append({"index": int(words[1]), "clock": words[2], "flops": []})
        elif words and chains:
            chains[-1]["flops"].append(words[0])
    if len(chains) != CHAINS:
        fail(f"{len(chains)} scan chains, {CHAINS} expected")
    connections = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            connections[(inst, pin)] = net
    pin_nets = {name: net for net, terms in design["nets"].items() for inst, name in terms if inst == "PIN"}

    # Repair may put buffers or inverter pairs on a chain, which are followed back.
    def source(net):
        inverted = False
        for _ in range(64):
            drivers = [(inst, design["components"].get(inst, ("",))[0]) for inst, pin in design["nets"].get(net, [])
                       if pin == "Y"]
            drivers = [(inst, master) for inst, master in drivers if master.startswith(("BUF", "HB", "INV"))]
            if not drivers:
                return None if inverted else net
            inst, master = drivers[0]
            inverted ^= master.startswith("INV")
            net = connections.get((inst, "A"))
        return None
    synchronizers = {match.group(1) for name in design["components"]
                     for match in [re.match(r"(.*)\.meta(\\\[\d+\\\])?\$", name)] if match}
    on_chain = set()
    lengths = []
    for chain in chains:
        index = chain["index"]
        expected = "clk_core" if index < CORE_CHAINS else "clk_xs"
        if chain["clock"] != expected:
            fail(f"chain {index} on {chain['clock']}, {expected} expected")
        flops = chain["flops"]
        if not flops:
            fail(f"chain {index} is empty")
            continue
        if index < CORE_CHAINS:
            lengths.append(len(flops))
        previous = pin_nets.get(f"scan_in[{index}]")
        for flop in flops:
            on_chain.add(flop)
            if flop.startswith(("u_rate_mux.", "u_reset_ctrl.")) or any(
                    flop.startswith(path + ".") for path in synchronizers):
                fail(f"chain {index} holds {flop}, which stays off the chains")
            if previous is None or source(connections.get((flop, "SI"))) != previous:
                fail(f"chain {index} is broken at {flop}")
                break
            previous = connections.get((flop, "QN"))
        if source(pin_nets.get(f"scan_out[{index}]")) != previous:
            fail(f"chain {index} does not end on scan_out[{index}]")
        if re.search(r"\.meta(\\\[\d+\\\])?\$", flops[-1]):
            fail(f"chain {index} ends on a synchronizer's first stage")
    scan_flops = {name for name, (master, *_rest) in design["components"].items() if master.startswith("SDFH")}
    if scan_flops - on_chain:
        fail(f"{len(scan_flops - on_chain)} scan flops on no chain, such as {sorted(scan_flops - on_chain)[0]}")
    if lengths and max(lengths) - min(lengths) > max(lengths) // 50 + 1:
        fail(f"clk_core chains from {min(lengths)} to {max(lengths)} flops")
    print(f"scan chains             {len(chains)}, {sum(len(chain['flops']) for chain in chains)} flops")

    # chain order against placement
    worst = None
    for chain in chains:
        places = [design["components"].get(flop, (None, None, None))[1:3] for flop in chain["flops"]]
        if not places or any(place[0] is None for place in places):
            fail(f"chain {chain['index']} has flops without a place, so its order is not measured")
            continue
        points = [(x / dbu, y / dbu) for x, y in places]
        length = manhattan(points)
        estimate = tour_estimate(points)
        if length > CHAIN_LENGTH_FACTOR * estimate:
            fail(f"chain {chain['index']} is {length:.1f} um long against an estimate of {estimate:.1f} um "
                 f"from its flops' places")
        if estimate > 0 and (worst is None or length / estimate > worst[0]):
            worst = (length / estimate, chain["index"])
    if worst:
        print(f"scan chain length       {worst[0]:.2f} times the estimate at most (chain {worst[1]}), "
              f"limit {CHAIN_LENGTH_FACTOR}")
    else:
        fail("no scan chain order was measured")

    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        sys.exit(1)
    print("check_floorplan: passed")


if __name__ == "__main__":
    main()
