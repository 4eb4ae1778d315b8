# Floorplan and top metal rules

import os
import re
import sys

import klayout.db as db

ASPECT_RATIO = 1.6
ASPECT_TOLERANCE = 0.01
KEEPOUT_WIDTH_SHARE = 0.2
KEEPOUT_HEIGHT_SHARE = 0.25
KEEPOUT_LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]
# Device layers that the routing layer map leaves out, by their GDS numbers
# in the kit's layer table
DEVICE_LAYERS = {"NWell": 31, "Activ": 1, "GatPoly": 5, "Cont": 6, "pSD": 14, "nSD": 7}
PIN_EDGE_TOLERANCE_UM = 0.5

# The kit's TM2.bR: 5 um between TopMetal2 lines where one is wider than
# 5 um and they run side by side for more than 50 um
TM2_BR_SPACE_UM = 5.0
TM2_BR_WIDTH_UM = 5.0
TM2_BR_RUN_UM = 50.0

# Ports and their edges
PORT_WIDTHS = {
    "clk_smp": 1, "rst_smp_n": 1, "adc_pu_data": 14, "adc_km_data": 14, "adc_turn": 1,
    "dac_data": 16,
    "clk_cfg": 1, "rst_cfg_n": 1, "cfg_req": 1, "cfg_we": 1, "cfg_addr": 8, "cfg_wdata": 16,
    "cfg_ack": 1, "cfg_rdata": 16,
    "test_mode": 1, "scan_en": 1, "scan_in": 8, "scan_out": 8,
}
PORT_SIDES = [
    (r"^(adc_.*|clk_smp|rst_smp_n)$", "west"),
    (r"^dac_.*$", "east"),
    (r"^(cfg_.*|clk_cfg|rst_cfg_n)$", "north"),
    (r"^(test_mode|scan_.*)$", "south"),
]

misses = []


def miss(text):
    misses.append(text)
    print(f"layout_rules: MISS {text}")


def fail(text):
    print(f"layout_rules: ERROR {text}")
    sys.exit(2)


def required_file(variable):
    path = os.environ.get(variable, "")
    if not path or not os.path.isfile(path):
        fail(f"{variable} names no readable file ({path!r})")
    return path


# Read the kit's layer map
def read_layer_map(path):
    numbers = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 4 or line.startswith("#") or fields[0] == "NAME":
                continue
            if not fields[2].isdigit() or not fields[3].isdigit():
                fail(f"cannot read layer map line: {line.strip()}")
            numbers.setdefault(fields[0], set()).add(int(fields[2]))
    return numbers


# Read cell sizes from LEF
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    macro = fields[1]
                elif macro and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
                    sizes[macro] = (float(fields[1]), float(fields[3]))
                elif macro and len(fields) >= 2 and fields[0] == "END" and fields[1] == macro:
                    macro = None
    return sizes


# Transform a pin shape by its placement
def place_rect(rect, x, y, orientation):
    (x1, y1), (x2, y2) = rect
    corners = [(x1, y1), (x2, y2)]
    turns = {
        "N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b),
        "E": lambda a, b: (b, -a), "W": lambda a, b: (-b, a),
        "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b),
        "FE": lambda a, b: (b, a), "FW": lambda a, b: (-b, -a),
    }
    if orientation not in turns:
        fail(f"unknown pin orientation {orientation}")
    points = [turns[orientation](a, b) for a, b in corners]
    xs = [p[0] + x for p in points]
    ys = [p[1] + y for p in points]
    return (min(xs), min(ys), max(xs), max(ys))


def statements(stream, section):
    text = []
    for line in stream:
        if line.strip().startswith(f"END {section}"):
            break
        text.append(line)
    for statement in " ".join(text).split(";"):
        statement = statement.strip()
        if statement:
            yield statement.split()


# Read the outline, components and pins from DEF
def read_def(path):
    design = {"pins": {}, "components": []}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "DESIGN":
                design["name"] = fields[1]
            elif fields[0] == "UNITS":
                design["units"] = float(fields[3])
            elif fields[0] == "DIEAREA":
                numbers = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?", line)]
                if len(numbers) != 4:
                    fail(f"cannot read a rectangular DIEAREA: {line.strip()}")
                design["die"] = numbers
            elif fields[0] == "COMPONENTS":
                for tokens in statements(stream, "COMPONENTS"):
                    if tokens[0] != "-":
                        fail(f"cannot read component {' '.join(tokens)}")
                    if "PLACED" in tokens or "FIXED" in tokens:
                        key = "PLACED" if "PLACED" in tokens else "FIXED"
                        at = tokens.index(key)
                        x, y, orientation = float(tokens[at + 2]), float(tokens[at + 3]), tokens[at + 5]
                        design["components"].append((tokens[1], tokens[2], x, y, orientation))
                    else:
                        fail(f"component {tokens[1]} is not placed")
            elif fields[0] == "PINS":
                for tokens in statements(stream, "PINS"):
                    read_pin(tokens, design["pins"])
            elif fields[0] in ("NETS", "SPECIALNETS"):
                for line in stream:
                    if line.strip().startswith(f"END {fields[0]}"):
                        break
    for key in ("name", "units", "die"):
        if key not in design:
            fail(f"{path} has no {key.upper()} line")
    return design


