#!/usr/bin/env python3
# Pin table of the integration notes

import argparse
import os
import re
import shlex
import subprocess
import sys

START = ".. pin table start"
END = ".. pin table end"
SIDE_ORDER = ["west", "north", "east", "south"]
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
ALONG = {"west": "y", "east": "y", "north": "x", "south": "x"}
TRACK_NM = {"Metal2": 480, "Metal3": 420}


def read_pins(def_path):
    with open(def_path) as source:
        text = source.read()

    # Read the units and the outline
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        sys.exit(f"pin_table: {def_path} has no UNITS, DIEAREA or PINS section")
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())

    # Split the section into one entry for each pin
    entries = re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]
    if len(entries) != int(section.group(1)):
        sys.exit(f"pin_table: PINS announces {section.group(1)} pins, {len(entries)} found")

    pins = []
    for entry in entries:
        name = entry.split()[0]
        if "+ SPECIAL" in entry:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not direction or len(shapes) != 1 or not place:
            sys.exit(f"pin_table: cannot read pin {name}: expected a direction, one shape and a place")
        if place.group(3) != "N":
            sys.exit(f"pin_table: pin {name} is turned {place.group(3)}, only N is read")
        layer, left, bottom, right, top = shapes[0]
        x = int(place.group(1)) + (int(left) + int(right)) / 2
        y = int(place.group(2)) + (int(bottom) + int(top)) / 2

        # Find the edge that the pin touches
        touching = []
        if int(place.group(1)) + int(left) <= x0:
            touching.append("west")
        if int(place.group(1)) + int(right) >= x1:
            touching.append("east")
        if int(place.group(2)) + int(bottom) <= y0:
            touching.append("south")
        if int(place.group(2)) + int(top) >= y1:
            touching.append("north")
        if len(touching) != 1:
            sys.exit(f"pin_table: pin {name} touches {len(touching)} edges of the outline")

        pins.append({
            "name": name,
            "direction": DIRECTIONS[direction.group(1)],
            "side": touching[0],
            "layer": layer,
            "x": (x - x0) / scale,
            "y": (y - y0) / scale,
            "width": (int(right) - int(left)) / scale,
            "height": (int(top) - int(bottom)) / scale,
        })
    return pins


# Read a file, or a committed one given as REVISION:PATH
def read_source(path):
    if os.path.isfile(path) or ":" not in path:
        with open(path) as source:
            return source.read()
    shown = subprocess.run(["git", "show", path], capture_output=True, text=True)
    if shown.returncode != 0:
        sys.exit(f"pin_table: cannot read {path}: {shown.stderr.strip()}")
    return shown.stdout


# Read the pins' places that the floorplan step takes
def read_placement(path, text):
    pins = []
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            if len(fields) != 7 or fields[1] not in SIDE_ORDER:
                raise ValueError
            x, y, width, height = (float(value) for value in fields[3:])
        except ValueError:
            sys.exit(f"pin_table: cannot read {path} line {number}: {line.strip()[:80]}")
        pins.append({"name": fields[0], "side": fields[1], "layer": fields[2], "x": x, "y": y,
                     "width": width, "height": height})
    return pins


def nanometres(value):
    return int(round(value * 1000))


# Place one edge's pins again in a new span
# The pins keep their order, and every gap keeps the least spacing of two
# tracks. The space beyond that, between the pins and out to the span's ends,
# is scaled by the ratio of the two spans' free lengths. Each pin then goes to
# the nearest track, which keeps the two tracks between neighbours.
def refit_edge(side, pins, old_span, new_span):
    axis = ALONG[side]
    layers = {pin["layer"] for pin in pins}
    if len(layers) != 1 or next(iter(layers)) not in TRACK_NM:
        sys.exit(f"pin_table: the {side} pins lie on {sorted(layers)}, not on one layer of {sorted(TRACK_NM)}")
    track = TRACK_NM[layers.pop()]
    least = 2 * track
    pins = sorted(pins, key=lambda pin: pin[axis])
    positions = [nanometres(pin[axis]) for pin in pins]
    old_low, old_high = (nanometres(value) for value in old_span)
    new_low, new_high = (nanometres(value) for value in new_span)
    if positions[0] < old_low or positions[-1] > old_high:
        sys.exit(f"pin_table: the {side} pins run from {positions[0] / 1000} to {positions[-1] / 1000} um, "
                 f"outside their old span {old_span[0]} to {old_span[1]} um")
    fixed = least * (len(pins) - 1)
    scale = (new_high - new_low - fixed) / (old_high - old_low - fixed)
    if scale < 0:
        sys.exit(f"pin_table: {len(pins)} {side} pins do not fit {new_span[0]} to {new_span[1]} um")
    placed = []
    spare = 0
    for index, position in enumerate(positions):
        gap = position - (old_low if index == 0 else positions[index - 1])
        extra = gap if index == 0 else gap - least
        if extra < 0:
            sys.exit(f"pin_table: {pins[index]['name']} lies closer than two tracks to its neighbour")
        spare += extra
        placed.append(round((new_low + spare * scale + least * index) / track) * track)
    while placed[0] < new_low:
        placed = [position + track for position in placed]
    if placed[-1] > new_high:
        sys.exit(f"pin_table: the {side} pins end at {placed[-1] / 1000} um, past {new_span[1]} um")
    moved = []
    for pin, position in zip(pins, placed):
        moved.append(dict(pin, **{axis: position / 1000}))
    print(f"pin_table: {len(pins)} {side} pins from {placed[0] / 1000:.2f} to {placed[-1] / 1000:.2f} um "
          f"in {new_span[0]} to {new_span[1]} um, free space scaled by {scale:.3f}", file=sys.stderr)
    return moved


