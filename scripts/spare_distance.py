#!/usr/bin/env python3
# Spare cell distance
"""Report how far the functional cells of a placed layout are from spare cells.

Usage: spare_distance.py --def LAYOUT.def --spares SPARES.tsv [--limit UM] LEF...

A functional cell is every standard cell that is not on the spare list and
is not a fill, decap, tie, antenna or tap cell. For each spare type (master)
the script gives the largest Manhattan distance from a functional cell's
centre to the centre of the nearest cluster that holds that type, a
cluster's centre being the mean of its listed cells' centres.
"""

import argparse
import re
import sys

PREFIX = "spare_distance"
SPARE_HEADER = ["instance", "master", "role", "cluster", "x_um", "y_um"]
NOT_FUNCTIONAL = re.compile(r"^sg13g2_(fill|decap|tie|antenna)")
NOT_FUNCTIONAL_CLASSES = ("SPACER", "TIEHIGH", "TIELOW", "ANTENNACELL", "WELLTAP", "ENDCAP")


def fail(message):
    print(f"{PREFIX}: FAIL {message}")
    sys.exit(1)


# Read cell sizes and classes
def read_lef(path, masters):
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                name = words[1]
                masters[name] = {"size": None, "class": ""}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                try:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    fail(f"{path}: unparsed SIZE line '{line.strip()}'")
            elif name and words[0] == "END" and len(words) == 2 and words[1] == name:
                name = None


# Read the placed components
def read_def(path):
    units = None
    components = {}
    in_components = False
    statement = ""
    with open(path) as layout:
        for line in layout:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("COMPONENTS "):
                in_components = True
            elif text.startswith("END COMPONENTS"):
                in_components = False
            elif in_components and text:
                statement += " " + text
                if not text.endswith(";"):
                    continue
                match = re.match(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                 statement)
                if not match:
                    if re.search(r"\+\s+UNPLACED", statement):
                        fail(f"{path}: unplaced component in '{statement.strip()}'")
                    fail(f"{path}: unparsed component '{statement.strip()}'")
                name, master, status, x, y, orient = match.groups()
                components[name.replace("\\", "")] = (master, status, int(x), int(y), orient)
                statement = ""
    if units is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS line")
    if not components:
        fail(f"{path}: no placed components")
    return units, components


# Read the spare list
def read_spares(path):
    spares = {}
    with open(path) as listing:
        header = listing.readline().rstrip("\n").split("\t")
        if header != SPARE_HEADER:
            fail(f"{path}: header is not '{' '.join(SPARE_HEADER)}'")
        for number, line in enumerate(listing, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[2] not in ("gate", "flop", "tie"):
                fail(f"{path}:{number}: unparsed line '{line.strip()}'")
            try:
                cluster = int(fields[3])
                float(fields[4]), float(fields[5])
            except ValueError:
                fail(f"{path}:{number}: unparsed line '{line.strip()}'")
            spares[fields[0].replace("\\", "")] = (fields[1], fields[2], cluster)
    if not spares:
        fail(f"{path}: the list names no spare")
    return spares


def centre(component, masters, units):
    master, _, x, y, orient = component
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--limit", type=float)
    parser.add_argument("lefs", nargs="+")
    options = parser.parse_args()

    try:
        masters = {}
        for lef in options.lefs:
            read_lef(lef, masters)
        print(f"{PREFIX}: reading {options.layout}")
        units, components = read_def(options.layout)
        spares = read_spares(options.spares)
    except OSError as error:
        fail(f"cannot read {error.filename}: {error.strerror}")

    # Match the list with the layout
    missing = [name for name in spares if name not in components]
    if missing:
        fail(f"{len(missing)} listed spares are not in the layout, such as {missing[0]}")
    for name, (master, role, cluster) in spares.items():
        if components[name][0] != master:
            fail(f"{name} is {components[name][0]} in the layout, listed as {master}")
    unknown = sorted({component[0] for component in components.values() if component[0] not in masters})
    if unknown:
        fail(f"no LEF gives the size of {unknown[0]}")

    # Find the centre and types of each cluster
    members = {}
    for name, (master, role, cluster) in spares.items():
        members.setdefault(cluster, []).append(name)
    cluster_centre = {}
    cluster_types = {}
    for cluster, names in members.items():
        points = [centre(components[name], masters, units) for name in names]
        cluster_centre[cluster] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        cluster_types[cluster] = {spares[name][0] for name in names}

    # List the functional cells
    functional = []
    for name, component in components.items():
        info = masters[component[0]]
        kind = info["class"]
        if name in spares or kind.startswith("BLOCK") or kind.startswith("PAD"):
            continue
        if NOT_FUNCTIONAL.match(component[0]) or any(word in kind for word in NOT_FUNCTIONAL_CLASSES):
            continue
        functional.append(centre(component, masters, units))
    if not functional:
        fail("the layout has no functional cells")
    print(f"{PREFIX}: {len(functional)} functional cells, {len(members)} clusters, {len(spares)} listed spares")

    # Measure each spare type
    types = sorted({master for master, _, _ in spares.values()})
    worst_overall = 0.0
    print(f"{PREFIX}: {'type':<18} {'role':<5} {'count':>5} {'clusters':>8} {'farthest (um)':>14}")
    for master in types:
        centres = [cluster_centre[c] for c in members if master in cluster_types[c]]
        count = sum(1 for m, _, _ in spares.values() if m == master)
        role = next(r for m, r, _ in spares.values() if m == master)
        worst = 0.0
        for x, y in functional:
            nearest = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
            worst = max(worst, nearest)
        worst_overall = max(worst_overall, worst)
        print(f"{PREFIX}: {master:<18} {role:<5} {count:>5} {len(centres):>8} {worst:>14.1f}")

    if options.limit is not None:
        if worst_overall > options.limit:
            fail(f"a functional cell is {worst_overall:.1f} um from its nearest cluster of one type, "
                 f"over {options.limit:.0f} um")
        print(f"{PREFIX}: PASS farthest {worst_overall:.1f} um, limit {options.limit:.0f} um")
    else:
        print(f"{PREFIX}: farthest {worst_overall:.1f} um")


if __name__ == "__main__":
    main()
