#!/usr/bin/env python3
"""DEF work of the layout ECO."""

import argparse
from collections import Counter
import json
import re
import sys

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
FILL = re.compile(r"^sg13g2_(fill|decap)_")


def read_sections(path):
    """Split a DEF into lines and index its PINS, COMPONENTS and NETS sections."""
    with open(path) as source:
        lines = source.read().split("\n")
    sections = {}
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) >= 2 and words[0] in ("PINS", "COMPONENTS", "NETS") and words[-1] == ";":
            sections[words[0]] = [index, None]
        elif len(words) == 2 and words[0] == "END" and words[1] in sections:
            sections[words[1]][1] = index
    for name in ("PINS", "COMPONENTS", "NETS"):
        if name not in sections or sections[name][1] is None:
            sys.exit(f"{path}: no {name} section")
    return lines, sections


def entries(lines, section):
    """Yield each entry of a section as its name and its lines."""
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


def component(block):
    """Master, status and place of a component."""
    words = " ".join(block).split()
    master = words[2]
    status = place = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            status = word
            place = " ".join(words[index + 2:index + 4] + words[index + 5:index + 6])
        elif word == "UNPLACED" and words[index - 1] == "+":
            status = word
    return master, status, place


def net(block):
    """Connections, wiring statements and use of a net."""
    words = " ".join(block).split()
    use = "SIGNAL"
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        connections.append(" ".join(words[index + 1:close]))
        index = close + 1
    statements = []
    current = None
    while index < len(words):
        word = words[index]
        if word == ";":
            break
        if word == "+" and index + 1 < len(words):
            keyword = words[index + 1]
            if keyword in WIRING:
                current = []
                statements.append(current)
                index += 2
                continue
            if keyword in ("SHAPE", "MASK") and current is not None:
                current.extend(words[index:index + 3])
                index += 3
                continue
            if keyword == "USE" and index + 2 < len(words):
                use = words[index + 2]
            current = None
            index += 2
            continue
        if word == "NEW" and current is not None:
            current = []
            statements.append(current)
        elif current is not None:
            current.append(word)
        index += 1
    wiring = sorted(" ".join(statement) for statement in statements)
    return sorted(connections), wiring, use


def read_lines(path):
    with open(path) as source:
        return [line.strip() for line in source if line.strip()]


def key(name):
    """A name as the database and the DEF both spell it, escapes aside."""
    return name.replace("\\", "")


def read_names(path):
    return {key(name) for name in read_lines(path)}


def registers(args):
    """Print each new register with its clock source, its candidate leaves and the suggested one."""
    with open(args.report) as source:
        report = json.load(source)
    found = None
    for key in ("new_registers", "registers"):
        if key in report:
            found = report[key]
            break
    if found is None:
        sys.exit(f"{args.report}: no list of new registers")
    for item in found:
        name = item.get("name") if isinstance(item, dict) else None
        clock = None
        if name:
            clock = item.get("clock_source") or item.get("clock")
        if not name or not clock:
            sys.exit(f"{args.report}: register entry without a name or a clock source: {item}")
        leaves = " ".join("{" + leaf + "}" for leaf in sorted(item.get("leaf_nets", {})))
        print("{" + name + "} {" + clock + "} {" + leaves + "} {" + item.get("suggested_leaf", "") + "}")


def splice(args):
    """Put the routed ECO nets and the new cells of the routed DEF into the patched DEF."""
    eco_nets = read_names(args.nets)
    patched, patched_sections = read_sections(args.patched)
    routed, routed_sections = read_sections(args.routed)
    routed_components = dict(entries(routed, routed_sections["COMPONENTS"]))
    routed_nets = dict(entries(routed, routed_sections["NETS"]))

    # Keep the patched components and add those of the route
    components = []
    known = set()
    for name, block in entries(patched, patched_sections["COMPONENTS"]):
        if name not in routed_components:
            sys.exit(f"component {name} is missing from {args.routed}")
        components.extend(block)
        known.add(name)
    added = [name for name in routed_components if name not in known]
    for name in added:
        components.extend(routed_components[name])

    # Take the ECO's nets from the route and every other one as patched
    nets = []
    known = set()
    for name, block in entries(patched, patched_sections["NETS"]):
        if key(name) in eco_nets:
            if name not in routed_nets:
                sys.exit(f"ECO net {name} is missing from {args.routed}")
            nets.extend(routed_nets[name])
        else:
            nets.extend(block)
        known.add(name)
    new_nets = [name for name in routed_nets if name not in known]
    for name in new_nets:
        if key(name) not in eco_nets:
            sys.exit(f"net {name} of the route is neither patched nor an ECO net")
        nets.extend(routed_nets[name])

    # Order the pins as the base database does, since the abstract follows it
    pins = dict(entries(patched, patched_sections["PINS"]))
    order = [name for name in read_lines(args.pin_order) if name in pins]
    order += [name for name in pins if name not in order]

    # Put the new sections in place of the old ones, in the file's order
    component_count = len(dict(entries(patched, patched_sections["COMPONENTS"]))) + len(added)
    bodies = {
        "PINS": [patched[patched_sections["PINS"][0]]] + [line for name in order for line in pins[name]],
        "COMPONENTS": [f"COMPONENTS {component_count} ;"] + components,
        "NETS": [f"NETS {len(known) + len(new_nets)} ;"] + nets,
    }
    output = []
    position = 0
    for name, (start, end) in sorted(patched_sections.items(), key=lambda item: item[1][0]):
        output += patched[position:start] + bodies[name]
        position = end
    output += patched[position:]
    with open(args.out, "w") as target:
        target.write("\n".join(output))
    print(f"spliced {len(eco_nets)} ECO nets and {len(added)} cells that the route added"
          + (f": {' '.join(added)}" if added else ""))