# Place every pin of a table again on a new outline
# Pins stay on their edges, at half their length inside the die.
def refit(pins, die, old_spans, new_spans):
    width, height = die
    moved = []
    for side in SIDE_ORDER:
        edge = [pin for pin in pins if pin["side"] == side]
        if not edge:
            continue
        if side not in old_spans or side not in new_spans:
            sys.exit(f"pin_table: give the old and new span of the {side} edge")
        for pin in refit_edge(side, edge, old_spans[side], new_spans[side]):
            if side == "west":
                pin["x"] = pin["width"] / 2
            elif side == "east":
                pin["x"] = width - pin["width"] / 2
            elif side == "south":
                pin["y"] = pin["height"] / 2
            else:
                pin["y"] = height - pin["height"] / 2
            moved.append(pin)
    return moved


def spans(values, option):
    found = {}
    for side, low, high in values or []:
        if side not in SIDE_ORDER or side in found:
            sys.exit(f"pin_table: {option} {side}: not an edge, or given twice")
        found[side] = (float(low), float(high))
    return found


def table(pins, def_path):
    # Order the pins by edge, then by port and bit
    def key(pin):
        port, bit = re.fullmatch(r"([^\[]+)(?:\[(\d+)\])?", pin["name"]).groups()
        return (SIDE_ORDER.index(pin["side"]), port, int(bit or 0))

    lines = [
        START,
        f".. Written by python3 scripts/pin_table.py {def_path} --write FILE. Do not edit.",
        "",
        ".. csv-table::",
        '   :header: "Pin", "Direction", "Side", "Layer", "x (um)", "y (um)"',
        "",
    ]
    for pin in sorted(pins, key=key):
        lines.append(f"   ``{pin['name']}``, {pin['direction']}, {pin['side']}, {pin['layer']}, "
                     f"{pin['x']:.2f}, {pin['y']:.2f}")
    lines += ["", END]
    return "\n".join(lines) + "\n"


def placement(pins, source):
    # One line for each pin: name, side, layer, centre and size in um
    lines = [
        f"# Written by {source}. Do not edit.",
        "# pin\tside\tlayer\tx_um\ty_um\twidth_um\theight_um",
    ]
    for pin in sorted(pins, key=lambda pin: pin["name"]):
        lines.append("\t".join([pin["name"], pin["side"], pin["layer"], f"{pin['x']:.3f}", f"{pin['y']:.3f}",
                                f"{pin['width']:.3f}", f"{pin['height']:.3f}"]))
    return "\n".join(lines) + "\n"


def write_into(path, block):
    with open(path) as source:
        text = source.read()
    pattern = re.compile(rf"^{re.escape(START)}\n.*?^{re.escape(END)}\n", re.M | re.S)
    if len(pattern.findall(text)) != 1:
        sys.exit(f"pin_table: {path} must hold exactly one block from '{START}' to '{END}'")
    with open(path, "w") as target:
        target.write(pattern.sub(lambda match: block, text))


def main():
    parser = argparse.ArgumentParser(description="Write the pin table of a DEF as reStructuredText")
    parser.add_argument("def_path", metavar="DEF", nargs="?")
    parser.add_argument("--write", metavar="FILE", help="replace the pin table in FILE instead of printing it")
    parser.add_argument("--placement", metavar="FILE", help="write the pins' places for the floorplan step to FILE")
    parser.add_argument("--refit", metavar="TABLE", help="place the pins of a placement table (a file, or REVISION:PATH "
                        "of a committed one) again, instead of a DEF's")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), help="new die, with --refit")
    parser.add_argument("--old-span", nargs=3, action="append", metavar=("EDGE", "LOW", "HIGH"),
                        help="span of an edge's pins on the table's outline, in um")
    parser.add_argument("--span", nargs=3, action="append", metavar=("EDGE", "LOW", "HIGH"),
                        help="span of an edge's pins on the new outline, in um")
    arguments = parser.parse_args()

    # Place a table's pins again on a new outline
    if arguments.refit:
        if arguments.def_path or not arguments.placement or not arguments.die:
            parser.error("--refit takes --die and --placement, and no DEF")
        source = read_source(arguments.refit)
        pins = refit(read_placement(arguments.refit, source), arguments.die, spans(arguments.old_span, "--old-span"),
                     spans(arguments.span, "--span"))
        command = " ".join(["python3 scripts/pin_table.py"] + [shlex.quote(word) for word in sys.argv[1:]])
        with open(arguments.placement, "w") as target:
            target.write(placement(pins, command))
        print(f"pin_table: wrote {len(pins)} places into {arguments.placement}", file=sys.stderr)
        return
    if not arguments.def_path:
        parser.error("give a DEF, or a table with --refit")

    pins = read_pins(arguments.def_path)
    print(f"pin_table: {len(pins)} signal pins in {arguments.def_path}", file=sys.stderr)
    for side in SIDE_ORDER:
        count = sum(1 for pin in pins if pin["side"] == side)
        print(f"pin_table: {count} on the {side} edge", file=sys.stderr)

    if arguments.placement:
        with open(arguments.placement, "w") as target:
            target.write(placement(pins, f"python3 scripts/pin_table.py {arguments.def_path} --placement FILE"))
        print(f"pin_table: wrote the places into {arguments.placement}", file=sys.stderr)
        return

    block = table(pins, arguments.def_path)
    if arguments.write:
        write_into(arguments.write, block)
        print(f"pin_table: wrote the table into {arguments.write}", file=sys.stderr)
    else:
        sys.stdout.write(block)


if __name__ == "__main__":
    main()
