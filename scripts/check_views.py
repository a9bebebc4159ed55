#!/usr/bin/env python3
import argparse
import bisect
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SESSION = os.path.join(HERE, "check_views.tcl")
EPSILON = 0.0005
PERIOD_TOLERANCE = 0.05
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}", flush=True)


def run_session(tool, out, variables, log):
    env = dict(os.environ, OUT=out, **variables)
    with open(log, "w") as stream:
        result = subprocess.run(shlex.split(tool) + [SESSION], env=env, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(out):
        return f"session ended with {result.returncode}, see {log}"
    return None


# outline
# The L's notch is the northeast quarter. The rectangle has none, so its
# notch is an empty box at the northeast corner.

def l_outline(width, height):
    notch_x, notch_y = round(width / 2, 4), round(height / 2, 4)
    polygon = [(0, 0), (width, 0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0, height)]
    return polygon, (notch_x, notch_y, width, height)


def rect_outline(width, height):
    return [(0, 0), (width, 0), (width, height), (0, height)], (width, height, width, height)


def same_polygon(first, second):
    def normal(points):
        points = [(round(x, 3), round(y, 3)) for x, y in points]
        if len(points) > 1 and points[0] == points[-1]:
            points.pop()
        start = points.index(min(points))
        turned = points[start:] + points[:start]
        return min(turned, [turned[0]] + turned[1:][::-1])
    return normal(first) == normal(second)


def edges_of(width, height):
    notch_x, notch_y = round(width / 2, 4), round(height / 2, 4)
    return [("west", 0, 0, 0, height), ("south", 0, 0, width, 0), ("east", width, 0, width, notch_y),
            ("notch south", notch_x, notch_y, width, notch_y), ("notch west", notch_x, notch_y, notch_x, height),
            ("north", 0, height, notch_x, height)]


def rect_edges(width, height):
    return [("west", 0, 0, 0, height), ("south", 0, 0, width, 0), ("east", width, 0, width, height),
            ("north", 0, height, width, height)]


SHAPES = {
    "l": {"noun": "the L", "polygon": "the L polygon", "outline": l_outline, "edges": edges_of},
    "rect": {"noun": "the rectangle", "polygon": "an OVERLAP polygon", "outline": rect_outline, "edges": rect_edges},
}


def edge_of(rect, edges):
    best = None
    for name, x0, y0, x1, y1 in edges:
        if x0 == x1:
            if rect[1] < y0 - EPSILON or rect[3] > y1 + EPSILON:
                continue
            gap = min(abs(rect[0] - x0), abs(rect[2] - x0))
        else:
            if rect[0] < x0 - EPSILON or rect[2] > x1 + EPSILON:
                continue
            gap = min(abs(rect[1] - y0), abs(rect[3] - y0))
        if best is None or gap < best[1]:
            best = (name, gap, (x0, y0, x1, y1))
    return best


# DEF

def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"^DIEAREA (.*?);", text, re.M).group(1)
    die = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = {}
    for entry in section.split(";\n"):
        head = re.match(r"\s*- (\S+) \+ NET \S+", entry)
        if not head:
            continue
        name = head.group(1)
        direction = re.search(r"\+ DIRECTION (\S+)", entry).group(1)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not shapes or not place:
            fail(f"pin {name}: the DEF gives it no placed shape")
            continue
        if place.group(3) != "N":
            fail(f"pin {name}: orientation {place.group(3)} in the DEF is not handled")
            continue
        origin_x, origin_y = int(place.group(1)), int(place.group(2))
        pins[name] = {"direction": direction, "shapes": sorted(
            (layer, tuple(round(value / units, 3) for value in
                          (origin_x + int(x0), origin_y + int(y0), origin_x + int(x1), origin_y + int(y1))))
            for layer, x0, y0, x1, y1 in shapes)}
    return die, pins


# rectangle coverage

