#!/usr/bin/env python3
"""DEF work of the DAC format ECO."""

import argparse
from collections import Counter, deque
import re
import sys

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
FROZEN_LAYERS = {"Metal5", "TopMetal1", "TopMetal2"}
FROZEN_VIAS = re.compile(r"^(Via4|TopVia1|TopVia2|via4|via5|viagen56|viagen67)", re.IGNORECASE)
VIA_LAYERS = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"), "Via3": ("Metal3", "Metal4"),
              "Via4": ("Metal4", "Metal5"), "TopVia1": ("Metal5", "TopMetal1"),
              "TopVia2": ("TopMetal1", "TopMetal2")}


# Sections and entries
def read_sections(path):
    with open(path) as source:
        lines = source.read().split("\n")
    sections = {}
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) >= 2 and words[0] in ("PINS", "COMPONENTS", "NETS", "SPECIALNETS") and words[-1] == ";":
            sections[words[0]] = [index, None]
        elif len(words) == 2 and words[0] == "END" and words[1] in sections:
            sections[words[1]][1] = index
    for name in ("PINS", "COMPONENTS", "NETS", "SPECIALNETS"):
        if name not in sections or sections[name][1] is None:
            sys.exit(f"{path}: no {name} section")
    return lines, sections


def entries(lines, section):
    start, end = section
    name = None
    block = []
    for line in lines[start + 1:end]:
        if name is None:
            words = line.split()
            if not words:
                continue
            if words[0] != "-":
                sys.exit(f"unexpected line in a DEF section: {line}")
            name = words[1]
        block.append(line)
        if line.rstrip().endswith(";"):
            yield name, block
            name = None
            block = []
    if name is not None:
        sys.exit(f"entry {name} has no end")


def key(name):
    return name.replace("\\", "")


def read_names(path):
    with open(path) as source:
        return {key(line.strip()) for line in source if line.strip()}


# Net parsing
def split_net(block):
    """Connections, wiring statements (word lists) and the other words of a net."""
    words = " ".join(block).split()
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        connections.append(" ".join(words[index + 1:close]))
        index = close + 1
    statements = []
    others = []
    current = None
    while index < len(words):
        word = words[index]
        if word == ";":
            break
        if word == "+" and index + 1 < len(words):
            keyword = words[index + 1]
            if keyword in WIRING:
                current = [keyword]
                statements.append(current)
                index += 2
                continue
            current = None
            others.append(word)
            index += 1
            continue
        if word == "NEW" and current is not None:
            current = ["NEW"]
            statements.append(current)
        elif current is not None:
            current.append(word)
        else:
            others.append(word)
        index += 1
    return connections, [statement[1:] for statement in statements], [statement[0] for statement in statements], others


def statement_text(statement):
    return " ".join(statement)


def parse_statement(statement):
    """Layer, points, via name and patch box of one wiring statement."""
    layer = statement[0]
    points = []
    via = None
    patch = None
    index = 1
    last = None
    while index < len(statement):
        word = statement[index]
        if word == "(":
            close = statement.index(")", index)
            values = statement[index + 1:close]
            if "*" in values[:2] and last is None:
                sys.exit(f"a wiring statement starts with '*': {' '.join(statement)}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            last = (x, y)
            points.append(last)
            index = close + 1
        elif word == "RECT":
            close = statement.index(")", index + 1)
            patch = tuple(int(value) for value in statement[index + 2:close])
            index = close + 1
        elif word == "TAPER":
            index += 1
        elif word in ("MASK", "SHAPE", "TAPERRULE", "STYLE"):
            index += 2
        else:
            via = word
            index += 1
    return layer, points, via, patch


def via_layers(via):
    for prefix, layers in VIA_LAYERS.items():
        if via.lower().startswith(prefix.lower()):
            return layers
    sys.exit(f"unknown via {via}")


def contacts(statement):
    """Boxes of a statement on each layer, as (layer, x0, y0, x1, y1) with zero-width lines."""
    layer, points, via, patch = parse_statement(statement)
    boxes = []
    for start, end in zip(points, points[1:]):
        boxes.append((layer, min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]),
                      max(start[1], end[1])))
    if patch is not None:
        x, y = points[0]
        boxes.append((layer, x + patch[0], y + patch[1], x + patch[2], y + patch[3]))
    if len(points) == 1 and patch is None and via is None:
        x, y = points[0]
        boxes.append((layer, x, y, x, y))
    if via is not None:
        x, y = points[-1]
        for via_layer in via_layers(via):
            boxes.append((via_layer, x, y, x, y))
    return boxes


# Half a wire's width, by which every shape is widened before shapes touch
HALF_WIDTH = 100


