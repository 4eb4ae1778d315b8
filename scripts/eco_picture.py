# Picture of the ECO's spares and wires in the layout

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
USED_HEADER = ["instance", "master", "cluster", "x_um", "y_um", "role"]
ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}
SKIPPED = {"TAPER"}
SKIPPED_WITH_VALUE = {"MASK", "STYLE", "SHAPE", "TAPERRULE"}
WIRE_WIDTH_UM = 2.5
SPARE_MARGIN_UM = 4


def fail(text):
    print(f"picture: FAIL, {text}")
    sys.exit(1)


def read_sizes(lef_paths):
    sizes = {}
    name = None
    for path in lef_paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_used(path):
    with open(path) as source:
        rows = [line.rstrip("\n").split("\t") for line in source]
    if not rows or rows[0] != USED_HEADER:
        fail(f"{path} is no used-spare table")
    return {row[0]: row for row in rows[1:]}


# Read the net names, one a line with anything after the name ignored
def read_nets(path):
    nets = set()
    with open(path) as source:
        for line in source:
            words = line.split()
            if words and not words[0].startswith("#"):
                nets.add(words[0].replace("\\", ""))
    if not nets:
        fail(f"{path} names no net")
    return nets


# Turn one routed net statement into wire segments and via points
def route_shapes(tokens):
    segments = []
    vias = []
    index = 0
    last = None
    drawing = False
    while index < len(tokens):
        token = tokens[index]
        if token in ROUTE_KEYWORDS:
            index += 1
            if token != "NEW" and (index >= len(tokens) or tokens[index] in ("(", "+", ";")):
                continue
            index += 1
            last = None
            drawing = True
        elif not drawing:
            index += 1
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) < 2:
                raise ValueError(f"a point with {len(values)} values")
            x = last[0] if values[0] == "*" and last else int(values[0])
            y = last[1] if values[1] == "*" and last else int(values[1])
            if last is not None and (x, y) != last:
                segments.append((last, (x, y)))
            last = (x, y)
            index = end + 1
        elif token == "RECT":
            index = tokens.index(")", index) + 1
        elif token == "VIRTUAL":
            end = tokens.index(")", index)
            values = tokens[index + 2:end]
            last = (int(values[0]), int(values[1]))
            index = end + 1
        elif token in SKIPPED_WITH_VALUE:
            index += 2
        elif token in SKIPPED:
            index += 1
        elif token in ("+", ";"):
            drawing = False
            index += 1
        else:
            if last is not None:
                vias.append(last)
            index += 1
    return segments, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    options = parser.parse_args()

    # Read the cell sizes, the used spares and the ECO's nets
    sizes = read_sizes(options.lef)
    used = read_used(options.used)
    nets = read_nets(options.nets)

    # Draw every placed cell as a box and the ECO's wires as paths
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    layers = {kind: layout.layer(number, 0) for kind, number in
              (("cell", 1), ("macro", 2), ("used", 3), ("die", 4), ("frame", 5), ("wire", 6), ("via", 7))}
    found = 0
    routed = set()
    section = None
    statement = []
    wire_width = round(WIRE_WIDTH_UM * 1000)
    with open(options.def_path) as source:
        for line in source:
            if line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                top.shapes(layers["die"]).insert(db.Box(values[0], values[1], values[2], values[3]))
                continue
            words = line.split()
            if words and words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                continue
            if words[:1] == ["END"]:
                section = None
                continue
            if section == "COMPONENTS":
                match = COMPONENT.match(line)
                if not match:
                    continue
                name, master, x, y, orient = match.groups()
                if master not in sizes:
                    fail(f"no size for {master}")
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                box = db.Box(int(x), int(y), int(x) + round(width * 1000), int(y) + round(height * 1000))
                name = name.replace("\\", "")
                if name in used:
                    kind = "used"
                    found += 1
                    margin = SPARE_MARGIN_UM * 1000
                    top.shapes(layers["frame"]).insert(box.enlarged(margin, margin))
                elif master.startswith("RM_"):
                    kind = "macro"
                elif master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
                    continue
                else:
                    kind = "cell"
                top.shapes(layers[kind]).insert(box)
            elif section == "NETS":
                statement += words
                if not words or words[-1] != ";":
                    continue
                tokens, statement = statement, []
                if len(tokens) < 2 or tokens[0] != "-" or tokens[1].replace("\\", "") not in nets:
                    continue
                name = tokens[1].replace("\\", "")
                try:
                    segments, vias = route_shapes(tokens[2:])
                except ValueError as problem:
                    fail(f"cannot read the routing of {name}: {problem}")
                routed.add(name)
                for start, end in segments:
                    top.shapes(layers["wire"]).insert(
                        db.Path([db.Point(*start), db.Point(*end)], wire_width, wire_width // 2, wire_width // 2))
                for x, y in vias:
                    top.shapes(layers["via"]).insert(db.Box(x - wire_width, y - wire_width, x + wire_width, y + wire_width))
    if found != len(used):
        fail(f"found {found} of the {len(used)} used spares in {options.def_path}")
    missing = sorted(nets - routed)
    if missing:
        fail(f"{len(missing)} of the ECO's nets are not in {options.def_path}, such as {missing[0]}")

    # Save the picture with the used spares in red and the wires in blue
    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("eco").cell_index(), index)
    for kind, color, frame in (("die", 0xffffff, 0x000000), ("macro", 0x9fb0d0, 0x9fb0d0),
                               ("cell", 0xd0d0d0, 0xd0d0d0), ("wire", 0x0050ff, 0x0050ff),
                               ("via", 0x0050ff, 0x0050ff), ("used", 0xff0000, 0xff0000),
                               ("frame", 0xffffff, 0xff0000)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[kind]).layer}/0@{index + 1}"
        properties.fill_color = color
        properties.frame_color = frame
        properties.dither_pattern = 1 if kind == "frame" else 0
        properties.width = 3 if kind == "frame" else 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    box = top.bbox()
    height = round(options.width * box.height() / box.width())
    view.save_image(options.out, options.width, height)
    print(f"picture: {found} used spares and {len(routed)} nets of the ECO marked, wrote {options.out}")


main()