def uncovered(region, rects):
    xs = sorted({region[0], region[2]} | {value for rect in rects for value in (rect[0], rect[2])
                                          if region[0] < value < region[2]})
    ys = sorted({region[1], region[3]} | {value for rect in rects for value in (rect[1], rect[3])
                                          if region[1] < value < region[3]})
    covered = bytearray((len(xs) - 1) * (len(ys) - 1))
    for x0, y0, x1, y1 in rects:
        x0, y0, x1, y1 = max(x0, region[0]), max(y0, region[1]), min(x1, region[2]), min(y1, region[3])
        if x1 <= x0 or y1 <= y0:
            continue
        for i in range(bisect.bisect_left(xs, x0), bisect.bisect_left(xs, x1)):
            row = i * (len(ys) - 1)
            for j in range(bisect.bisect_left(ys, y0), bisect.bisect_left(ys, y1)):
                covered[row + j] = 1
    holes = []
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            if not covered[i * (len(ys) - 1) + j]:
                holes.append((xs[i], ys[j], xs[i + 1], ys[j + 1]))
    return holes


def overlaps(first, second):
    return min(first[2], second[2]) - max(first[0], second[0]) > EPSILON and \
        min(first[3], second[3]) - max(first[1], second[1]) > EPSILON


def check_abstract(args, work):
    width, height = args.outline
    shape = SHAPES[args.shape]
    polygon, notch = shape["outline"](width, height)
    edges = shape["edges"](width, height)
    lef = os.path.join(args.views, f"{args.design}.lef")
    if args.shape == "l":
        print(f"abstract {lef}: outline {width} x {height} um less the notch x {notch[0]} to {width}, y {notch[1]} to {height}")
    else:
        print(f"abstract {lef}: outline {width} x {height} um, a rectangle")

    die, def_pins = read_def(args.def_file)
    if len(die) == 2:
        if die != [(0, 0), (width, height)]:
            fail(f"outline: the DEF's DIEAREA is {die}, not the bounding box 0 0 {width} {height}")
        else:
            print("  the DEF's DIEAREA is the bounding box, a rectangle")
    elif not same_polygon(die, polygon):
        fail(f"outline: the DEF's DIEAREA polygon {die} is not {shape['noun']}")

    with open(lef) as stream:
        text = stream.read()
    overlap = re.search(r"LAYER OVERLAP ;\s*POLYGON ([-\d.\s]+);", text)
    # The rectangle's SIZE is its outline, so it needs no OVERLAP polygon.
    if not overlap and args.shape == "rect":
        print("  the LEF's SIZE is the outline, with no OVERLAP polygon")
    elif not overlap:
        fail("outline: the LEF has no OVERLAP polygon")
    else:
        values = [float(value) for value in overlap.group(1).split()]
        if not same_polygon(list(zip(values[0::2], values[1::2])), polygon):
            fail(f"outline: the LEF's OVERLAP polygon {values} is not {shape['noun']}")

    out = os.path.join(work, "abstract.txt")
    log = os.path.join(work, "abstract.log")
    error = run_session(args.tool, out, {"LEF": os.path.abspath(lef), "TECH_LEF": args.tech_lef,
                                          "DESIGN": args.design}, log)
    if error:
        fail(f"abstract: the LEF could not be read, {error}")
        return
    with open(log) as stream:
        for line in stream:
            if re.search(r"ERROR|WARNING", line) and "undefined layer (OVERLAP)" not in line:
                fail(f"abstract: reading gave {line.strip()}")
            elif "undefined layer (OVERLAP)" in line:
                print(f"  note: the technology LEF has no OVERLAP layer, so the reader dropped {shape['polygon']}")

    lef_pins = {}
    obstructions = {}
    with open(out) as stream:
        for line in stream:
            fields = line.split()
            if fields[0] == "size":
                if abs(float(fields[1]) - width) > EPSILON or abs(float(fields[2]) - height) > EPSILON:
                    fail(f"outline: the LEF's size is {fields[1]} x {fields[2]}, not {width} x {height}")
                if fields[3] != "BLOCK":
                    fail(f"abstract: class {fields[3]}, not BLOCK")
            elif fields[0] == "pin":
                pin = lef_pins.setdefault(fields[1], {"direction": fields[2], "use": fields[3], "shapes": []})
                pin["shapes"].append((fields[4], tuple(round(float(value), 3) for value in fields[5:9])))
            elif fields[0] == "obs":
                obstructions.setdefault(fields[1], []).append(tuple(float(value) for value in fields[2:6]))
            else:
                fail(f"abstract: unread line {line.strip()}")

    # pins
    def place(shapes):
        return ", ".join(f"{layer} at the {(edge_of(rect, edges) or ['middle'])[0]} "
                         f"{' '.join(f'{value:.3f}' for value in rect)}" for layer, rect in shapes[:2])
    for name, pin in sorted(def_pins.items()):
        if name not in lef_pins:
            fail(f"pin {name}: in the DEF ({place(pin['shapes'])}) but not in the LEF")
            continue
        got = sorted(lef_pins[name]["shapes"])
        if got != pin["shapes"]:
            fail(f"pin {name}: the LEF has {place(got)}, the DEF {place(pin['shapes'])}")
        if lef_pins[name]["direction"] != pin["direction"]:
            fail(f"pin {name}: direction {lef_pins[name]['direction']} in the LEF, {pin['direction']} in the DEF")
    for name, pin in sorted(lef_pins.items()):
        for layer, rect in pin["shapes"]:
            if overlaps(rect, notch):
                fail(f"pin {name}: a shape on {layer} lies over the notch")
    for name in sorted(set(lef_pins) - set(def_pins)):
        fail(f"pin {name}: in the LEF but not in the DEF")
    for name in ("VDD", "VSS"):
        layers = {layer for layer, _ in lef_pins.get(name, {"shapes": []})["shapes"]}
        if layers != {"M9"}:
            fail(f"pin {name}: on {sorted(layers) or 'no layer'}, not on M9")
    signal_pins = [pin for name, pin in def_pins.items() if name not in ("VDD", "VSS")]
    print(f"  {len(def_pins)} DEF pins, {len(lef_pins)} LEF pins, {len(signal_pins)} of them signals")

    # obstructions
    outline_rects = [rect for rect in ((0, 0, width, notch[1]), (0, notch[1], notch[0], height))
                     if rect[2] > rect[0] and rect[3] > rect[1]]
    for layer, rects in sorted(obstructions.items()):
        for rect in rects:
            if overlaps(rect, notch):
                fail(f"obstruction on {layer} over the notch: {rect}")
                break
            if rect[0] < -EPSILON or rect[1] < -EPSILON or rect[2] > width + EPSILON or rect[3] > height + EPSILON:
                fail(f"obstruction on {layer} outside the outline: {rect}")
                break
    for layer in SIGNAL_LAYERS + ["M8"]:
        rects = obstructions.get(layer, [])
        if not rects:
            fail(f"obstruction: none on {layer}")
            continue
        access = []
        for pin in signal_pins:
            for pin_layer, rect in pin["shapes"]:
                if pin_layer != layer:
                    continue
                found = edge_of(rect, edges)
                if not found:
                    continue
                # an opening may reach 0.1 um past the pin and its way out to the edge
                x0, y0, x1, y1 = found[2]
                reach = (min(rect[0], x0 if x0 == x1 else rect[0]), min(rect[1], y0 if y0 == y1 else rect[1]),
                         max(rect[2], x0 if x0 == x1 else rect[2]), max(rect[3], y0 if y0 == y1 else rect[3]))
                access.append((reach[0] - 0.1, reach[1] - 0.1, reach[2] + 0.1, reach[3] + 0.1))
        open_area = 0.0
        stray = []
        for region in outline_rects:
            for hole in uncovered(region, rects):
                open_area += (hole[2] - hole[0]) * (hole[3] - hole[1])
                if any(hole[0] >= box[0] - EPSILON and hole[1] >= box[1] - EPSILON and
                       hole[2] <= box[2] + EPSILON and hole[3] <= box[3] + EPSILON for box in access):
                    continue
                # Pins less than two pitches apart share one opening, which
                # their boxes must cover together.
                near = [box for box in access if overlaps(box, hole)]
                if any(piece[2] - piece[0] > EPSILON and piece[3] - piece[1] > EPSILON
                       for piece in uncovered(hole, near)):
                    stray.append(hole)
        if stray:
            fail(f"obstruction on {layer} leaves {len(stray)} openings away from the pins, the first {stray[0]}")
        print(f"  {layer}: {len(rects)} obstruction rectangles, {open_area:.3f} um2 of {shape['noun']} left open "
              "for pin access")
    if obstructions.get("M9"):
        print(f"  M9: {len(obstructions['M9'])} obstruction rectangles")


