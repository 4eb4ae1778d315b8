#!/usr/bin/env python3
# Pin table of the integration notes

import argparse
import re
import sys

START = ".. pin table start"
END = ".. pin table end"
SIDE_ORDER = ["west", "north", "east", "south"]
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}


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


def placement(pins, def_path):
    # One line for each pin: name, side, layer, centre and size in um
    lines = [
        f"# Written by python3 scripts/pin_table.py {def_path} --placement FILE. Do not edit.",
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
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--write", metavar="FILE", help="replace the pin table in FILE instead of printing it")
    parser.add_argument("--placement", metavar="FILE", help="write the pins' places for the floorplan step to FILE")
    arguments = parser.parse_args()

    pins = read_pins(arguments.def_path)
    print(f"pin_table: {len(pins)} signal pins in {arguments.def_path}", file=sys.stderr)
    for side in SIDE_ORDER:
        count = sum(1 for pin in pins if pin["side"] == side)
        print(f"pin_table: {count} on the {side} edge", file=sys.stderr)

    if arguments.placement:
        with open(arguments.placement, "w") as target:
            target.write(placement(pins, arguments.def_path))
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
