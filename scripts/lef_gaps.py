# Gaps in a block abstract's obstructions

import argparse
import sys

import klayout.db as db


def read_abstract(path, units):
    size = None
    obstructions = {}
    layer = None
    in_obstruction = False
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE" and len(words) >= 4:
                size = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif words[0] == "OBS":
                in_obstruction = True
            elif in_obstruction and words[0] == "LAYER":
                layer = words[1]
                obstructions.setdefault(layer, db.Region())
            elif in_obstruction and words[0] == "RECT":
                try:
                    x0, y0, x1, y1 = (round(float(value) * units) for value in words[1:5])
                except ValueError:
                    sys.exit(f"lef_gaps: FAIL, unreadable line {number} of {path}")
                obstructions[layer].insert(db.Box(x0, y0, x1, y1))
            elif in_obstruction and words[0] == "END":
                in_obstruction = False
    if size is None:
        sys.exit(f"lef_gaps: FAIL, {path} gives no SIZE")
    return size, obstructions


def read_metal(def_path, lef_paths, layers):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_paths
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()
    metal = {layer: db.Region() for layer in layers}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name.split(".")[0]
        if name in metal:
            metal[name].insert(db.Region(top.begin_shapes_rec(index)))
    for layer in layers:
        if metal[layer].is_empty() and layer != "Metal1":
            sys.exit(f"lef_gaps: FAIL, {def_path} has no shapes on {layer}")
    return metal


def write_lost(options, size, obstructions):
    """Write the areas that the base abstract obstructs and a later one does not.

    With a DEF, the areas leave out its shapes with the clearance round them,
    so that a blockage over them touches no wire.
    """
    later_size, later = read_abstract(options.lost_from, options.units)
    if later_size != size:
        sys.exit(f"lef_gaps: FAIL, {options.lost_from} has another size")
    clearance = round(options.clearance_um * options.units)
    metal = read_metal(options.def_path, options.cell_lef, options.layers) if options.def_path else None
    with open(options.out, "w") as out:
        out.write("# Areas of the base abstract that a later one leaves out, written by scripts/lef_gaps.py\n")
        for layer in options.layers:
            if layer not in obstructions or layer not in later:
                sys.exit(f"lef_gaps: FAIL, an abstract has no obstruction on {layer}")
            boxes = []
            lost = obstructions[layer].merged() - later[layer].merged()
            if metal is not None and layer in metal:
                lost -= metal[layer].sized(clearance)
            for piece in lost.merged().decompose_convex_to_region(1).each():
                if not piece.is_box():
                    sys.exit(f"lef_gaps: FAIL, a lost area on {layer} is no rectangle: {piece}")
                boxes.append(piece.bbox())
            gained = later[layer].merged() - obstructions[layer].merged()
            out.write(f"set lef_lost({layer}) {{\n")
            for box in boxes:
                out.write(f"  {{{box.left} {box.bottom} {box.right} {box.top}}}\n")
            out.write("}\n")
            print(f"lef_gaps: {layer}: {len(boxes)} areas lost, {gained.area() / options.units ** 2:.3f} um2 gained")
    print(f"lef_gaps: wrote {options.out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--margin-um", type=float, default=1.0)
    parser.add_argument("--units", type=int, default=1000)
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--cell-lef", nargs="+")
    parser.add_argument("--lost-from", help="a later abstract: write what it no longer obstructs")
    parser.add_argument("--clearance-um", type=float, default=0.3)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # Read the die and the obstructions of each layer
    size, obstructions = read_abstract(options.lef, options.units)
    if options.lost_from:
        write_lost(options, size, obstructions)
        return
    if not options.def_path or not options.cell_lef:
        sys.exit("lef_gaps: FAIL, the gaps need --def and --cell-lef")
    die = db.Region(db.Box(0, 0, size[0], size[1]))
    margin = round(options.margin_um * options.units)
    clearance = round(options.clearance_um * options.units)

    # Read the base layout's own shapes
    # A gap leaves out the base's shapes with their clearance, so that the
    # router sees no blockage over a wire that is already there.
    metal = read_metal(options.def_path, options.cell_lef, options.layers)

    # Write the gaps, the die outside each layer's obstructions shrunk by the margin
    # The abstract bloats every shape by about 5 um, so a new wire within that
    # of a gap would add to the abstract, which must stay as it is.
    with open(options.out, "w") as out:
        out.write("# Gaps in the obstructions of the base abstract, written by scripts/lef_gaps.py\n")
        for layer in options.layers:
            if layer not in obstructions:
                sys.exit(f"lef_gaps: FAIL, the abstract has no obstruction on {layer}")
            inside = obstructions[layer].merged().sized(-margin) + metal[layer].sized(clearance)
            boxes = []
            for piece in (die - inside).merged().decompose_convex_to_region(1).each():
                if not piece.is_box():
                    sys.exit(f"lef_gaps: FAIL, a gap on {layer} is no rectangle: {piece}")
                boxes.append(piece.bbox())
            area = sum(box.area() for box in boxes) / options.units ** 2
            out.write(f"set lef_gaps({layer}) {{\n")
            for box in boxes:
                out.write(f"  {{{box.left} {box.bottom} {box.right} {box.top}}}\n")
            out.write("}\n")
            print(f"lef_gaps: {layer}: {len(boxes)} boxes, {area:.0f} um2 outside the obstructions")
    print(f"lef_gaps: wrote {options.out}")


main()