def touch(first, second):
    return (first[0] == second[0] and first[1] - HALF_WIDTH <= second[3] + HALF_WIDTH
            and second[1] - HALF_WIDTH <= first[3] + HALF_WIDTH
            and first[2] - HALF_WIDTH <= second[4] + HALF_WIDTH and second[2] - HALF_WIDTH <= first[4] + HALF_WIDTH)


def frozen(statement):
    layer, points, via, patch = parse_statement(statement)
    return layer in FROZEN_LAYERS or (via is not None and FROZEN_VIAS.match(via) is not None)


def prune(statements, removed_box, anchor_boxes):
    """Drop the wiring that served only a removed pin, keeping the frozen layers and their landings.

    Statements are taken from the pin upwards while the pins and frozen
    shapes that remain stay connected without them. A patch goes only with
    every statement that it touches. Returns the kept statements, the number
    removed and the cut vias: each removed via whose one side touches kept
    wiring, with the layer of its other side."""
    shapes = [contacts(statement) for statement in statements]
    count = len(statements)
    neighbours = [set() for _ in range(count)]
    for first in range(count):
        for second in range(first + 1, count):
            if any(touch(a, b) for a in shapes[first] for b in shapes[second]):
                neighbours[first].add(second)
                neighbours[second].add(first)
    frozen_ones = {index for index in range(count) if frozen(statements[index])}
    landings = {index for index in range(count) if neighbours[index] & frozen_ones}
    anchors = set(frozen_ones) | landings
    for index in range(count):
        if any(touch(box, pin) for box in shapes[index] for pin in anchor_boxes):
            anchors.add(index)
    patches = {index for index in range(count) if parse_statement(statements[index])[3] is not None}

    def groups(kept):
        """Anchor sets of the connected pieces of the kept statements."""
        seen = set()
        result = set()
        for index in kept:
            if index in seen:
                continue
            piece = set()
            queue = deque([index])
            seen.add(index)
            while queue:
                current = queue.popleft()
                piece.add(current)
                for other in neighbours[current]:
                    if other in kept and other not in seen:
                        seen.add(other)
                        queue.append(other)
            result.add(frozenset(piece & anchors))
        return {group for group in result if group}

    start = [index for index in range(count) if index not in anchors
             and any(touch(box, removed_box) for box in shapes[index])]
    if not start:
        sys.exit("prune: no wiring reaches the removed pin")
    reference = groups(set(range(count)))
    removed = set()
    queue = deque(start)
    queued = set(start)
    while queue:
        index = queue.popleft()
        if index in anchors or index in patches:
            continue
        if groups(set(range(count)) - removed - {index}) != reference:
            continue
        removed.add(index)
        for other in neighbours[index]:
            if other not in queued:
                queued.add(other)
                queue.append(other)
    for index in patches - anchors:
        if neighbours[index] and neighbours[index] <= removed:
            removed.add(index)
    cuts = []
    for index in removed:
        layer, points, via, patch = parse_statement(statements[index])
        if via is None:
            continue
        x, y = points[-1]
        lower, upper = via_layers(via)
        sides = {}
        for side in (lower, upper):
            box = (side, x, y, x, y)
            sides[side] = any(touch(box, other) for kept in set(range(count)) - removed for other in shapes[kept])
        if sides[upper] and not sides[lower]:
            cuts.append((layer, x, y, via, lower))
        elif sides[lower] and not sides[upper]:
            cuts.append((layer, x, y, via, upper))
    for index in removed:
        layer, points, via, patch = parse_statement(statements[index])
        if via is None and any(touch(box, other) for kept in set(range(count)) - removed
                               for other in shapes[kept] for box in shapes[index]):
            sys.exit(f"prune: the removed wiring meets the kept wiring on {layer} without a via")
    return [statements[index] for index in range(count) if index not in removed], len(removed), cuts


def write_net(name, connections, statements, others):
    lines = [f"    - {name} " + " ".join(f"( {connection} )" for connection in connections)]
    for index, statement in enumerate(statements):
        lines.append(("      + ROUTED " if index == 0 else "      NEW ") + statement_text(statement))
    tail = " ".join(others)
    lines.append(f"      {tail} ;" if tail else "      ;")
    return lines


def parse_box(text):
    values = [int(value) for value in text.split(",")]
    if len(values) != 5:
        sys.exit(f"bad box {text}: want layer index omitted as x0,y0,x1,y1 on Metal1")
    return values


