# Picture of the ECO's cells in the layout

import argparse
import json
import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    options = parser.parse_args()

    # Read the cell sizes and the ECO's added cells
    sizes = read_sizes(options.lef)
    with open(options.report) as source:
        added = {cell["name"].replace("\\", "") for cell in json.load(source)["added_cells"]}

    # Draw every placed cell as a box, the added ones on a layer of their own
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    layers = {kind: layout.layer(number, 0) for kind, number in (("cell", 1), ("macro", 2), ("added", 3), ("die", 4))}
    found = 0
    with open(options.def_path) as source:
        for line in source:
            if line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                top.shapes(layers["die"]).insert(db.Box(values[0], values[1], values[2], values[3]))
                continue
            match = COMPONENT.match(line)
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            if master not in sizes:
                sys.exit(f"picture: no size for {master}")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = db.Box(int(x), int(y), int(x) + round(width * 1000), int(y) + round(height * 1000))
            if name.replace("\\", "") in added:
                kind = "added"
                found += 1
            elif master.startswith("RM_"):
                kind = "macro"
            elif master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
                continue
            else:
                kind = "cell"
            top.shapes(layers[kind]).insert(box)
    if found != len(added):
        sys.exit(f"picture: found {found} of the {len(added)} added cells in {options.def_path}")

    # Save the picture with the added cells in red, and larger than drawn
    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("eco").cell_index(), index)
    for kind, color, frame in (("die", 0x000000, 0x808080), ("macro", 0x4060a0, 0x4060a0),
                               ("cell", 0xb0b0b0, 0xb0b0b0), ("added", 0xff0000, 0xff0000)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[kind]).layer}/0@{index + 1}"
        properties.fill_color = color
        properties.frame_color = frame
        properties.dither_pattern = 0
        properties.width = 3 if kind == "added" else 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.max_hier()
    view.zoom_fit()
    box = top.bbox()
    height = round(options.width * box.height() / box.width())
    view.save_image(options.out, options.width, height)
    print(f"picture: {found} added cells marked, wrote {options.out}")


main()
