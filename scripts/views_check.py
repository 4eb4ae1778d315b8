# Hand-off views read back

import os
import re
import subprocess
import sys

import klayout.db as db

# Layers of the block and of the chip
BLOCK_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
KEEPOUT_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CHIP_LAYERS = ["TopVia2", "TopMetal2"]
KEEPOUT_WIDTH_SHARE = 0.2
KEEPOUT_HEIGHT_SHARE = 0.25

CORNERS = ["slow", "fast"]
SESSION_TIMEOUT_S = 600
WARNING = re.compile(r"^\s*(\[WARNING|\[ERROR|Warning\b|Error\b)")

misses = []


def miss(text):
    misses.append(text)
    print(f"views_check: MISS {text}", flush=True)


def note(text):
    print(f"views_check: {text}", flush=True)


def fail(text):
    print(f"views_check: ERROR {text}", flush=True)
    sys.exit(2)


def setting(name):
    value = os.environ.get(name, "")
    if not value:
        fail(f"environment variable {name} is not set")
    return value


def input_file(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    return path


# Read the kit's layer map
# Each layer has its drawing, pin, label and obstruction datatypes.
def read_layer_map(path):
    layers = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
                fail(f"cannot read layer map line {number}: {line.strip()}")
            name, purposes, layer, datatype = fields[0], fields[1], int(fields[2]), int(fields[3])
            if name == "NAME":
                name, purposes = purposes.split("/")[0], "LABEL"
            entry = layers.setdefault(name, {"layer": layer})
            for purpose in purposes.split(","):
                entry.setdefault(purpose, datatype)
            if purposes == "PIN,LEFPIN":
                entry["PINSHAPE"] = datatype
    for name in BLOCK_LAYERS:
        for purpose in ("PINSHAPE", "LABEL", "NET"):
            if purpose not in layers.get(name, {}):
                fail(f"layer map gives {name} no {purpose} datatype")
    if "ALL" not in layers.get("DIEAREA", {}):
        fail("layer map gives the outline no layer")
    return layers


# Split a LEF file into statements
# Every statement ends with a semicolon, except the lines that open or close
# a group, so each one that the reader does not know is reported.
GROUP_WORDS = {"MACRO", "PIN", "PORT", "OBS", "UNITS", "END"}


def lef_statements(path):
    statement = []
    first_line = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            if not statement and words[0] in GROUP_WORDS and ";" not in words:
                yield words, number
                continue
            for word in words:
                if not statement:
                    first_line = number
                if word == ";":
                    yield statement, first_line
                    statement = []
                else:
                    statement.append(word)
    if statement:
        yield statement, first_line


def rect_of(words, where):
    if len(words) != 5:
        raise ValueError(f"cannot read the rectangle at {where}")
    x1, y1, x2, y2 = (float(value) for value in words[1:])
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# Read the abstract
# Only the statements that an abstract of this block holds are read; any
# other one is a miss, so that nothing in the file goes unread.
PIN_PROPERTIES = {"DIRECTION", "USE", "SHAPE"}


def read_lef(path):
    abstract = {"pins": {}, "obstructions": {}, "units": None}
    context = []
    pin = None
    layer = None
    unread = 0
    for words, line in lef_statements(path):
        where = f"{os.path.basename(path)} line {line}"
        head = words[0]
        scope = context[-1] if context else "LIBRARY"
        try:
            if head == "END":
                if not context:
                    if words[1] != "LIBRARY":
                        raise ValueError(f"unexpected END {words[1]} at {where}")
                    continue
                context.pop()
                layer = None
                if scope == "PIN":
                    pin = None
            elif scope == "LIBRARY" and head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and len(words) == 2:
                abstract[head.lower()] = words[1]
            elif scope == "LIBRARY" and head == "UNITS":
                context.append("UNITS")
            elif scope == "UNITS" and words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
                abstract["units"] = int(words[2])
            elif scope == "LIBRARY" and head == "MACRO":
                if "name" in abstract:
                    raise ValueError(f"a second MACRO {words[1]} at {where}")
                abstract["name"] = words[1]
                context.append("MACRO")
            elif scope == "MACRO" and head == "CLASS":
                abstract["class"] = " ".join(words[1:])
            elif scope == "MACRO" and head == "FOREIGN" and len(words) in (2, 4):
                abstract["foreign"] = (words[1], tuple(float(v) for v in words[2:4]) or (0.0, 0.0))
            elif scope == "MACRO" and head == "ORIGIN" and len(words) == 3:
                abstract["origin"] = (float(words[1]), float(words[2]))
            elif scope == "MACRO" and head == "SIZE" and len(words) == 4 and words[2] == "BY":
                abstract["size"] = (float(words[1]), float(words[3]))
            elif scope == "MACRO" and head == "SYMMETRY":
                abstract["symmetry"] = words[1:]
            elif scope == "MACRO" and head == "PIN":
                pin = abstract["pins"].setdefault(words[1], {"rects": [], "direction": None, "use": None})
                context.append("PIN")
            elif scope == "MACRO" and head == "OBS":
                context.append("OBS")
            elif scope == "PIN" and head in PIN_PROPERTIES and len(words) == 2:
                pin[head.lower()] = words[1]
            elif scope == "PIN" and head.startswith("ANTENNA"):
                pass
            elif scope == "PIN" and head == "PORT":
                context.append("PORT")
            elif scope in ("PORT", "OBS") and head == "LAYER" and len(words) == 2:
                layer = words[1]
            elif scope in ("PORT", "OBS") and head == "RECT" and layer:
                rect = rect_of(words, where)
                if scope == "PORT":
                    pin["rects"].append((layer, rect))
                else:
                    abstract["obstructions"].setdefault(layer, []).append(rect)
            else:
                raise ValueError(f"cannot read '{' '.join(words)}' at {where}")
        except (ValueError, IndexError) as problem:
            miss(f"abstract: {problem}")
            unread += 1
    if context:
        miss(f"abstract: {path} ends inside {context[-1]}")
        unread += 1
    for key in ("name", "units", "size", "foreign"):
        if key not in abstract:
            miss(f"abstract: {path} has no {key.upper()}")
            unread += 1
    return abstract if not unread else None


def box_region(boxes, dbu):
    region = db.Region()
    for x1, y1, x2, y2 in boxes:
        region.insert(db.DBox(x1, y1, x2, y2).to_itype(dbu))
    return region.merged()


# Read the routing layers' minimum spacing and the overlap layer
# A spacing table gives its smallest entry.
def read_technology(paths):
    for path in paths:
        spacing = {}
        routing = []
        overlap = None
        name = kind = None
        table = False
        with open(path) as stream:
            for line in stream:
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                if words[0] == "LAYER" and len(words) == 2 and name is None:
                    name, kind = words[1], None
                elif name is None:
                    continue
                elif words[:2] == ["END", name]:
                    if kind == "ROUTING":
                        routing.append(name)
                    elif kind == "OVERLAP":
                        overlap = name
                    name, table = None, False
                elif words[0] == "TYPE":
                    kind = words[1]
                elif kind == "ROUTING" and words[0] == "SPACING" and len(words) == 3:
                    spacing[name] = min(float(words[1]), spacing.get(name, float(words[1])))
                elif kind == "ROUTING" and words[0] == "SPACINGTABLE":
                    table = True
                elif table and words[0] == "WIDTH":
                    values = [float(word) for word in words[2:] if word != ";"]
                    spacing[name] = min(values + [spacing.get(name, values[0])])
                    table = ";" not in words
        if routing:
            unknown = [layer for layer in BLOCK_LAYERS if layer not in spacing]
            if unknown or overlap is None:
                fail(f"{path} gives no spacing for {', '.join(unknown) or 'every layer'} or no overlap layer")
            note(f"technology {os.path.basename(path)}: overlap layer {overlap}, minimum spacing "
                 + ", ".join(f"{layer} {spacing[layer]} um" for layer in BLOCK_LAYERS))
            return spacing, overlap
    fail(f"none of {', '.join(paths)} defines routing layers")


def check_abstract(lef_path, gds_path, layers, technology):
    note(f"abstract {lef_path} against layout {gds_path}")
    abstract = read_lef(lef_path)
    if abstract is None:
        miss("abstract: left unchecked against the layout, since it could not be read whole")
        return
    layout = db.Layout()
    layout.read(gds_path)
    dbu = layout.dbu
    if abs(dbu * abstract["units"] - 1.0) > 1e-9:
        miss(f"abstract: {abstract['units']} units a micron, but the layout has a grid of {dbu} um")
    name = abstract["name"]
    top = layout.cell(name)
    top_names = [cell.name for cell in layout.top_cells()]
    note(f"abstract: macro {name}, class {abstract.get('class')}, size {abstract['size'][0]} x "
         f"{abstract['size'][1]} um, {len(abstract['pins'])} pins; layout top cells {', '.join(top_names)}")
    if top is None or top_names != [name]:
        miss(f"layout: the only top cell must be {name}, not {', '.join(top_names)}")
        return
    if abstract.get("class") != "BLOCK":
        miss(f"abstract: class {abstract.get('class')}, not BLOCK")
    if abstract["foreign"] != (name, (0.0, 0.0)):
        miss(f"abstract: FOREIGN {abstract['foreign']} does not name cell {name} at 0 0")

    def indexes(layer_name, purpose):
        entry = layers[layer_name]
        return [index for index in layout.layer_indexes()
                if layout.get_info(index).layer == entry["layer"]
                and layout.get_info(index).datatype == entry[purpose]]

    # Compare the outline
    width, height = abstract["size"]
    origin = abstract.get("origin", (0.0, 0.0))
    outline = db.DBox(-origin[0], -origin[1], width - origin[0], height - origin[1])
    boundaries = []
    for index in indexes("DIEAREA", "ALL"):
        boundaries.extend(shape.dbbox() for shape in top.shapes(index).each())
    note(f"outline: abstract {outline}, layout boundary {', '.join(str(box) for box in boundaries) or 'none'}")
    if len(boundaries) != 1 or boundaries[0] != outline:
        miss(f"outline: the layout's boundary {boundaries} is not the abstract's {outline}")
    if not top.dbbox().inside(outline):
        miss(f"outline: the layout reaches {top.dbbox()}, beyond the abstract's {outline}")

    # Collect the layout's pin shapes and labels
    shapes = {}
    labels = []
    for layer_name in BLOCK_LAYERS:
        for index in indexes(layer_name, "PINSHAPE"):
            for shape in top.shapes(index).each():
                if not shape.is_box():
                    miss(f"pins: a {layer_name} pin shape in the layout is no rectangle ({shape.dpolygon})")
                    continue
                shapes.setdefault(layer_name, []).append(shape.dbox)
        for index in indexes(layer_name, "LABEL"):
            for shape in top.shapes(index).each():
                if shape.is_text():
                    labels.append((shape.text_string, layer_name, shape.dtext.position()))

    # Compare the pins shape by shape
    # Both views are written from one database, so every shape must agree to
    # the database unit.
    def same(first, second):
        return all(abs(a - b) < dbu / 2 for a, b in
                   zip((first.left, first.bottom, first.right, first.top),
                       (second.left, second.bottom, second.right, second.top)))

    claimed = {layer_name: [False] * len(boxes) for layer_name, boxes in shapes.items()}
    pin_layers = {}
    for pin_name, pin in sorted(abstract["pins"].items()):
        if not pin["rects"]:
            miss(f"pins: {pin_name} has no shape in the abstract")
        for layer_name, rect in pin["rects"]:
            pin_layers.setdefault(pin_name, set()).add(layer_name)
            box = db.DBox(*rect)
            if layer_name not in BLOCK_LAYERS:
                miss(f"pins: {pin_name} lies on {layer_name}, outside Metal1 to TopMetal1")
                continue
            found = [i for i, other in enumerate(shapes.get(layer_name, [])) if same(box, other)]
            if not found:
                miss(f"pins: {pin_name} {layer_name} {box} of the abstract is not a pin shape of the layout")
            for i in found:
                claimed[layer_name][i] = True
    for layer_name, flags in claimed.items():
        for i, taken in enumerate(flags):
            if not taken:
                miss(f"pins: layout pin shape {layer_name} {shapes[layer_name][i]} is no pin of the abstract")
    labelled = set()
    for text, layer_name, position in labels:
        pin = abstract["pins"].get(text)
        if pin is None:
            miss(f"pins: layout label {text} on {layer_name} at {position} names no pin of the abstract")
            continue
        inside = [rect for pin_layer, rect in pin["rects"]
                  if pin_layer == layer_name and db.DBox(*rect).contains(position)]
        if not inside:
            miss(f"pins: layout label {text} on {layer_name} at {position} lies on no shape of that pin")
            continue
        labelled.add(text)
    for pin_name in sorted(set(abstract["pins"]) - labelled):
        miss(f"pins: {pin_name} has no label in the layout")
    layer_count = {}
    for pin_name, names in pin_layers.items():
        for layer_name in names:
            layer_count[layer_name] = layer_count.get(layer_name, 0) + 1
    note("pins: {} pins, {} labels and {} pin shapes compared, pins by layer {}".format(
        len(abstract["pins"]), len(labels), sum(len(boxes) for boxes in shapes.values()),
        ", ".join(f"{count} on {name}" for name, count in sorted(layer_count.items()))))

    # Read the abstract's and the layout's shapes by layer
    spacing, overlap_layer = technology

    def abstract_obstruction(layer_name):
        return box_region(abstract["obstructions"].get(layer_name, []), dbu)

    def abstract_pins(layer_name, skip=None):
        return box_region([rect for pin_name, pin in abstract["pins"].items() if pin_name != skip
                           for pin_layer, rect in pin["rects"] if pin_layer == layer_name], dbu)

    # Read the layout only where the abstract is open, since the cover
    # takes the rest and flattening every cell's shapes takes minutes.
    def drawn(layer_name, within=None, every_datatype=False):
        region = db.Region()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer != layers[layer_name]["layer"]:
                continue
            if every_datatype or info.datatype in (layers[layer_name]["NET"], layers[layer_name]["PINSHAPE"]):
                if within is None:
                    region += db.Region(top.begin_shapes_rec(index))
                    continue
                for polygon in within.each():
                    region += db.Region(top.begin_shapes_rec_touching(index, polygon.bbox()))
        return region.merged() if within is None else region & within

    def area(region):
        return f"{region.area() * dbu * dbu:.3f} um2"

    def where(region):
        return str(region.bbox().to_dtype(dbu))

    # Find the keep-out from the outline on the overlap layer
    # The overlap shape is the outline less one rectangle at its south-west
    # corner, at least the specification's share of the width and height.
    outline_region = db.Region(outline.to_itype(dbu))
    overlap = abstract_obstruction(overlap_layer)
    least = db.DBox(outline.left, outline.bottom, outline.left + outline.width() * KEEPOUT_WIDTH_SHARE,
                    outline.bottom + outline.height() * KEEPOUT_HEIGHT_SHARE)
    keepout_region = outline_region - overlap
    keepout = keepout_region.bbox().to_dtype(dbu)
    note(f"keep-out: outline less the {overlap_layer} shape is {keepout}, at least {least} by the shares")
    if overlap.is_empty():
        miss(f"keep-out: the abstract has no outline on {overlap_layer}")
        keepout_region = db.Region(least.to_itype(dbu))
        keepout = least
    elif not (overlap - outline_region).is_empty():
        miss(f"keep-out: the {overlap_layer} shape reaches beyond the outline within {where(overlap - outline_region)}")
    elif keepout_region.count() != 1 or not list(keepout_region.each())[0].is_box() \
            or keepout.p1 != outline.p1 or not least.inside(keepout):
        miss(f"keep-out: the outline less the {overlap_layer} shape ({keepout}) is no rectangle at the "
             f"south-west corner that holds {least}")

    # Keep the keep-out free below TopMetal1
    for layer_name in KEEPOUT_LAYERS:
        in_abstract = (abstract_obstruction(layer_name) + abstract_pins(layer_name)) & keepout_region
        in_layout = drawn(layer_name, keepout_region, every_datatype=True)
        note(f"keep-out: {layer_name} holds {area(in_abstract)} of the abstract and {area(in_layout)} of the layout")
        if not in_abstract.is_empty():
            miss(f"keep-out: the abstract has {layer_name} shapes within {where(in_abstract)}")
        if not in_layout.is_empty():
            miss(f"keep-out: the layout draws {layer_name} within {where(in_layout)}")

    # Find each signal pin's clearance out to the edge
    # The clearance is the layer's minimum spacing round the pin, widened from
    # the pin to the nearest edge of the outline.
    clearances = {}
    for pin_name, pin in sorted(abstract["pins"].items()):
        for layer_name, rect in pin["rects"]:
            if layer_name not in KEEPOUT_LAYERS:
                continue
            box = db.DBox(*rect)
            gaps = {"west": box.left - outline.left, "east": outline.right - box.right,
                    "south": box.bottom - outline.bottom, "north": outline.top - box.top}
            edge = min(gaps, key=gaps.get)
            zone = box.enlarged(spacing[layer_name], spacing[layer_name])
            side = {"west": "left", "east": "right", "south": "bottom", "north": "top"}[edge]
            setattr(zone, side, getattr(outline, side))
            clearances.setdefault(layer_name, []).append((pin_name, edge, zone & outline))

    # Keep each clearance free of obstructions and other pins
    for layer_name in KEEPOUT_LAYERS:
        obstruction = abstract_obstruction(layer_name)
        blocked = 0
        for pin_name, edge, zone in clearances.get(layer_name, []):
            zone_region = db.Region(zone.to_itype(dbu))
            against = (obstruction + abstract_pins(layer_name, skip=pin_name)) & zone_region
            if not against.is_empty():
                blocked += 1
                miss(f"pins: {pin_name} on {layer_name} has no {spacing[layer_name]} um clear out to the "
                     f"{edge} edge, blocked within {where(against)}")
        count = len(clearances.get(layer_name, []))
        if count:
            note(f"pins: {count - blocked} of {count} pins on {layer_name} keep {spacing[layer_name]} um clear "
                 f"round them out to the edge")

    # Cover every drawn shape below TopMetal1 but the pins
    # A pin's own wire may run inside its clearance, so a shape outside the
    # cover passes only within the clearance and joined to the pin. Every
    # other opening of the cover outside the keep-out is a gap.
    block_region = outline_region - keepout_region
    for layer_name in KEEPOUT_LAYERS:
        obstruction = abstract_obstruction(layer_name)
        pins = abstract_pins(layer_name)
        zones = box_region([(zone.left, zone.bottom, zone.right, zone.top)
                            for _, _, zone in clearances.get(layer_name, [])], dbu)
        bare = drawn(layer_name, outline_region - obstruction - pins)
        outside = bare - zones
        loose = (bare & zones).not_interacting(pins)
        gaps = block_region - obstruction - pins - zones
        note(f"cover: {layer_name}, {area(bare & zones)} of pin wires in the clearances, {area(outside)} outside "
             f"the cover, {area(loose)} loose in the clearances, cover open over {area(gaps)} besides the clearances")
        if not outside.is_empty():
            miss(f"cover: {layer_name} in the layout within {where(outside)} is not in the abstract")
        if not loose.is_empty():
            miss(f"cover: {layer_name} in the layout within {where(loose)} lies in a pin's clearance, apart from the pin")
        if not gaps.is_empty():
            miss(f"cover: the abstract leaves {layer_name} open over {area(gaps)} within {where(gaps)}")

    # Obstruct TopMetal1 where the layout draws, clear of the power pins
    for layer_name in BLOCK_LAYERS:
        if layer_name in KEEPOUT_LAYERS:
            continue
        obstruction = abstract_obstruction(layer_name)
        pins = abstract_pins(layer_name)
        shapes_drawn = drawn(layer_name)
        bare = shapes_drawn - obstruction - pins
        covered = obstruction & pins
        note(f"cover: {layer_name}, {shapes_drawn.count()} layout shapes, {area(bare)} outside the abstract's pins "
             f"and obstructions, {area(covered)} of pins under obstructions")
        if not bare.is_empty():
            miss(f"cover: {layer_name} in the layout within {where(bare)} is not in the abstract")
        if not covered.is_empty():
            miss(f"cover: the abstract obstructs {layer_name} pins within {where(covered)}")

    # Check that the chip's layers stay empty
    for layer_name in CHIP_LAYERS:
        in_abstract = sum(1 for pin in abstract["pins"].values() for pin_layer, _ in pin["rects"]
                          if pin_layer == layer_name) + len(abstract["obstructions"].get(layer_name, []))
        in_layout = 0
        if layer_name in layers:
            for index in layout.layer_indexes():
                if layout.get_info(index).layer == layers[layer_name]["layer"]:
                    in_layout += db.Region(top.begin_shapes_rec(index)).count()
        else:
            miss(f"chip layers: the layer map has no {layer_name}")
        note(f"chip layers: {layer_name} holds {in_abstract} abstract shapes and {in_layout} layout shapes")
        if in_abstract or in_layout:
            miss(f"chip layers: {layer_name} must stay empty for the chip")
    for layer_name in sorted(abstract["obstructions"]):
        if layer_name not in BLOCK_LAYERS + [overlap_layer]:
            miss(f"abstract: obstructions on {layer_name}, outside Metal1 to TopMetal1 and {overlap_layer}")


# Run one timing session and collect its misses
def run_session(label, command, environment):
    note(f"session {label}: {' '.join(command)}")
    done = False
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   env=dict(os.environ, **environment))
        for line in process.stdout:
            line = line.rstrip("\n")
            print(line, flush=True)
            if line.startswith("views_check: MISS "):
                misses.append(line[len("views_check: MISS "):])
            elif line.startswith(f"views_check: session {label} done"):
                done = True
            elif WARNING.match(line):
                miss(f"session {label}: the tool warned: {line.strip()}")
        status = process.wait(timeout=SESSION_TIMEOUT_S)
    except (OSError, subprocess.TimeoutExpired) as problem:
        miss(f"session {label} did not run: {problem}")
        return
    if status != 0 or not done:
        miss(f"session {label} ended with exit {status}{'' if done else ' before its last line'}")


