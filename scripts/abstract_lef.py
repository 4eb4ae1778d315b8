# Abstract obstructions

import argparse
import math
import sys

import klayout.db as db


def note(text):
    print(f"abstract_lef: {text}", flush=True)


def fail(text):
    print(f"abstract_lef: ERROR {text}", flush=True)
    sys.exit(1)


# Read the routing layers, their minimum spacing and the overlap layer
# A spacing table gives its smallest entry, the spacing of two narrow wires.
def read_technology(path):
    layers = []
    spacing = {}
    overlap = None
    grid = None
    name = None
    kind = None
    in_table = False
    with open(path) as stream:
        for line in stream:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "MANUFACTURINGGRID":
                grid = float(words[1])
            elif words[0] == "LAYER" and len(words) == 2 and name is None:
                name = words[1]
                kind = None
            elif name is None:
                continue
            elif words[:2] == ["END", name]:
                if kind == "ROUTING":
                    layers.append(name)
                elif kind == "OVERLAP":
                    overlap = name
                name = None
                in_table = False
            elif words[0] == "TYPE":
                kind = words[1]
            elif kind == "ROUTING" and words[0] == "SPACING" and len(words) == 3:
                spacing[name] = min(spacing.get(name, float(words[1])), float(words[1]))
            elif kind == "ROUTING" and words[0] == "SPACINGTABLE":
                in_table = True
            elif in_table and words[0] == "WIDTH":
                values = [float(word) for word in words[2:] if word != ";"]
                spacing[name] = min([spacing.get(name, values[0])] + values)
                in_table = ";" not in words
    for layer in layers:
        if layer not in spacing:
            fail(f"{path} gives {layer} no spacing")
    if grid is None:
        fail(f"{path} gives no manufacturing grid")
    return layers, spacing, overlap, grid


# Read the drawing and pin datatypes of each layer
def read_layer_map(path):
    datatypes = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 4 or fields[0].startswith("#") or not fields[2].isdigit():
                continue
            purposes = fields[1].split(",")
            if "NET" in purposes or purposes == ["PIN", "LEFPIN"]:
                datatypes.setdefault(fields[0], set()).add((int(fields[2]), int(fields[3])))
    return datatypes


# Split the written abstract around its obstructions and collect the pins
def read_abstract(path):
    with open(path) as stream:
        lines = stream.readlines()
    pins = {}
    pin = None
    layer = None
    obs_start = obs_end = macro_end = None
    macro = size = None
    for number, line in enumerate(lines):
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE" and macro:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = pins.setdefault(words[1], {"rects": []})
        elif words[0] == "LAYER" and (pin is not None or obs_start is not None):
            layer = words[1]
        elif words[0] == "RECT" and pin is not None:
            pin["rects"].append((layer, tuple(float(value) for value in words[1:5])))
        elif words[0] == "POLYGON" and pin is not None:
            fail(f"{path} line {number + 1}: a pin polygon, which this script does not carry")
        elif words[0] == "OBS":
            obs_start = number
        elif words == ["END"] and obs_start is not None and obs_end is None:
            obs_end = number
        elif words[0] == "END" and len(words) == 2 and words[1] == macro:
            macro_end = number
        elif words[0] == "END" and pin is not None and len(words) == 2:
            pin = None
    if macro is None or size is None or macro_end is None:
        fail(f"{path} holds no whole MACRO with a SIZE")
    if obs_start is None:
        head, tail = lines[:macro_end], lines[macro_end:]
    else:
        head, tail = lines[:obs_start], lines[obs_end + 1:]
    return macro, size, pins, head, tail


def box_of(values, dbu):
    return db.DBox(*values).to_itype(dbu)


def micron(value, dbu):
    return f"{value * dbu:.3f}".rstrip("0").rstrip(".")


# Cut a pin's clearance out to the nearest outline edge
# The clearance is the layer's spacing round the pin, widened from the pin to
# the edge, so the chip's wire can run in on the pin's own layer.
def clearance(pin, outline, spacing, grid):
    margin = math.ceil(spacing / grid - 1e-6) * grid
    box = pin.enlarged(margin, margin)
    gaps = {"west": pin.left - outline.left, "east": outline.right - pin.right,
            "south": pin.bottom - outline.bottom, "north": outline.top - pin.top}
    edge = min(gaps, key=gaps.get)
    if edge == "west":
        box.left = outline.left
    elif edge == "east":
        box.right = outline.right
    elif edge == "south":
        box.bottom = outline.bottom
    else:
        box.top = outline.top
    return box & outline, edge, gaps[edge]


def rectangles(region, layer):
    boxes = []
    for polygon in region.each():
        for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
            if not piece.is_box():
                fail(f"{layer}: obstruction piece {piece} is no rectangle")
            boxes.append(piece.bbox())
    return sorted(boxes, key=lambda box: (box.bottom, box.left))


