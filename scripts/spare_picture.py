# Picture of the spare clusters in the layout

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
CLUSTER_MARGIN_UM = 8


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
    parser.add_argument("--spares", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    options = parser.parse_args()

    # Read the cell sizes and the spare list
    sizes = read_sizes(options.lef)
    with open(options.spares) as source:
        rows = [line.rstrip("\n").split("\t") for line in source]
    if not rows or rows[0][:4] != ["instance", "master", "role", "cluster"]:
        sys.exit(f"picture: {options.spares} is no spare list")
    cluster_of = {row[0]: row[3] for row in rows[1:]}

    # Draw every placed cell as a box, the spares on a layer of their own
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spares")
    layers = {kind: layout.layer(number, 0) for kind, number in
              (("cell", 1), ("macro", 2), ("spare", 3), ("die", 4), ("cluster", 5))}
    clusters = {}
    placed = 0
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
            if name in cluster_of:
                kind = "spare"
                placed += 1
                cluster = cluster_of[name]
                clusters[cluster] = clusters.get(cluster, db.Box()) + box
            elif master.startswith("RM_"):
                kind = "macro"
            elif master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
                continue
            else:
                kind = "cell"
            top.shapes(layers[kind]).insert(box)
    if placed != len(cluster_of):
        sys.exit(f"picture: found {placed} of the {len(cluster_of)} listed spares in {options.def_path}")

    # Frame each cluster, larger than drawn so that it shows at this scale
    margin = CLUSTER_MARGIN_UM * 1000
    for box in clusters.values():
        top.shapes(layers["cluster"]).insert(box.enlarged(margin, margin))

    # Save the picture with the spares and their clusters in red
    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("spares").cell_index(), index)
    for kind, color, frame in (("die", 0xffffff, 0x000000), ("macro", 0x4060a0, 0x4060a0),
                               ("cell", 0xb0b0b0, 0xb0b0b0), ("spare", 0xff0000, 0xff0000),
                               ("cluster", 0xffffff, 0xff0000)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[kind]).layer}/0@{index + 1}"
        properties.fill_color = color
        properties.frame_color = frame
        properties.dither_pattern = 1 if kind == "cluster" else 0
        properties.width = 3 if kind == "cluster" else 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    box = top.bbox()
    height = round(options.width * box.height() / box.width())
    view.save_image(options.out, options.width, height)
    print(f"picture: {placed} spares in {len(clusters)} clusters marked, wrote {options.out}")


main()