def main():
    views_dir = setting("VIEWS_DIR")
    top = setting("TOP")
    work_dir = setting("WORK_DIR")
    checks_dir = setting("CHECKS_DIR")
    layer_map = input_file(setting("LAYER_MAP"))
    lefs = [input_file(path) for path in setting("CELL_LEF").split()]
    libraries = {corner: [input_file(path) for path in setting(f"LIB_{corner}").split()] for corner in CORNERS}
    threads = os.environ.get("THREADS", "4")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "views_check.tcl")
    os.makedirs(work_dir, exist_ok=True)
    note(f"views {views_dir}")

    # Find every view
    views = {"gds": f"{top}.gds", "lef": f"{top}.lef", "netlist": f"{top}.v", "chains": f"{top}_scan_chains.txt"}
    for corner in CORNERS:
        views[f"lib_{corner}"] = f"{top}_{corner}.lib"
        views[f"spef_{corner}"] = f"{top}_{corner}.spef"
    modes = setting("VIEW_MODES").split()
    if "func" not in modes or "shift" not in modes:
        fail(f"VIEW_MODES '{' '.join(modes)}' must name func and shift")
    for mode in modes:
        views[f"sdc_{mode}"] = f"{top}_{mode}.sdc"
    present = {}
    for key, name in views.items():
        path = os.path.join(views_dir, name)
        if os.path.isfile(path) and os.path.getsize(path) > 0:
            present[key] = path
        else:
            miss(f"view {name} is missing or empty in {views_dir}")
    note(f"{len(present)} of {len(views)} views found")

    # Compare the abstract with the layout
    if "lef" in present and "gds" in present:
        check_abstract(present["lef"], present["gds"], read_layer_map(layer_map), read_technology(lefs))
    else:
        miss("abstract and layout left unchecked, since one of them is missing")

    # Time each model against the netlist in every functional mode
    for mode in [mode for mode in modes if mode != "shift"]:
        timing_needs = ["netlist", f"sdc_{mode}", "lef"]
        for corner in CORNERS:
            label = f"{mode}_{corner}"
            needs = timing_needs + [f"lib_{corner}", f"spef_{corner}"]
            if any(key not in present for key in needs):
                miss(f"{label} left untimed, since a view it needs is missing")
                continue
            figures = os.path.join(work_dir, f"block_{label}.tcl")
            if os.path.exists(figures):
                os.remove(figures)
            common = {"TOP": top, "CORNER": corner, "NETLIST": present["netlist"], "SDC": present[f"sdc_{mode}"],
                      "LIB": " ".join(libraries[corner]), "FIGURES": figures}
            run_session(f"block_{label}", ["sta", "-no_init", "-no_splash", "-threads", threads, "-exit", script],
                        dict(common, VIEW_SESSION=f"block_{label}", SPEF=present[f"spef_{corner}"],
                             CLOCK_REPORT=os.path.join(checks_dir, f"clock_report_{corner}.rpt")))
            if not os.path.exists(figures):
                miss(f"{label} model left unchecked, since the block session wrote no figures")
                continue
            run_session(f"model_{label}", ["openroad", "-no_init", "-no_splash", "-threads", threads, "-exit",
                                           script],
                        dict(common, VIEW_SESSION=f"model_{label}", MODEL=present[f"lib_{corner}"],
                             LEF=" ".join(lefs + [present["lef"]]), WORK_DIR=work_dir))

    # Read the shift constraints and the chain order
    if all(key in present for key in ("netlist", "sdc_shift", "chains", "spef_slow")):
        run_session("shift", ["sta", "-no_init", "-no_splash", "-threads", threads, "-exit", script],
                    {"VIEW_SESSION": "shift", "TOP": top, "CORNER": "slow", "NETLIST": present["netlist"],
                     "SDC": present["sdc_shift"], "SPEF": present["spef_slow"], "LIB": " ".join(libraries["slow"]),
                     "CHAINS": present["chains"]})
    else:
        miss("shift constraints and chain order left unchecked, since a view they need is missing")

    if misses:
        print(f"views_check: FAIL, {len(misses)} misses")
        sys.exit(1)
    print("views_check: PASS")


if __name__ == "__main__":
    main()