def main():
    parser = argparse.ArgumentParser(description="Rewrite the obstructions of a block abstract")
    parser.add_argument("--lef", required=True, help="abstract as the layout tool wrote it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--gds", required=True, help="final layout of the block")
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--outline", type=float, nargs=4, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--keepout", type=float, nargs=4, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--keepout-layers", nargs="+", required=True)
    options = parser.parse_args()

    routing, spacing, overlap, grid = read_technology(options.tech_lef)
    datatypes = read_layer_map(options.layer_map)
    macro, size, pins, head, tail = read_abstract(options.lef)
    dbu = 0.001
    outline = box_of(options.outline, dbu)
    keepout = box_of(options.keepout, dbu)
    note(f"{macro}: outline {outline.to_dtype(dbu)}, keep-out {keepout.to_dtype(dbu)} on "
         f"{', '.join(options.keepout_layers)}, {len(pins)} pins")
    if db.DBox(0, 0, *size) != outline.to_dtype(dbu):
        fail(f"the abstract's SIZE {size[0]} x {size[1]} is not the outline {outline.to_dtype(dbu)}")
    if not keepout.inside(outline) or keepout.left != outline.left or keepout.bottom != outline.bottom:
        fail(f"the keep-out {keepout.to_dtype(dbu)} is not at the outline's south-west corner")
    if overlap is None:
        fail(f"{options.tech_lef} has no overlap layer")
    cover_layers = [layer for layer in routing if layer in options.keepout_layers]
    if cover_layers != options.keepout_layers:
        fail(f"keep-out layers {options.keepout_layers} are not routing layers in order")
    upper_layers = routing[routing.index(cover_layers[-1]) + 1:]
    block = db.Region(outline) - db.Region(keepout)
    obstructions = {}

    # Cover the routing layers of the keep-out outside it, less the pins' clearances
    for layer in cover_layers:
        cover = block.dup()
        cut = 0
        for name, pin in sorted(pins.items()):
            for pin_layer, values in pin["rects"]:
                if pin_layer != layer:
                    continue
                box, edge, gap = clearance(box_of(values, dbu), outline, round(spacing[layer] / dbu),
                                           round(grid / dbu))
                if gap > 0:
                    note(f"{name} on {layer} lies {micron(gap, dbu)} um inside the {edge} edge")
                cover -= db.Region(box)
                cut += 1
        obstructions[layer] = cover
        note(f"{layer}: cover of {cover.area() * dbu * dbu:.1f} um2 with {cut} pin clearances of "
             f"{spacing[layer]} um")

    # Obstruct the upper layers where the block draws, less its pins
    layout = db.Layout()
    layout.read(options.gds)
    top = layout.cell(macro)
    if top is None:
        fail(f"{options.gds} has no cell {macro}")
    for layer in upper_layers:
        drawn = db.Region()
        for number, datatype in sorted(datatypes.get(layer, ())):
            index = layout.find_layer(number, datatype)
            if index is not None:
                drawn += db.Region(top.begin_shapes_rec(index))
        if not datatypes.get(layer):
            fail(f"{options.layer_map} gives {layer} no drawing layer")
        pin_region = db.Region()
        for pin in pins.values():
            for pin_layer, values in pin["rects"]:
                if pin_layer == layer:
                    pin_region += db.Region(box_of(values, dbu))
        rest = (drawn - pin_region).merged()
        if not rest.is_empty():
            obstructions[layer] = rest
        note(f"{layer}: drawn {drawn.merged().area() * dbu * dbu:.1f} um2, pins "
             f"{pin_region.merged().area() * dbu * dbu:.1f} um2, obstructed {rest.area() * dbu * dbu:.1f} um2")

    # Give the outline less the keep-out on the overlap layer
    obstructions[overlap] = block

    # Write the abstract with the new obstructions
    with open(options.out, "w") as stream:
        stream.write(head[0])
        stream.write(f"# Obstructions rewritten by scripts/abstract_lef.py from {options.gds}\n")
        stream.writelines(head[1:])
        stream.write("  OBS\n")
        for layer in cover_layers + upper_layers + [overlap]:
            if layer not in obstructions:
                continue
            boxes = rectangles(obstructions[layer], layer)
            stream.write(f"    LAYER {layer} ;\n")
            for box in boxes:
                stream.write(f"     RECT  {micron(box.left, dbu)} {micron(box.bottom, dbu)} "
                             f"{micron(box.right, dbu)} {micron(box.top, dbu)} ;\n")
            note(f"{layer}: {len(boxes)} obstruction rectangles")
        stream.write("  END\n")
        stream.writelines(tail)
    note(f"wrote {options.out}")


if __name__ == "__main__":
    main()
