# GDS merge

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF, taking each cell's layout from its GDS
    # The kit's map file gives every LEF and DEF layer its GDS layer and datatype.
    # Macro resolution mode 2 places each cell's GDS layout, never its LEF view.
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.map_file = args.map
    lefdef.macro_layout_files = args.gds
    lefdef.macro_resolution_mode = 2
    lefdef.produce_cell_outlines = False
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False
    layout = db.Layout()
    print(f"merge_gds: reading {args.def_file}")
    layout.read(args.def_file, options)

    # Check that every placed cell found its layout
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no top cell {args.top}")
    empty = sorted({layout.cell(child).name for child in top.each_child_cell()
                    if layout.cell(child).is_empty()})
    if empty:
        sys.exit("merge_gds: cells without a layout: " + " ".join(empty))

    # Keep the top and what it uses
    for cell in [c for c in layout.top_cells() if c.name != args.top]:
        cell.prune_cell()

    layout.write(args.out)
    print(f"merge_gds: wrote {args.out} with {layout.cells()} cells")


if __name__ == "__main__":
    main()
