import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("ingress", r"g_port\[\d+\]\.", "#4e79a7"),
    ("crossbar", r"u_xbar\.", "#f28e2b"),
    ("record banks", r"g_bank\[\d+\]\.", "#59a14f"),
    ("dirty buffer", r"u_dirty\.", "#b07aa1"),
    ("egress", r"u_(arbiter|fifo)\.", "#e15759"),
    ("registers", r"u_regs\.", "#edc948"),
    ("clocks and resets", r"u_(rate_mux|rate_seq|reset_ctrl)\.", "#76b7b2"),
]
OTHER_COLOR = "#bab0ac"
SRAM_COLOR = "#404040"
WIRE_COLOR = "#d4d4d4"
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    area = re.search(r"^DIEAREA (.*?);", text, re.M).group(1)
    outline = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", area)]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = re.findall(r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", components, re.M)
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    segments = re.findall(r"(?:ROUTED|NEW) M(\d) \( (-?\d+) (-?\d+)(?: \S+)? \) \( (\S+) (\S+)(?: \S+)? \)", nets)
    return units, outline, placed, segments


def main():
    parser = argparse.ArgumentParser(description="small picture of the routed block: units, SRAMs and light wiring")
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--floorplan", help="floorplan settings with the notch (set ::floorplan(notch) {x y x y})")
    parser.add_argument("--width", type=int, default=520)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    units, outline, placed, segments = read_def(args.def_file)
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
        if args.floorplan:
            with open(args.floorplan) as settings:
                notch = re.search(r"floorplan\(notch\) \{(\S+) (\S+) ", settings.read())
            if not notch:
                sys.exit(f"layout_picture: no notch in {args.floorplan}")
            notch_x, notch_y = (round(float(value) * units) for value in notch.groups())
            outline = [(x0, y0), (x1, y0), (x1, notch_y), (notch_x, notch_y), (notch_x, y1), (x0, y1)]

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("bistre_sc")
    layers = {}

    def layer(name):
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0, name)
        return layers[name]

    top.shapes(layer("outline")).insert(db.Polygon([db.Point(x, y) for x, y in outline]))

    # wiring first, so that it is drawn below the cells
    wire_width = int(0.04 * units)
    for _, x, y, x_end, y_end in segments:
        x, y = int(x), int(y)
        x_end = x if x_end == "*" else int(x_end)
        y_end = y if y_end == "*" else int(y_end)
        if (x, y) != (x_end, y_end):
            top.shapes(layer("wires")).insert(db.Path([db.Point(x, y), db.Point(x_end, y_end)], wire_width))

    # Synthesis flattens the logic, so only registers keep their unit's name.
    # Other cells take the unit that most named cells within a few um have.
    cells = []
    missing = set()
    for name, master, x, y, orient in placed:
        if PHYSICAL.match(master) or PHYSICAL.match(name):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
        clean = name.replace("\\", "")
        if master.startswith("fake"):
            key = "SRAMs"
        else:
            key = next((unit for unit, pattern, _ in UNITS if re.match(pattern, clean)), None)
        cells.append((box, key))

    bin_size = 4 * units
    votes = {}
    for box, key in cells:
        if key and key != "SRAMs":
            cell_bin = (box.center().x // bin_size, box.center().y // bin_size)
            votes.setdefault(cell_bin, {}).setdefault(key, 0)
            votes[cell_bin][key] += 1

    def nearest_unit(point):
        column, row = point.x // bin_size, point.y // bin_size
        for radius in range(4):
            tally = {}
            for i in range(column - radius, column + radius + 1):
                for j in range(row - radius, row + radius + 1):
                    for unit, count in votes.get((i, j), {}).items():
                        tally[unit] = tally.get(unit, 0) + count
            if tally:
                return max(tally, key=tally.get)
        return "other"

    counts = {}
    for box, key in cells:
        key = key or nearest_unit(box.center())
        counts[key] = counts.get(key, 0) + 1
        top.shapes(layer(key)).insert(box)
    if missing:
        sys.exit(f"layout_picture: no LEF size for {', '.join(sorted(missing))}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    colors = dict((unit, color) for unit, _, color in UNITS)
    colors.update({"SRAMs": SRAM_COLOR, "other": OTHER_COLOR, "wires": WIRE_COLOR, "outline": "#000000"})
    for name, layer_index in layers.items():
        props = lay.LayerPropertiesNode()
        info = layout.get_info(layer_index)
        props.source = f"{info.layer}/{info.datatype}@{index + 1}"
        color = int(colors[name][1:], 16)
        props.fill_color = color
        # a white frame keeps abutting SRAMs apart
        props.frame_color = 0xFFFFFF if name == "SRAMs" else color
        props.dither_pattern = 1 if name == "outline" else 0
        props.width = {"outline": 2, "SRAMs": 1}.get(name, 0)
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    height = round(args.width * (max(y for _, y in outline) - min(y for _, y in outline))
                   / (max(x for x, _ in outline) - min(x for x, _ in outline)))
    view.save_image(args.image, args.width, height)
    for key in sorted(counts):
        print(f"{key}: {counts[key]} cells")


if __name__ == "__main__":
    main()