# Liberty

def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    root = {"type": "root", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    for token in re.finditer(r'([A-Za-z_][\w]*)\s*\(([^()]*)\)\s*\{|\}|([A-Za-z_][\w]*)\s*:\s*("[^"]*"|[^;]*?)\s*;'
                             r'|([A-Za-z_][\w]*)\s*\(((?:[^()";]|"[^"]*")*)\)\s*;', text):
        if token.group(1):
            group = {"type": token.group(1), "name": token.group(2).strip().strip('"'), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif token.group(0) == "}":
            stack.pop()
        elif token.group(3):
            stack[-1]["attributes"][token.group(3)] = token.group(4).strip('"')
        else:
            stack[-1]["attributes"][token.group(5)] = token.group(6)
    return root


def numbers(value):
    return [[float(item) for item in row.split(",")] for row in re.findall(r'"([^"]*)"', value)]


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = max(0, min(len(axis) - 2, bisect.bisect_right(axis, value) - 1))
    return index, index + 1, (value - axis[index]) / (axis[index + 1] - axis[index])


def table_value(table, templates, context):
    template = templates.get(table["name"], {})
    axes = []
    for number in ("1", "2"):
        variable = template.get(f"variable_{number}")
        if variable is not None:
            index = table["attributes"].get(f"index_{number}", template.get(f"index_{number}"))
            axes.append((variable, numbers(index)[0]))
    values = numbers(table["attributes"]["values"])
    if not axes:
        return values[0][0]
    if len(axes) == 1:
        values = [[value] for value in values[0]]
        axes.append(("none", [0.0]))
    first = interpolate(axes[0][1], context[axes[0][0]])
    second = interpolate(axes[1][1], context.get(axes[1][0], 0.0))
    low = values[first[0]][second[0]] + (values[first[0]][second[1]] - values[first[0]][second[0]]) * second[2]
    high = values[first[1]][second[0]] + (values[first[1]][second[1]] - values[first[1]][second[0]]) * second[2]
    return low + (high - low) * first[2]


def liberty_arcs(path, slews, loads, clock_ports):
    with open(path) as stream:
        root = liberty_groups(stream.read())
    library = root["groups"][0]
    templates = {group["name"]: group["attributes"] for group in library["groups"] if group["type"] == "lu_table_template"}
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    pins = [group for group in cells[0]["groups"] if group["type"] == "pin"]
    pins += [pin for bus in cells[0]["groups"] if bus["type"] == "bus" for pin in bus["groups"] if pin["type"] == "pin"]
    arcs = {}
    skipped = {}
    for pin in pins:
        for timing in pin["groups"]:
            if timing["type"] != "timing":
                continue
            related = timing["attributes"].get("related_pin", "")
            timing_type = timing["attributes"].get("timing_type", "combinational")
            kind = {"setup_rising": "setup", "hold_rising": "hold",
                    "rising_edge": "early" if "sdf_cond" in timing["attributes"] else "late"}.get(timing_type)
            if timing_type in ("min_pulse_width", "minimum_period", "max_clock_tree_path", "min_clock_tree_path"):
                skipped[timing_type] = skipped.get(timing_type, 0) + 1
                continue
            if kind is None:
                fail(f"arc {pin['name']} {related} {timing_type}: a Liberty arc of a type the check does not time")
                continue
            if related not in clock_ports:
                fail(f"arc {pin['name']} {related} {kind}: related to {related}, which is not a clock port of the mode")
            for table in timing["groups"]:
                transition = {"rise_constraint": "rise", "fall_constraint": "fall",
                              "cell_rise": "rise", "cell_fall": "fall"}.get(table["type"])
                if transition is None:
                    continue
                port_slew = slews.get(pin["name"], {})
                clock_slew = slews.get(related, {})
                late = kind in ("setup", "late")
                # the first load index of the model is its own pin capacitance, so the port load comes on top
                context = {
                    "related_pin_transition": clock_slew.get(("max" if late else "min", "rise"), 0.0),
                    "constrained_pin_transition": port_slew.get(("max" if late else "min", transition), 0.0),
                    "input_net_transition": clock_slew.get(("max" if late else "min", "rise"), 0.0),
                    "total_output_net_capacitance": float(pin["attributes"].get("capacitance", 0.0))
                    + loads.get(pin["name"], 0.0),
                }
                arcs[(pin["name"], related, kind, transition)] = table_value(table, templates, context)
    return arcs, skipped


def read_flat(path):
    arcs = {}
    slews = {}
    clock_ports = {}
    periods = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if fields[0] == "clock":
                clock_ports[fields[1]] = fields[2]
                periods[fields[1]] = float(fields[3])
            elif fields[0] == "port":
                values = [float(value) for value in fields[3:7]]
                slews[fields[1]] = {("max", "rise"): values[0], ("max", "fall"): values[1],
                                    ("min", "rise"): values[2], ("min", "fall"): values[3]}
            elif fields[0] == "arc":
                key = (fields[1], fields[2], fields[3], fields[4])
                value = float(fields[5])
                worse = max if fields[3] in ("setup", "hold", "late") else min
                arcs[key] = worse(arcs[key], value) if key in arcs else value
            else:
                fail(f"flat timing: unread line {line.strip()} in {path}")
    return arcs, slews, clock_ports, periods


def read_constraints(path):
    loads = {}
    periods = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"set_load -pin_load (\S+) \[get_ports (?:\{([^}]+)\}|(\S+))\]", line)
            if match:
                for port in (match.group(2) or match.group(3)).split():
                    loads[port] = float(match.group(1))
            match = re.match(r"create_clock -name (\S+) -period (\S+)", line)
            if match:
                periods[match.group(1)] = float(match.group(2))
    return loads, periods


# The grade sets the period of one clock. The hand-off constraints and the
# flat timing must both show it, because a grade's models alone can equal the
# base grade's.
def check_periods(args, mode, period, flat_periods, handoff_periods):
    handoff = f"{args.design}_{mode}.sdc"
    for clock, value in sorted(handoff_periods.items()):
        if clock not in flat_periods:
            fail(f"clock {mode}: {clock} of {handoff} is not a clock in flat timing")
        elif clock != args.graded_clock and abs(flat_periods[clock] - value) > PERIOD_TOLERANCE:
            fail(f"clock {mode}: {clock} has a period of {value:.1f} ps in {handoff}, "
                 f"{flat_periods[clock]:.1f} ps in flat timing")
    for where, periods in (("flat timing", flat_periods), (handoff, handoff_periods)):
        if args.graded_clock not in periods:
            fail(f"clock {mode}: no clock {args.graded_clock} in {where}")
        elif abs(periods[args.graded_clock] - period) > PERIOD_TOLERANCE:
            fail(f"clock {mode}: {args.graded_clock} has a period of {periods[args.graded_clock]:.1f} ps in {where}, "
                 f"not the grade's {period:.1f}")


def check_timing(args, work):
    libraries = dict(args.corner_libs)
    grade_of = {}
    for name, period, modes in args.grade:
        for mode in modes.split():
            if mode in grade_of:
                fail(f"timing {mode}: given for grade {grade_of[mode]} and grade {name}")
            grade_of[mode] = name
    periods = {name: float(period) for name, period, _ in args.grade}
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for mode in grade_of:
            for corner in args.corners:
                if corner not in libraries:
                    fail(f"timing {mode} {corner}: no libraries given for the corner")
                    continue
                out = os.path.join(work, f"flat_{mode}_{corner}.txt")
                variables = {"LIBS": libraries[corner], "DESIGN": args.design,
                             "NETLIST": os.path.join(args.views, f"{args.design}.v"),
                             "SPEF": os.path.join(args.views, f"{args.design}_{corner}.spef"),
                             "SDC": os.path.join(args.views, "constraints", f"{mode}.sdc")}
                for name in ("NETLIST", "SPEF", "SDC"):
                    if not os.path.exists(variables[name]):
                        fail(f"timing {mode} {corner}: {variables[name]} is missing")
                if os.path.exists(out):
                    os.remove(out)
                jobs[(mode, corner)] = pool.submit(run_session, args.tool, out, variables,
                                                   os.path.join(work, f"flat_{mode}_{corner}.log"))

    grade_worst = {name: (0.0, None) for name in periods}
    grade_compared = {name: 0 for name in periods}
    grade_views = {name: 0 for name in periods}
    periods_checked = set()
    for (mode, corner), job in jobs.items():
        grade = grade_of[mode]
        error = job.result()
        if error:
            fail(f"timing {mode} {corner}: flat timing could not run, {error}")
            continue
        flat, slews, clock_ports, flat_periods = read_flat(os.path.join(work, f"flat_{mode}_{corner}.txt"))
        liberty = os.path.join(args.views, f"{args.design}_{mode}_{corner}.lib")
        if not os.path.exists(liberty):
            fail(f"timing {mode} {corner}: {liberty} is missing")
            continue
        constraints = os.path.join(args.views, f"{args.design}_{mode}.sdc")
        if not os.path.exists(constraints):
            fail(f"timing {mode} {corner}: {constraints} is missing")
            continue
        loads, handoff_periods = read_constraints(constraints)
        if not loads:
            fail(f"timing {mode} {corner}: no port load in the constraints of {mode}")
        if mode not in periods_checked:
            check_periods(args, mode, periods[grade], flat_periods, handoff_periods)
            periods_checked.add(mode)
        modelled, skipped = liberty_arcs(liberty, slews, loads, set(clock_ports.values()))
        worst = (0.0, None)
        for key in sorted(set(flat) | set(modelled)):
            label = f"arc {mode} {corner} {' '.join(key)}"
            if key not in modelled:
                fail(f"{label}: flat timing has it at {flat[key]:.2f} ps, the Liberty lacks it")
            elif key not in flat:
                fail(f"{label}: the Liberty has it at {modelled[key]:.2f} ps, flat timing has no such path")
            else:
                difference = modelled[key] - flat[key]
                if abs(difference) > abs(worst[0]):
                    worst = (difference, key)
                if abs(difference) > args.tolerance:
                    fail(f"{label}: Liberty {modelled[key]:.2f} ps, flat {flat[key]:.2f} ps, off by {difference:+.2f} ps")
        compared = len(set(flat) & set(modelled))
        if not compared:
            fail(f"timing {mode} {corner}: no arc to compare")
        grade_compared[grade] += compared
        grade_views[grade] += 1
        if worst[1] and abs(worst[0]) > abs(grade_worst[grade][0]):
            grade_worst[grade] = (worst[0], (mode, corner) + worst[1])
        worst_text = f"{worst[0]:+.2f} ps at {' '.join(worst[1])}" if worst[1] else "none"
        print(f"timing {mode} {corner}: {args.graded_clock} {flat_periods.get(args.graded_clock, 0.0):.1f} ps, "
              f"{compared} arcs compared, {len(modelled)} in the Liberty, {len(flat)} in flat "
              f"timing, worst difference {worst_text}; not compared: "
              f"{', '.join(f'{count} {name}' for name, count in sorted(skipped.items())) or 'nothing'}", flush=True)

    # worst arc of each grade
    for name, period, modes in args.grade:
        expected = len(modes.split()) * len(args.corners)
        if not expected:
            fail(f"grade {name}: no mode or corner to check")
        elif grade_views[name] != expected:
            fail(f"grade {name}: {grade_views[name]} of {expected} mode and corner views compared")
        difference, key = grade_worst[name]
        worst_text = f"{difference:+.2f} ps at {' '.join(key)}" if key else "none"
        print(f"grade {name} ({args.graded_clock} {float(period):.1f} ps): {grade_views[name]} views, "
              f"{grade_compared[name]} arcs compared, worst difference {worst_text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Holds the hand-off views to the routed layout.")
    parser.add_argument("--views", required=True)
    parser.add_argument("--design", default="bistre_sc")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--outline", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--shape", choices=sorted(SHAPES), default="l",
                        help="l, the release with its notch in the northeast quarter, or rect, the derivative")
    parser.add_argument("--grade", nargs=3, action="append", required=True, metavar=("NAME", "PERIOD", "MODES"),
                        help="a speed grade, the period of the graded clock in ps, and its modes")
    parser.add_argument("--graded-clock", required=True, help="the clock whose period the grade sets")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--corner-libs", nargs=2, action="append", default=[], metavar=("CORNER", "LIBS"))
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--tool", required=True, help="command line of the layout tool, without the script")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    try:
        check_abstract(args, args.work)
        check_timing(args, args.work)
    except Exception as error:
        fail(f"the check stopped: {type(error).__name__}: {error}")
    print(f"views check: {len(failures)} failures, tolerance {args.tolerance} ps")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
