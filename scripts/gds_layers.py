#!/usr/bin/env python3
"""Layer-by-layer comparison of two GDS files."""

import argparse
import sys

import klayout.db as db


# Read the layer names of the stream map
def layer_names(path):
    names = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if len(words) < 4 or line.startswith("#") or words[0] == "NAME":
                continue
            try:
                key = (int(words[2]), int(words[3]))
            except ValueError:
                continue
            kinds = words[1].split(",")
            kind = "" if "NET" in kinds or words[0].startswith(("Via", "TopVia")) else "." + kinds[0].lower()
            names.setdefault(key, words[0] + kind)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--allowed", nargs="+", required=True, help="layer numbers that may differ")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    names = layer_names(args.map)
    allowed = {int(value) for value in args.allowed}

    # Read both layouts
    layouts = []
    for path in (args.base, args.changed):
        layout = db.Layout()
        layout.read(path)
        if layout.cell(args.top) is None:
            print(f"gds_layers: FAIL, {path} has no cell {args.top}")
            return 1
        layouts.append(layout)
        print(f"gds_layers: read {path}")
    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    # Compare the merged shapes of each layer over the whole hierarchy
    store = db.DeepShapeStore()
    store.threads = 4
    rows = []
    failed = []
    for layer, datatype in sorted(keys):
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.cell(args.top).begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        area = difference.area() * layouts[1].dbu ** 2
        count = difference.count()
        name = names.get((layer, datatype), "")
        rows.append((layer, datatype, name, count, area))
        if count and layer not in allowed:
            failed.append(f"{layer}/{datatype} {name}".strip())
        print(f"gds_layers: {layer}/{datatype} {name or '-'} differs by {count} shapes, {area:.3f} um2")

    # Write the table
    with open(args.out, "w") as target:
        target.write("layer\tdatatype\tname\tdiffering_shapes\tdiffering_area_um2\n")
        for layer, datatype, name, count, area in rows:
            target.write(f"{layer}\t{datatype}\t{name}\t{count}\t{area:.3f}\n")
    changed = sorted({layer for layer, _, _, count, _ in rows if count})
    changed_names = [names.get((layer, 0), str(layer)) for layer in changed]
    if failed:
        print(f"gds_layers: FAIL, layers outside the allowed list differ: {', '.join(failed)}")
        return 1
    print(f"gds_layers: PASS, {len(changed)} layers differ ({', '.join(changed_names) or 'none'}), "
          f"all of them allowed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