def read_pin(tokens, pins):
    if tokens[0] != "-":
        fail(f"cannot read pin {' '.join(tokens)}")
    name = tokens[1]
    pin = {"use": "SIGNAL", "rects": [], "layers": set()}
    pending = []
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            index += 1
            continue
        if token in ("NET", "DIRECTION", "USE", "SPECIAL", "PORT", "MASK"):
            if token == "USE":
                pin["use"] = tokens[index + 1]
            index += {"NET": 2, "DIRECTION": 2, "USE": 2, "SPECIAL": 1, "PORT": 1, "MASK": 2}[token]
        elif token == "LAYER":
            layer = tokens[index + 1]
            index += 2
            if tokens[index] == "MASK" or tokens[index] == "SPACING" or tokens[index] == "DESIGNRULEWIDTH":
                index += 2
            values = tokens[index:index + 8]
            if values[0] != "(" or values[3] != ")" or values[4] != "(" or values[7] != ")":
                fail(f"cannot read the shape of pin {name}")
            pending.append((layer, ((float(values[1]), float(values[2])), (float(values[5]), float(values[6])))))
            index += 8
        elif token in ("PLACED", "FIXED", "COVER"):
            x, y, orientation = float(tokens[index + 2]), float(tokens[index + 3]), tokens[index + 5]
            for layer, rect in pending:
                pin["rects"].append(place_rect(rect, x, y, orientation))
                pin["layers"].add(layer)
            pending = []
            index += 6
        else:
            fail(f"cannot read '{token}' in pin {name}")
    if pending:
        fail(f"pin {name} has a shape without a placement")
    pins[name] = pin


