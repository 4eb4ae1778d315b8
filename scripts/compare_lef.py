#!/usr/bin/env python3
"""Abstract of one layout against another's"""

import argparse
import re
import sys


def say(text):
    print(f"compare_lef: {text}", flush=True)


# Read the one macro of an abstract
# Each pin keeps its direction, use and port rectangles by layer, and the
# obstructions keep their rectangles by layer. Antenna figures are kept apart,
# since they follow the routing inside the block.
def read_macro(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as problem:
        say(f"ERROR, cannot read {path}: {problem}")
        sys.exit(2)
    macro = {"name": None, "size": None, "origin": None, "class": None, "pins": {}, "obs": {}, "antenna": {}}
    pin = None
    section = None
    layer = None
    for number, raw in enumerate(lines, 1):
        words = raw.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "MACRO":
            if macro["name"] is not None:
                say(f"ERROR, {path} holds more than one macro")
                sys.exit(2)
            macro["name"] = words[1]
            section = "macro"
        elif section is None:
            continue
        elif key == "SIZE" and section == "macro":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "ORIGIN" and section == "macro":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif key == "CLASS" and section == "macro":
            macro["class"] = " ".join(words[1:])
        elif key == "PIN":
            pin = {"direction": None, "use": None, "rects": {}}
            macro["pins"][words[1]] = pin
            macro["antenna"][words[1]] = []
            section = "pin"
            layer = None
        elif key == "OBS":
            section = "obs"
            layer = None
        elif key == "END" and len(words) > 1 and section == "pin" and pin is not None \
                and words[1] in macro["pins"] and macro["pins"][words[1]] is pin:
            section = "macro"
            pin = None
        elif key == "END" and section == "obs" and len(words) == 1:
            section = "macro"
        elif key == "END" and len(words) == 1 and section == "pin":
            layer = None
        elif key == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif key == "USE" and section == "pin":
            pin["use"] = words[1]
        elif key.startswith("ANTENNA") and section == "pin":
            name = [pin_name for pin_name, value in macro["pins"].items() if value is pin][0]
            macro["antenna"][name].append(" ".join(words))
        elif key in ("PORT", "SHAPE"):
            continue
        elif key == "LAYER" and section in ("pin", "obs"):
            layer = words[1]
        elif key == "RECT" and section in ("pin", "obs"):
            if layer is None:
                say(f"ERROR, {path} line {number}: RECT before any LAYER")
                sys.exit(2)
            numbers = [word for word in words[1:] if word != "MASK"]
            rect = tuple(round(float(value), 3) for value in numbers[-4:])
            target = pin["rects"] if section == "pin" else macro["obs"]
            target.setdefault(layer, set()).add(rect)
        elif key == "END" and len(words) > 1 and words[1] == macro["name"]:
            section = None
        elif key in ("FOREIGN", "SYMMETRY", "SITE", "VERSION", "BUSBITCHARS", "DIVIDERCHAR", "END", "PROPERTY"):
            continue
        else:
            say(f"ERROR, {path} line {number}: unparsed line '{raw.strip()}'")
            sys.exit(2)
    if macro["name"] is None or macro["size"] is None or not macro["pins"]:
        say(f"ERROR, {path} has no macro with a size and pins")
        sys.exit(2)
    return macro


def area(rects):
    return sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in rects)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="abstract of the reference layout")
    parser.add_argument("candidate", help="abstract to compare with it")
    args = parser.parse_args()

    reference = read_macro(args.reference)
    candidate = read_macro(args.candidate)
    say(f"reference {args.reference}: {reference['name']}, {len(reference['pins'])} pins")
    say(f"candidate {args.candidate}: {candidate['name']}, {len(candidate['pins'])} pins")
    differences = []

    # Compare the outline
    for key in ("name", "class", "size", "origin"):
        if reference[key] != candidate[key]:
            differences.append(f"{key} {reference[key]} against {candidate[key]}")
    say(f"size {candidate['size'][0]} x {candidate['size'][1]} um, class {candidate['class']}")

    # Compare the pins
    missing = sorted(set(reference["pins"]) - set(candidate["pins"]))
    added = sorted(set(candidate["pins"]) - set(reference["pins"]))
    if missing:
        differences.append(f"{len(missing)} pins missing, such as {missing[0]}")
    if added:
        differences.append(f"{len(added)} pins added, such as {added[0]}")
    moved = 0
    for name in sorted(set(reference["pins"]) & set(candidate["pins"])):
        old, new = reference["pins"][name], candidate["pins"][name]
        for key in ("direction", "use"):
            if old[key] != new[key]:
                differences.append(f"pin {name} {key} {old[key]} against {new[key]}")
        if old["rects"] != new["rects"]:
            moved += 1
            if moved <= 5:
                differences.append(f"pin {name} shapes {sorted(old['rects'].items())} against "
                                   f"{sorted(new['rects'].items())}")
    if moved > 5:
        differences.append(f"{moved - 5} more pins with other shapes")
    layers = sorted({layer for pin in candidate["pins"].values() for layer in pin["rects"]})
    shapes = sum(len(rects) for pin in candidate["pins"].values() for rects in pin["rects"].values())
    say(f"pins: {len(candidate['pins'])} names, {shapes} rectangles on {', '.join(layers)}, "
        f"{len(candidate['pins']) - len(added) - moved} with the reference's shapes")

    # Compare the obstructions layer by layer
    for layer in sorted(set(reference["obs"]) | set(candidate["obs"])):
        old = reference["obs"].get(layer, set())
        new = candidate["obs"].get(layer, set())
        same = old == new
        say(f"obstruction {layer}: {len(new)} rectangles, {area(new):.1f} um2, "
            f"reference {len(old)} rectangles, {area(old):.1f} um2, {'same' if same else 'different'}")
        if not same:
            differences.append(f"obstruction {layer}: {len(old - new)} rectangles gone, {len(new - old)} new")

    # Note the antenna figures, which follow the routing
    changed = sum(1 for name in candidate["antenna"] if reference["antenna"].get(name) != candidate["antenna"][name])
    say(f"antenna figures differ on {changed} pins (routing inside the block, not compared)")

    for text in differences:
        say(f"DIFFERENT {text}")
    if differences:
        say(f"FAIL, {len(differences)} differences")
        sys.exit(1)
    say("PASS, same outline, pins and obstructions")


if __name__ == "__main__":
    main()