# Prune nets in a DEF
def prune_command(args):
    lines, sections = read_sections(args.def_file)
    requests = {}
    for item in args.prune:
        name, layer, box, *anchors = item.split(";")
        requests.setdefault(key(name), []).append(
            (layer, [int(value) for value in box.split(",")],
             [(anchor.split(":")[0], *[int(value) for value in anchor.split(":")[1].split(",")])
              for anchor in anchors if anchor]))
    done = set()
    start, end = sections["NETS"]
    body = []
    cut_lines = []
    for name, block in entries(lines, sections["NETS"]):
        if key(name) in requests:
            connections, statements, kinds, others = split_net(block)
            for layer, box, anchors in requests[key(name)]:
                statements, removed, cuts = prune(statements, (layer, *box), anchors)
                if not cuts:
                    sys.exit(f"prune: {key(name)} has no via where its kept wiring ends")
                print(f"prune: {key(name)} loses {removed} wiring statements, cut at "
                      + ", ".join(f"{via} {x} {y}" for _, x, y, via, _ in cuts))
                for via_layer, x, y, via, free in cuts:
                    cut_lines.append(f"{name}\t{via_layer}\t{x}\t{y}\t{via}\t{free}")
            body += write_net(name, connections, statements, others)
            done.add(key(name))
        else:
            body += block
    missing = set(requests) - done
    if missing:
        sys.exit(f"prune: nets not found: {' '.join(sorted(missing))}")
    output = lines[:start + 1] + body + lines[end:]
    with open(args.out, "w") as target:
        target.write("\n".join(output))
    with open(args.cuts, "w") as target:
        target.write("".join(line + "\n" for line in cut_lines))


# Splice the route into the patched DEF
def splice_command(args):
    eco_nets = read_names(args.nets)
    islands = {}
    with open(args.islands) as source:
        for line in source:
            if line.strip():
                net_name, island = line.rstrip("\n").split("\t")
                islands.setdefault(key(net_name), []).append(island)
    cuts = {}
    with open(args.cuts) as source:
        for line in source:
            if line.strip():
                net_name, layer, x, y, via, free = line.rstrip("\n").split("\t")
                cuts.setdefault(key(net_name), []).append([layer, "(", x, y, ")", via])
    patched, patched_sections = read_sections(args.patched)
    routed, routed_sections = read_sections(args.routed)
    routed_nets = {key(name): block for name, block in entries(routed, routed_sections["NETS"])}
    body = []
    found = set()
    for name, block in entries(patched, patched_sections["NETS"]):
        if key(name) not in eco_nets:
            body += block
            continue
        found.add(key(name))
        connections, statements, kinds, others = split_net(block)
        if key(name) in islands:
            for island in islands[key(name)]:
                if island not in routed_nets:
                    sys.exit(f"splice: island {island} of {name} is missing from {args.routed}")
                routed_statements = split_net(routed_nets[island])[1]
                if not routed_statements:
                    sys.exit(f"splice: island {island} of {name} has no wiring")
                statements = statements + routed_statements
            statements = statements + cuts.get(key(name), [])
        else:
            if key(name) not in routed_nets:
                sys.exit(f"splice: ECO net {name} is missing from {args.routed}")
            if statements:
                sys.exit(f"splice: ECO net {name} still has wiring in the patched DEF")
            statements = split_net(routed_nets[key(name)])[1]
        if not statements and len(connections) > 1:
            sys.exit(f"splice: ECO net {name} has {len(connections)} pins and no wiring")
        body += write_net(name, connections, statements, others)
    missing = eco_nets - found
    if missing:
        sys.exit(f"splice: ECO nets missing from the patched DEF: {' '.join(sorted(missing))}")
    # Order the pins as the base database does, since the abstract follows it
    pins = dict(entries(patched, patched_sections["PINS"]))
    with open(args.pin_order) as source:
        order = [line.strip() for line in source if line.strip()]
    if sorted(order) != sorted(pins):
        sys.exit(f"splice: the pin order of {args.pin_order} does not name the patched DEF's pins")
    pin_lines = [line for name in order for line in pins[name]]
    start, end = patched_sections["NETS"]
    pin_start, pin_end = patched_sections["PINS"]
    output = (patched[:pin_start + 1] + pin_lines + patched[pin_end:start + 1] + body + patched[end:])
    with open(args.out, "w") as target:
        target.write("\n".join(output))
    print(f"splice: {len(eco_nets)} ECO nets, {len(islands)} of them completed on kept wiring at "
          f"{sum(len(item) for item in cuts.values())} cut vias")


# Compare the ECO layout with the base
def component(block):
    words = " ".join(block).split()
    master = words[2]
    place = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            place = " ".join([word] + words[index + 2:index + 4] + words[index + 5:index + 6])
    return master, place