def compare(args):
    """List what the ECO changed against the base DEF, and fail on a net outside its list."""
    eco_nets = read_names(args.nets)
    base, base_sections = read_sections(args.base)
    final, final_sections = read_sections(args.final)

    # Compare the cells, fill aside
    before = {}
    for name, block in entries(base, base_sections["COMPONENTS"]):
        before[name] = component(block)
    after = {}
    for name, block in entries(final, final_sections["COMPONENTS"]):
        after[name] = component(block)
    added = sorted(name for name, (master, _, _) in after.items()
                   if name not in before and not FILL.match(master))
    removed = sorted(name for name, (master, _, _) in before.items()
                     if name not in after and not FILL.match(master))
    resized = sorted(name for name in before if name in after and not FILL.match(before[name][0])
                     and before[name][0] != after[name][0])
    moved = sorted(name for name in before if name in after and not FILL.match(before[name][0])
                   and before[name][2] != after[name][2])
    fill = sum(1 for name, (master, _, place) in after.items() if FILL.match(master)
               and (name not in before or before[name][2] != place))
    fill += sum(1 for name, (master, _, _) in before.items() if FILL.match(master) and name not in after)

    # Compare the nets
    before_nets = {name: net(block) for name, block in entries(base, base_sections["NETS"])}
    after_nets = {name: net(block) for name, block in entries(final, final_sections["NETS"])}
    rerouted = sorted(name for name in before_nets if name in after_nets
                      and before_nets[name][1] != after_nets[name][1])
    reconnected = sorted(name for name in before_nets if name in after_nets
                         and before_nets[name][0] != after_nets[name][0])
    new_nets = sorted(name for name in after_nets if name not in before_nets)
    gone_nets = sorted(name for name in before_nets if name not in after_nets)
    outside = sorted(name for name in set(rerouted + reconnected + gone_nets + new_nets)
                     if key(name) not in eco_nets)

    print(f"cells added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}")
    for label, names in (("removed", removed), ("resized", resized), ("moved", moved)):
        for name in names:
            print(f"cell {label}: {name}")
    print(f"fill cells added, moved or removed {fill}")
    print(f"nets new {len(new_nets)}, removed {len(gone_nets)}, reconnected {len(reconnected)}, "
          f"rerouted {len(rerouted)}")
    for name in rerouted:
        old = Counter(before_nets[name][1])
        kept = sum((old & Counter(after_nets[name][1])).values())
        kind = "clock net" if after_nets[name][2] == "CLOCK" else "net"
        print(f"{kind} rerouted: {name}, {kept} of {sum(old.values())} wire statements kept "
              f"({'ECO' if key(name) in eco_nets else 'outside the ECO list'})")
    for name in reconnected:
        if name not in rerouted:
            print(f"net reconnected: {name} ({'ECO' if key(name) in eco_nets else 'outside the ECO list'})")
    for name in gone_nets:
        print(f"net removed: {name} ({'ECO' if key(name) in eco_nets else 'outside the ECO list'})")
    failed = False
    if outside:
        print(f"FAIL: {len(outside)} changed nets outside the ECO list: {' '.join(outside)}")
        failed = True
    if moved:
        print(f"FAIL: {len(moved)} existing cells moved")
        failed = True
    if not failed:
        print(f"every changed net is one of the {len(eco_nets)} ECO nets, and no cell moved")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("registers", help=registers.__doc__)
    command.add_argument("report")
    command.set_defaults(run=registers)
    command = commands.add_parser("splice", help=splice.__doc__)
    command.add_argument("--patched", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--pin-order", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=splice)
    command = commands.add_parser("compare", help=compare.__doc__)
    command.add_argument("--base", required=True)
    command.add_argument("--final", required=True)
    command.add_argument("--nets", required=True)
    command.set_defaults(run=compare)
    args = parser.parse_args()
    sys.exit(args.run(args) or 0)


if __name__ == "__main__":
    main()