def overlap_area(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def main():
    gds_path = required_file("GDS")
    def_path = required_file("DEF")
    map_path = os.environ.get("LAYER_MAP") or os.path.join(
        os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/sg13g2.map")
    if not os.path.isfile(map_path):
        fail(f"layer map {map_path} not found")
    lef_paths = os.environ.get("LEF", "").split()
    if not lef_paths:
        fail("LEF names no cell libraries")
    for path in lef_paths:
        if not os.path.isfile(path):
            fail(f"LEF file {path} not found")
    print(f"layout_rules: GDS {gds_path}, DEF {def_path}")

    layer_numbers = read_layer_map(map_path)
    for name, number in DEVICE_LAYERS.items():
        layer_numbers.setdefault(name, {number})
    for name in KEEPOUT_LAYERS + ["TopMetal2"]:
        if name not in layer_numbers:
            fail(f"layer map has no {name}")
    sizes = read_lef_sizes(lef_paths)
    design = read_def(def_path)
    units = design["units"]

    # Check the outline
    x0, y0, x1, y1 = [v / units for v in design["die"]]
    width, height = x1 - x0, y1 - y0
    ratio = width / height
    print(f"layout_rules: die {width:.2f} x {height:.2f} um, aspect ratio {ratio:.4f}")
    if abs(ratio / ASPECT_RATIO - 1.0) > ASPECT_TOLERANCE:
        miss(f"aspect ratio {ratio:.4f} is not {ASPECT_RATIO} within {ASPECT_TOLERANCE:.0%}")

    keepout = (x0, y0, x0 + width * KEEPOUT_WIDTH_SHARE, y0 + height * KEEPOUT_HEIGHT_SHARE)
    print("layout_rules: keep-out ({:.2f}, {:.2f}) to ({:.2f}, {:.2f}) um".format(*keepout))

    # Check that no cell lies in the keep-out
    cells_inside = []
    for name, master, x, y, orientation in design["components"]:
        if master not in sizes:
            fail(f"no LEF size for {master} ({name})")
        cell_width, cell_height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        box = (x / units, y / units, x / units + cell_width, y / units + cell_height)
        if overlap_area(box, keepout) > 0:
            cells_inside.append(f"{name} ({master})")
    print(f"layout_rules: {len(design['components'])} cells checked, {len(cells_inside)} in the keep-out")
    if cells_inside:
        miss(f"{len(cells_inside)} cells in the keep-out, first {', '.join(cells_inside[:5])}")

    # Check the pins and their edges
    expected = set()
    for port, port_width in PORT_WIDTHS.items():
        if port_width == 1:
            expected.add(port)
        else:
            expected.update(f"{port}[{bit}]" for bit in range(port_width))
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supply_pins = len(design["pins"]) - len(signal_pins)
    for name in sorted(expected - set(signal_pins)):
        miss(f"pin {name} is missing")
    side_count = {"west": 0, "east": 0, "north": 0, "south": 0}
    for name in sorted(signal_pins):
        base = name.split("[")[0]
        side = None
        for pattern, pattern_side in PORT_SIDES:
            if re.match(pattern, base):
                side = pattern_side
        if name not in expected or side is None:
            miss(f"pin {name} is not a port of the block")
            continue
        rects = [tuple(v / units for v in rect) for rect in signal_pins[name]["rects"]]
        if not rects:
            miss(f"pin {name} has no shape")
            continue
        distance = {
            "west": min(r[0] for r in rects) - x0,
            "east": x1 - max(r[2] for r in rects),
            "south": min(r[1] for r in rects) - y0,
            "north": y1 - max(r[3] for r in rects),
        }
        found = min(distance, key=distance.get)
        if distance[found] > PIN_EDGE_TOLERANCE_UM:
            miss(f"pin {name} does not reach the die edge ({distance[found]:.2f} um away)")
            continue
        if found != side:
            miss(f"pin {name} is on the {found} edge, not the {side}")
            continue
        side_count[side] += 1
        if any(overlap_area(r, keepout) > 0 for r in rects):
            miss(f"pin {name} lies in the keep-out")
        elif side == "west" and min(r[1] for r in rects) < keepout[3]:
            miss(f"pin {name} is not above the keep-out")
        elif side == "south" and min(r[0] for r in rects) < keepout[2]:
            miss(f"pin {name} is not east of the keep-out")
    print("layout_rules: {} signal pins ({}), {} supply pins".format(
        len(signal_pins), ", ".join(f"{count} {side}" for side, count in side_count.items()), supply_pins))

    # Read the layout
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.cell(design["name"])
    if top is None:
        fail(f"GDS has no cell {design['name']}")
    dbu = layout.dbu

    def layer_region(name, box=None):
        region = db.Region()
        for info_index in layout.layer_indexes():
            info = layout.get_info(info_index)
            if info.layer in layer_numbers[name]:
                if box is None:
                    region.insert(top.begin_shapes_rec(info_index))
                else:
                    region.insert(top.begin_shapes_rec_overlapping(info_index, box))
        return region

    # Check the metal and the devices in the keep-out
    keepout_box = db.DBox(*keepout).to_itype(dbu)
    keepout_region = db.Region(keepout_box)
    for name in list(DEVICE_LAYERS) + KEEPOUT_LAYERS:
        inside = layer_region(name, keepout_box) & keepout_region
        area = inside.area() * dbu * dbu
        print(f"layout_rules: {name} in the keep-out: {inside.count()} shapes, {area:.3f} um2")
        if area > 0:
            first = inside.bbox().to_dtype(dbu)
            miss(f"{name} has {inside.count()} shapes in the keep-out, within {first}")

    # Check that nothing is drawn on TopMetal2
    topmetal2 = layer_region("TopMetal2")
    topmetal2.merge()
    print(f"layout_rules: TopMetal2 holds {topmetal2.count()} polygons")
    if topmetal2.count() > 0:
        miss(f"TopMetal2 holds {topmetal2.count()} polygons, first within {topmetal2.bbox().to_dtype(dbu)}")

    # Measure TM2.bR
    # The kit's deck separates the layer from its own wide part, which finds
    # no pair even for two 6 um lines 3 um apart, so the rule is measured here
    # from the spacing pairs with a long parallel run, keeping those where one
    # edge runs along a line wider than the limit.
    drawn = db.Region()
    inductor = db.Region()
    for info_index in layout.layer_indexes():
        info = layout.get_info(info_index)
        if info.layer in layer_numbers["TopMetal2"] and info.datatype == 0:
            drawn.insert(top.begin_shapes_rec(info_index))
        if info.layer == 27 and info.datatype == 0:
            inductor.insert(top.begin_shapes_rec(info_index))
    lines = (drawn - inductor).merged()
    half_width = int(round(TM2_BR_WIDTH_UM / 2 / dbu))
    wide = lines.sized(-half_width).sized(half_width)
    wide_edges = wide.edges()
    run = int(round((TM2_BR_RUN_UM + 0.001) / dbu))

    def along_wide(pair):
        return not (db.Edges([pair.first]) & wide_edges).is_empty() or \
            not (db.Edges([pair.second]) & wide_edges).is_empty()

    search = int(round(4 * TM2_BR_SPACE_UM / dbu))
    neighbours = [pair for pair in lines.space_check(search, False, db.Region.Euclidian, None, run, None).each()
                  if along_wide(pair)]
    violations = [pair for pair in neighbours if pair.distance() < TM2_BR_SPACE_UM / dbu]
    closest = min((pair.distance() * dbu for pair in neighbours), default=None)
    print(f"layout_rules: TM2.bR looked at {lines.count()} TopMetal2 lines, {wide.count()} parts wider than "
          f"{TM2_BR_WIDTH_UM} um, {len(neighbours)} neighbours within {4 * TM2_BR_SPACE_UM} um over more "
          f"than {TM2_BR_RUN_UM} um" + (f", closest {closest:.3f} um" if closest is not None else ""))
    for pair in violations[:5]:
        print(f"layout_rules:   {pair.to_dtype(dbu)}, {pair.distance() * dbu:.3f} um apart")
    if violations:
        miss(f"TM2.bR fails at {len(violations)} places, under {TM2_BR_SPACE_UM} um")

    if misses:
        print(f"layout_rules: FAIL, {len(misses)} misses")
        sys.exit(1)
    print("layout_rules: PASS")


if __name__ == "__main__":
    main()