def compare_command(args):
    eco_nets = read_names(args.nets)
    base, base_sections = read_sections(args.base)
    final, final_sections = read_sections(args.final)
    failures = []

    # Cells
    before = {name: component(block) for name, block in entries(base, base_sections["COMPONENTS"])}
    after = {name: component(block) for name, block in entries(final, final_sections["COMPONENTS"])}
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = sorted(name for name in before if name in after and before[name][0] != after[name][0])
    moved = sorted(name for name in before if name in after and before[name][1] != after[name][1])
    print(f"compare: cells added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}")

    # Used spares against their table
    with open(args.used) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != ["instance", "master", "cluster", "x_um", "y_um", "role"]:
            sys.exit(f"{args.used}: no used-spare header")
        used = [line.rstrip("\n").split("\t") for line in source if line.strip()]
    if not used:
        failures.append(f"{args.used} lists no spare")
    for name, master, cluster, x, y, role in used:
        if name not in after:
            failures.append(f"used spare {name} is missing")
            continue
        words = after[name][1].split() if after[name][1] else []
        place = (round(float(x) * 1000), round(float(y) * 1000))
        if after[name][0] != master or len(words) < 3 or (int(words[1]), int(words[2])) != place:
            failures.append(f"used spare {name} is {after[name][0]} {after[name][1]}, listed as {master} at {x} {y}")
    print(f"compare: {len(used)} used spares checked against {args.used}")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        if names:
            failures.append(f"{len(names)} cells {label}, such as {names[0]}")

    # Supply wiring
    base_special = base[base_sections["SPECIALNETS"][0]:base_sections["SPECIALNETS"][1] + 1]
    final_special = final[final_sections["SPECIALNETS"][0]:final_sections["SPECIALNETS"][1] + 1]
    if base_special != final_special:
        failures.append("the supply wiring differs")
    print(f"compare: supply wiring {'equal' if base_special == final_special else 'DIFFERS'}")

    # Signal nets
    before_nets = {name: split_net(block) for name, block in entries(base, base_sections["NETS"])}
    after_nets = {name: split_net(block) for name, block in entries(final, final_sections["NETS"])}
    rerouted = []
    reconnected = []
    frozen_changed = []
    for name in sorted(set(before_nets) | set(after_nets)):
        old = before_nets.get(name)
        new = after_nets.get(name)
        old_wiring = Counter(statement_text(s) for s in old[1]) if old else Counter()
        new_wiring = Counter(statement_text(s) for s in new[1]) if new else Counter()
        old_frozen = Counter(statement_text(s) for s in old[1] if frozen(s)) if old else Counter()
        new_frozen = Counter(statement_text(s) for s in new[1] if frozen(s)) if new else Counter()
        if old_frozen != new_frozen:
            frozen_changed.append(name)
        if old_wiring != new_wiring:
            rerouted.append(name)
        if (sorted(old[0]) if old else None) != (sorted(new[0]) if new else None):
            reconnected.append(name)
    outside = sorted({key(name) for name in rerouted + reconnected} - eco_nets)
    print(f"compare: nets rerouted {len(rerouted)}, reconnected {len(reconnected)}, "
          f"new {len(set(after_nets) - set(before_nets))}, frozen-layer wiring changed {len(frozen_changed)}")
    with open(args.rerouted, "w") as target:
        target.write("\n".join(key(name) for name in rerouted) + "\n")
    if outside:
        failures.append(f"{len(outside)} changed nets outside the ECO list: {' '.join(outside[:10])}")
    if frozen_changed:
        failures.append(f"wiring on frozen layers changed on {' '.join(frozen_changed[:10])}")
    for failure in failures:
        print(f"compare: FAIL, {failure}")
    if not failures:
        print(f"compare: PASS, every changed net is one of the {len(eco_nets)} ECO nets, no cell changed, "
              "and Metal5 and above are as in the base")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("prune")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--prune", action="append", default=[],
                         help="NET;LAYER;x0,y0,x1,y1[;LAYER:x0,y0,x1,y1 ...] removed pin and kept pins")
    command.add_argument("--out", required=True)
    command.add_argument("--cuts", required=True)
    command.set_defaults(run=prune_command)
    command = commands.add_parser("splice")
    command.add_argument("--patched", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--islands", required=True)
    command.add_argument("--pin-order", required=True)
    command.add_argument("--cuts", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=splice_command)
    command = commands.add_parser("compare")
    command.add_argument("--base", required=True)
    command.add_argument("--final", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--rerouted", required=True)
    command.add_argument("--used", required=True)
    command.set_defaults(run=compare_command)
    args = parser.parse_args()
    sys.exit(args.run(args) or 0)


if __name__ == "__main__":
    main()
