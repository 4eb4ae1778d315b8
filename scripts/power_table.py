#!/usr/bin/env python3
# Power by unit and by clock

import argparse
import json
import os
import re
import sys
import time
import tomllib
from collections import Counter, defaultdict

import spares as spare_cells

# Units in table order
# An instance belongs to the longest of these that starts its name, else to
# its first level where that names a submodule, else to the top.
UNITS = [
    "u_realtime.u_input", "u_realtime.u_delay_line", "u_realtime.u_interp",
    "u_correlator.u_snapshot", "u_correlator.u_lag_mac", "u_correlator.u_banks", "u_correlator.u_dft",
    "u_analyzer.u_cordic", "u_analyzer.u_divider", "u_analyzer",
    "u_regs", "u_bridge", "u_clocks",
]
TOP = "top"

# Clock roots in table order
# The divided clocks start at the output of their test-mode multiplexers.
CLOCK_ROOTS = [
    ("clk_smp", "port", "clk_smp"),
    ("clk_cfg", "port", "clk_cfg"),
    ("clk_half", "cell", "u_clocks.u_half_mux.u_cell"),
    ("clk_q", "cell", "u_clocks.u_q_mux.u_cell"),
]

# Kit cells by role
REGISTER = re.compile(r"^sg13g2_(s?df|dl[hl])")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
MEMORY = re.compile(r"^RM_IHPSG13_")
KIT_CELL = re.compile(r"^sg13g2_")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "Z"}
MEMORY_OUTPUT = re.compile(r"^[A-Z]_DOUT$")
MEMORY_CLOCK = re.compile(r"^[A-Z]_CLK$")
REGISTER_CLOCK_PINS = {"CLK", "GATE", "GATE_N"}

# Clock input of each cell that passes a clock on
# test_mode is low in the functional mode, so a multiplexer passes A0.
PASS_PIN = [
    (re.compile(r"^sg13g2_(buf|inv|dlygate)"), "A"),
    (re.compile(r"^sg13g2_mux2_"), "A0"),
    (CLOCK_GATE, "CLK"),
]

MISSING_SHARE_LIMIT = 0.001
TOTAL_TOLERANCE = 0.001
TOP_LISTED = 5


def note(text):
    print(f"power_table: {text}", flush=True)


def fail(text):
    print(f"power_table: FAIL, {text}", flush=True)
    sys.exit(1)


def input_file(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    return path


UNITS_LONGEST_FIRST = sorted(UNITS, key=len, reverse=True)
INSTANCE_LEVEL = re.compile(r"^u_\w+$")


def unit_of(name):
    for unit in UNITS_LONGEST_FIRST:
        if name == unit or name.startswith(unit + "."):
            return unit
    first = name.split(".", 1)[0]
    if "." in name and INSTANCE_LEVEL.match(first):
        return first
    return TOP


def pass_pin(cell):
    for pattern, pin in PASS_PIN:
        if pattern.match(cell):
            return pin
    return None


def is_output(cell, pin):
    base = pin.split("[", 1)[0]
    if MEMORY.match(cell):
        return bool(MEMORY_OUTPUT.match(base))
    return base in OUTPUT_PINS


def is_clock_pin(cell, pin):
    if REGISTER.match(cell):
        return pin in REGISTER_CLOCK_PINS
    if MEMORY.match(cell):
        return bool(MEMORY_CLOCK.match(pin))
    return False


# Read the per-instance power table
def read_instances(path):
    power = {}
    with open(input_file(path)) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} line 1 is not the header of a power table")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not line.endswith("\n"):
                    raise ValueError
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"cannot read {path} line {number}: {line.strip()[:120]}")
            if fields[0] in power:
                fail(f"{path} line {number} gives {fields[0]} a second time")
            if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-9) + 1e-15:
                fail(f"{path} line {number}: the parts of {fields[0]} do not add up to its total")
            power[fields[0]] = (fields[1], total)
    if not power:
        fail(f"{path} holds no instance")
    return power


# Read the switching activity
# The file sets one entry a line and closes with the command that applies
# them, which is read as a block of balanced braces.
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    closing = None
    depth = 0
    with open(input_file(path)) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if closing is None:
                match = ACTIVITY.match(line)
                if match:
                    try:
                        rate = float(match.group(2))
                        float(match.group(3))
                    except ValueError:
                        fail(f"cannot read {path} line {number}: {line[:120]}")
                    activity[re.sub(r"\\(.)", r"\1", match.group(1))] = rate
                    continue
                if not line.startswith("foreach "):
                    fail(f"cannot read {path} line {number}: {line[:120]}")
                closing = number
            if "::so::activity(" in line and line.startswith("set "):
                fail(f"{path} line {number} sets an activity after the closing command")
            depth += line.count("{") - line.count("}")
    if closing is not None and depth != 0:
        fail(f"{path}: the closing command from line {closing} has unbalanced braces")
    if not activity:
        fail(f"{path} holds no activity")
    return activity


# Split the netlist into tokens
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1", "tri"}


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self):
        self.cells = {}
        self.pins = {}
        self.ranges = {}
        self.inputs = set()
        self.outputs = set()
        self.aliases = []
        self.driver = {}
        self.loads = defaultdict(list)
        self.root = None


def read_netlist(path):
    if not os.path.isfile(path):
        raise NetlistError(f"cannot read {path}")
    with open(path) as stream:
        tokens = [token for token in TOKEN.findall(stream.read()) if not token.startswith(("//", "/*"))]
    netlist = Netlist()
    position = 0
    modules = 0

    def statement_text(start):
        end = start
        while end < len(tokens) and tokens[end] != ";" and end - start < 12:
            end += 1
        return " ".join(tokens[start:end + 1])

    def expect(value):
        nonlocal position
        if position >= len(tokens) or tokens[position] != value:
            raise ValueError(f"expected '{value}'")
        position += 1

    def name():
        nonlocal position
        if position >= len(tokens) or not re.match(r"^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$", tokens[position]):
            raise ValueError("expected a name")
        position += 1
        token = tokens[position - 1]
        return token[1:] if token.startswith("\\") else token

    def number():
        nonlocal position
        if position >= len(tokens) or not tokens[position].isdigit():
            raise ValueError("expected a number")
        position += 1
        return int(tokens[position - 1])

    def bit_range():
        if tokens[position] != "[":
            return None
        expect("[")
        high = number()
        expect(":")
        low = number()
        expect("]")
        return high, low

    def bits(identifier):
        if identifier not in netlist.ranges:
            return [identifier]
        high, low = netlist.ranges[identifier]
        step = -1 if high >= low else 1
        return [f"{identifier}[{index}]" for index in range(high, low + step, step)]

    # Read one connection as its list of bits, constants as None
    def expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            parts = expression()
            while tokens[position] == ",":
                position += 1
                parts += expression()
            expect("}")
            return parts
        if "'" in token:
            position += 1
            width = int(token.split("'")[0] or 1)
            return [None] * width
        identifier = name()
        if tokens[position] == "[":
            expect("[")
            high = number()
            if tokens[position] == ":":
                expect(":")
                low = number()
                expect("]")
                step = -1 if high >= low else 1
                return [f"{identifier}[{index}]" for index in range(high, low + step, step)]
            expect("]")
            return [f"{identifier}[{high}]"]
        return bits(identifier)

    while position < len(tokens):
        start = position
        keyword = tokens[position]
        try:
            if keyword == "module":
                modules += 1
                if modules > 1:
                    raise ValueError("a second module, only a flat netlist is read")
                position += 1
                name()
                if tokens[position] == "(":
                    while tokens[position] != ")":
                        position += 1
                    position += 1
                expect(";")
            elif keyword == "endmodule":
                position += 1
            elif keyword in DECLARATIONS:
                position += 1
                span = bit_range()
                names = [name()]
                while tokens[position] == ",":
                    position += 1
                    names.append(name())
                expect(";")
                for identifier in names:
                    if span:
                        netlist.ranges[identifier] = span
                    if keyword == "input":
                        netlist.inputs.update(bits(identifier))
                    elif keyword == "output":
                        netlist.outputs.update(bits(identifier))
                    elif keyword == "inout":
                        raise ValueError("inout ports are not read")
            elif keyword == "assign":
                position += 1
                left = expression()
                expect("=")
                right = expression()
                expect(";")
                if len(left) != len(right):
                    raise ValueError("the two sides differ in width")
                netlist.aliases.extend(zip(left, right))
            else:
                cell = name()
                if tokens[position] == "#":
                    raise ValueError("parameters are not read")
                instance = name()
                expect("(")
                connections = []
                while tokens[position] != ")":
                    expect(".")
                    pin = name()
                    expect("(")
                    nets = expression() if tokens[position] != ")" else []
                    expect(")")
                    if len(nets) == 1:
                        connections.append((pin, nets[0]))
                    else:
                        width = len(nets)
                        connections.extend((f"{pin}[{width - 1 - index}]", net) for index, net in enumerate(nets))
                    if tokens[position] == ",":
                        position += 1
                expect(")")
                expect(";")
                if instance in netlist.cells:
                    raise ValueError(f"instance {instance} is given twice")
                netlist.cells[instance] = cell
                netlist.pins[instance] = [(pin, net) for pin, net in connections if net is not None]
        except (ValueError, IndexError) as problem:
            raise NetlistError(f"cannot read the netlist statement '{statement_text(start)}' ({problem})")
    if modules != 1:
        raise NetlistError(f"{path} holds no module")

    # Join the nets of assignments
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in netlist.aliases:
        if left is not None and right is not None and root(left) != root(right):
            parent[root(left)] = root(right)
    if parent:
        for instance, connections in netlist.pins.items():
            netlist.pins[instance] = [(pin, root(net)) for pin, net in connections]

    # Find the driver and loads of every net
    for port in netlist.inputs:
        netlist.driver[root(port)] = (None, port)
    for port in netlist.outputs:
        netlist.loads[root(port)].append((None, port))
    for instance, connections in netlist.pins.items():
        cell = netlist.cells[instance]
        for pin, net in connections:
            if is_output(cell, pin):
                if net in netlist.driver:
                    other = netlist.driver[net]
                    raise NetlistError(f"net {net} is driven by both {other[0] or 'port'} {other[1]} "
                                       f"and {instance} {pin}")
                netlist.driver[net] = (instance, pin)
            else:
                netlist.loads[net].append((instance, pin))
    netlist.root = root
    return netlist


def output_nets(netlist, instance):
    cell = netlist.cells[instance]
    return [net for pin, net in netlist.pins[instance] if is_output(cell, pin)]


def pin_net(netlist, instance, wanted):
    for pin, net in netlist.pins[instance]:
        if pin == wanted:
            return net
    return None


# Trace every clock from its root to its sinks
def trace_clocks(netlist):
    root_nets = {}
    for clock, kind, where in CLOCK_ROOTS:
        if kind == "port":
            if where not in netlist.inputs:
                fail(f"the netlist has no input port {where} for {clock}")
            root_nets[netlist.root(where)] = clock
        else:
            if where not in netlist.cells:
                fail(f"the netlist has no instance {where} at the root of {clock}")
            nets = output_nets(netlist, where)
            if len(nets) != 1:
                fail(f"{where} at the root of {clock} has {len(nets)} outputs")
            root_nets[nets[0]] = clock
    net_clock = {}
    tree_clock = {}
    sinks = []
    data_loads = defaultdict(list)
    for net, clock in root_nets.items():
        pending = [net]
        net_clock[net] = clock
        while pending:
            current = pending.pop()
            for instance, pin in netlist.loads.get(current, []):
                if instance is None:
                    continue
                cell = netlist.cells[instance]
                if is_clock_pin(cell, pin):
                    sinks.append((instance, pin, clock))
                    continue
                if pass_pin(cell) != pin:
                    data_loads[clock].append(f"{instance} {pin}")
                    continue
                if instance in tree_clock:
                    fail(f"{instance} is reached from both {tree_clock[instance]} and {clock}")
                tree_clock[instance] = clock
                for following in output_nets(netlist, instance):
                    if following in root_nets:
                        continue
                    net_clock[following] = clock
                    pending.append(following)

    # Add the divided roots and the buffers in front of them
    for clock, kind, where in CLOCK_ROOTS:
        if kind != "cell":
            continue
        instance = where
        while instance is not None and instance not in tree_clock:
            tree_clock[instance] = clock
            pin = pass_pin(netlist.cells[instance])
            net = pin_net(netlist, instance, pin) if pin else None
            driver = netlist.driver.get(net, (None, None))[0]
            instance = driver if driver and pass_pin(netlist.cells[driver]) else None
    return net_clock, tree_clock, sinks, data_loads


def pick(counter):
    order = {unit: index for index, unit in enumerate(UNITS)}
    return min(counter, key=lambda unit: (-counter[unit], order.get(unit, len(UNITS)), unit))


def main():
    started = time.time()
    parser = argparse.ArgumentParser(description="Power by unit and by clock from the sign-off power table")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--activity", required=True, help="activity/activity.tcl of the same run")
    parser.add_argument("--netlist", required=True, help="final netlist of the layout that the run judged")
    parser.add_argument("--report", help="report.json of the run, to compare its totals")
    parser.add_argument("--config", help="sign-off configuration of the run, whose macro_mw keys add to power_mw")
    parser.add_argument("--out", help="file that takes the tables")
    parser.add_argument("--spares", help="spare list of the layout, whose flops have no clock")
    options = parser.parse_args()

    # Read the inputs
    power = read_instances(options.instances)
    total_w = sum(total for _, total in power.values())
    note(f"instances {options.instances}: {len(power)} rows, {total_w * 1e3:.3f} mW")
    activity = read_activity(options.activity)
    note(f"activity {options.activity}: {len(activity)} entries")
    try:
        netlist = read_netlist(options.netlist)
    except NetlistError as problem:
        fail(str(problem))
    note(f"netlist {options.netlist}: {len(netlist.cells)} instances, {len(netlist.driver)} driven nets")
    spares = {}
    if options.spares:
        try:
            spares = spare_cells.read_list(options.spares)
        except spare_cells.SpareError as problem:
            fail(str(problem))
        note(f"spares {options.spares}: {len(spares)} listed, {spare_cells.count_roles(spares)}")
    else:
        note("spares: no spare list given, every register must reach a clock root")
    signoff = None
    if options.report:
        try:
            with open(input_file(options.report)) as stream:
                signoff = json.load(stream)["figures"]
            float(signoff["power_mw"])
        except (ValueError, KeyError, TypeError):
            fail(f"{options.report} gives no power_mw figure")
    macro_keys = {}
    if options.config:
        try:
            with open(input_file(options.config), "rb") as stream:
                macro_keys = tomllib.load(stream).get("power", {}).get("macro_mw", {})
            macro_keys = {cell: float(value) for cell, value in macro_keys.items()}
        except (tomllib.TOMLDecodeError, AttributeError, TypeError, ValueError):
            fail(f"cannot read the macro_mw keys of {options.config}")

    misses = []

    def miss(text):
        misses.append(text)
        note(f"MISS {text}")

    # Match the netlist with the power table
    for instance, cell in netlist.cells.items():
        if not KIT_CELL.match(cell) and not MEMORY.match(cell):
            fail(f"{instance} is a {cell}, neither a kit cell nor a kit memory")
    # Count only the instances with pins, since fillers carry no power
    connected = [instance for instance in netlist.cells if netlist.pins[instance]]
    missing = [instance for instance in connected if instance not in power]
    extra = [instance for instance in power if instance not in netlist.cells]
    changed = [instance for instance, cell in netlist.cells.items()
               if instance in power and power[instance][0] != cell]
    note(f"match: {len(missing)} connected instances not in the power table, {len(extra)} rows not in the netlist, "
         f"{len(changed)} of another cell")
    if len(missing) > MISSING_SHARE_LIMIT * len(connected):
        miss(f"{len(missing)} of {len(connected)} connected netlist instances are not in the power table, "
             f"such as {', '.join(missing[:TOP_LISTED])}")
    if changed:
        miss(f"{len(changed)} instances have another cell in the power table, such as {changed[0]}")

    def watts(instance):
        return power.get(instance, (None, 0.0))[1]

    # Trace the clocks
    net_clock, tree_clock, sinks, data_loads = trace_clocks(netlist)
    registers = [instance for instance, cell in netlist.cells.items() if REGISTER.match(cell)]
    memories = [instance for instance, cell in netlist.cells.items() if MEMORY.match(cell)]
    register_clock = {}
    memory_clocks = defaultdict(list)
    for instance, pin, clock in sinks:
        if instance in register_clock:
            fail(f"register {instance} has two clock pins on clocks")
        if REGISTER.match(netlist.cells[instance]):
            register_clock[instance] = clock
        else:
            memory_clocks[instance].append(clock)

    # Judge the listed spares and leave their flops out of the clock rule
    spare_flops = {instance for instance, spare in spares.items() if spare["role"] == "flop"}
    spare_faults = spare_cells.faults(spares, netlist, is_output, is_clock_pin)
    spare_faults += [f"spare {instance} has a clock, it is a sink of {register_clock[instance]}"
                     for instance in sorted(spare_flops) if instance in register_clock]
    for fault in spare_faults[:TOP_LISTED * 4]:
        note(f"MISS {fault}")
    if spare_faults:
        fail(f"{len(spare_faults)} {'fault' if len(spare_faults) == 1 else 'faults'} of listed spares, "
             f"such as {spare_faults[0]}")
    if spares:
        note(f"spares: {len(spares)} listed, present with inputs tied and outputs open, "
             f"{sum(watts(instance) for instance in spares) * 1e3:.4f} mW")
    unclocked = [instance for instance in registers if instance not in register_clock and instance not in spare_flops]
    if unclocked:
        fail(f"{len(unclocked)} registers reach no clock root, such as {', '.join(unclocked[:TOP_LISTED])}")
    unclocked = [instance for instance in memories if instance not in memory_clocks]
    if unclocked:
        fail(f"{len(unclocked)} memories reach no clock root, such as {', '.join(unclocked[:TOP_LISTED])}")
    gates = {instance for instance, cell in netlist.cells.items() if CLOCK_GATE.match(cell)}
    loose_gates = [instance for instance in gates if instance not in tree_clock]
    if loose_gates:
        fail(f"{len(loose_gates)} clock gates reach no clock root, such as {loose_gates[0]}")
    note("clocks: " + ", ".join(
        f"{clock} {sum(1 for c in register_clock.values() if c == clock)} registers "
        f"{sum(1 for c in tree_clock.values() if c == clock)} tree cells"
        for clock, _, _ in CLOCK_ROOTS))
    for clock, pins in sorted(data_loads.items()):
        note(f"clocks: {clock} also drives {len(pins)} pins that pass no clock on, "
             f"{', '.join(sorted(pins)[:TOP_LISTED])}")

    # Count the sinks behind every tree cell by unit
    behind = {}

    def sinks_behind(instance):
        if instance in behind:
            return behind[instance]
        counter = Counter()
        for net in output_nets(netlist, instance):
            for load, pin in netlist.loads.get(net, []):
                if load is None:
                    continue
                if is_clock_pin(netlist.cells[load], pin):
                    counter[unit_of(load)] += 1
                elif load in tree_clock and pass_pin(netlist.cells[load]) == pin:
                    counter.update(sinks_behind(load))
        behind[instance] = counter
        return counter

    sys.setrecursionlimit(max(10000, sys.getrecursionlimit()))
    for instance in tree_clock:
        sinks_behind(instance)

    # Give a tree cell without sinks the units of the cells that it drives
    # Such a cell feeds only a test-mode input, such as the second input of
    # a clock multiplexer.
    def driven_units(instance):
        counter = Counter()
        for net in output_nets(netlist, instance):
            for load, pin in netlist.loads.get(net, []):
                if load is None:
                    continue
                if load in tree_clock and pass_pin(netlist.cells[load]) == pin:
                    counter.update(behind[load] or driven_units(load))
                elif unit_of(load) != TOP:
                    counter[unit_of(load)] += 1
        return counter

    for instance in [instance for instance in tree_clock if not behind[instance]]:
        behind[instance] = driven_units(instance)

    # Sort every instance into its class
    def kind_of(instance):
        cell = netlist.cells[instance]
        if REGISTER.match(cell):
            return "registers"
        if MEMORY.match(cell):
            return "memories"
        if instance in tree_clock:
            return "clock tree"
        return "other logic"

    kinds = {instance: kind_of(instance) for instance in netlist.cells}

    # Attribute top-level logic by its fanout
    # Each level of the search takes the unit that most of the pins it
    # drives belong to, so a cell goes to the nearest unit behind it.
    named = {instance: unit_of(instance) for instance in netlist.cells}

    def endpoint_unit(instance):
        if named[instance] != TOP:
            return named[instance]
        if kinds[instance] == "clock tree" and behind.get(instance):
            return pick(behind[instance])
        return None

    loose = [instance for instance in netlist.cells if named[instance] == TOP and kinds[instance] == "other logic"
             and netlist.pins[instance]]
    pinless = sum(1 for instance in netlist.cells if not netlist.pins[instance])
    attributed = {}
    frontier = defaultdict(Counter)
    for instance in loose:
        for net in output_nets(netlist, instance):
            for load, pin in netlist.loads.get(net, []):
                unit = endpoint_unit(load) if load is not None else None
                if unit:
                    frontier[instance][unit] += 1
    levels = 0
    while frontier:
        levels += 1
        for instance, counter in frontier.items():
            attributed[instance] = pick(counter)
        following = defaultdict(Counter)
        for instance in frontier:
            cell = netlist.cells[instance]
            for pin, net in netlist.pins[instance]:
                if is_output(cell, pin):
                    continue
                driver = netlist.driver.get(net, (None, None))[0]
                if driver and named[driver] == TOP and kinds[driver] == "other logic" and driver not in attributed:
                    following[driver][attributed[instance]] += 1
        frontier = following
    unattributed = [instance for instance in loose if instance not in attributed]
    unattributed_w = sum(watts(instance) for instance in unattributed)
    note(f"attribution: {len(loose)} top-level logic cells, {len(attributed)} given a unit in {levels} levels, "
         f"{len(unattributed)} left at the top ({unattributed_w * 1e3:.4f} mW), {pinless} cells without pins")

    # Add up by unit and class
    classes = ["registers", "memories", "clock tree", "other logic"]
    by_unit = defaultdict(lambda: defaultdict(float))
    flops = Counter()
    for instance in netlist.cells:
        kind = kinds[instance]
        value = watts(instance)
        if kind == "registers":
            flops[named[instance]] += 1
        if named[instance] != TOP:
            by_unit[named[instance]][kind] += value
        elif kind == "other logic":
            by_unit[attributed.get(instance, TOP)][kind] += value
        elif kind == "clock tree" and behind.get(instance):
            # Share a shared buffer out by the sinks behind it
            counter = behind[instance]
            count = sum(counter.values())
            for unit, part in counter.items():
                by_unit[unit][kind] += value * part / count
        else:
            by_unit[TOP][kind] += value

    # Add up by clock
    clock_names = [clock for clock, _, _ in CLOCK_ROOTS]
    by_clock = defaultdict(lambda: defaultdict(float))
    clock_flops = Counter()
    clock_cells = Counter()
    for instance, clock in register_clock.items():
        by_clock[clock]["registers"] += watts(instance)
        clock_flops[clock] += 1
    for instance, clock in tree_clock.items():
        by_clock[clock]["clock tree"] += watts(instance)
        clock_cells[clock] += 1
    for instance, clocks in memory_clocks.items():
        # Share a two-port memory evenly between its port clocks
        for clock in clocks:
            by_clock[clock]["memories"] += watts(instance) / len(clocks)
    logic_w = sum(watts(instance) for instance in netlist.cells if kinds[instance] == "other logic")
    spare_flops_w = sum(watts(instance) for instance in spare_flops)

    # Follow each gate to what it clocks
    def gated(instance):
        reached = set()
        direct = 0
        nested = 0
        pending = [(instance, True)]
        while pending:
            current, through_buffers = pending.pop()
            for net in output_nets(netlist, current):
                for load, pin in netlist.loads.get(net, []):
                    if load is None:
                        continue
                    cell = netlist.cells[load]
                    if is_clock_pin(cell, pin):
                        reached.add(load)
                        direct += through_buffers and REGISTER.match(cell) is not None
                    elif load in tree_clock and pass_pin(cell) == pin and load not in reached:
                        reached.add(load)
                        nested += CLOCK_GATE.match(cell) is not None
                        pending.append((load, through_buffers and not CLOCK_GATE.match(cell)))
        return reached, direct, nested

    def rate(instance, pin):
        key = f"{instance}.{pin}"
        if key in activity:
            return activity[key]
        net = pin_net(netlist, instance, pin)
        if net in activity:
            return activity[net]
        fail(f"the activity gives no toggle rate for {key}")

    gate_rows = []
    behind_gates = defaultdict(set)
    for instance in sorted(gates):
        reached, direct, nested = gated(instance)
        clock = tree_clock[instance]
        behind_gates[clock].update(reached)
        clock_rate = rate(instance, "CLK")
        if clock_rate <= 0:
            fail(f"the clock pin of gate {instance} never toggles in the activity")
        idle = 1.0 - rate(instance, "GCLK") / clock_rate
        gate_rows.append((instance, netlist.cells[instance], clock, direct, nested, idle, watts(instance)))

    # Check the totals
    unit_sum = sum(sum(values.values()) for values in by_unit.values())
    clock_sum = sum(sum(values.values()) for values in by_clock.values()) + logic_w + spare_flops_w
    for label, value in (("units", unit_sum), ("clocks and logic", clock_sum)):
        if abs(value - total_w) > TOTAL_TOLERANCE * total_w:
            miss(f"the {label} add up to {value * 1e3:.4f} mW, not the power table's {total_w * 1e3:.4f} mW")
    # Add the configuration's figure to every instance of a keyed memory
    # The sign-off power_mw carries these keys, its instance table does not.
    keyed = [instance for instance in memories if netlist.cells[instance] in macro_keys]
    added_w = sum(macro_keys[netlist.cells[instance]] for instance in keyed) * 1e-3
    for cell in sorted(set(macro_keys) - {netlist.cells[instance] for instance in memories}):
        miss(f"the macro_mw key of {cell} names no memory of the netlist")
    if macro_keys:
        note(f"macro_mw keys: {added_w * 1e3:.4f} mW added over {len(keyed)} memory instances")
    expected_mw = (total_w + added_w) * 1e3
    if signoff is not None and abs(float(signoff["power_mw"]) - expected_mw) > TOTAL_TOLERANCE * expected_mw:
        miss(f"the power table adds up to {total_w * 1e3:.4f} mW and the macro_mw keys to {added_w * 1e3:.4f} mW, "
             f"the report gives {signoff['power_mw']:.4f} mW")

    # Write the tables
    def mw(value):
        return f"{value * 1e3:.3f}"

    lines = ["Power by unit (mW)", ""]
    header = f"{'unit':<26} {'registers':>9} {'flops':>6} {'memories':>9} {'clock tree':>10} " \
             f"{'other logic':>11} {'total':>8} {'share':>6}"
    lines += [header, "-" * len(header)]
    def unit_row(label, values, count):
        row = sum(values.values())
        return (f"{label:<26} {mw(values['registers']):>9} {count:>6} {mw(values['memories']):>9} "
                f"{mw(values['clock tree']):>10} {mw(values['other logic']):>11} {mw(row):>8} "
                f"{100 * row / total_w:>5.1f}%")

    # List the units by block, each block with its subtotal
    firsts = list(dict.fromkeys(unit.split(".")[0] for unit in UNITS))
    present = [unit for unit in by_unit if unit != TOP]
    present.sort(key=lambda unit: (firsts.index(unit.split(".")[0]) if unit.split(".")[0] in firsts else len(firsts),
                                   unit.split(".")[0], UNITS.index(unit) if unit in UNITS else len(UNITS), unit))
    totals = defaultdict(float)
    for index, unit in enumerate(present + [TOP]):
        for kind in classes:
            totals[kind] += by_unit[unit][kind]
        lines.append(unit_row(unit, by_unit[unit], flops[unit]))
        block = unit.split(".")[0]
        members = [other for other in present if other.split(".")[0] == block]
        if unit in present and len(members) > 1 and members[-1] == unit:
            values = defaultdict(float)
            for other in members:
                for kind in classes:
                    values[kind] += by_unit[other][kind]
            lines.append(unit_row(f"  {block} all", values, sum(flops[other] for other in members)))
    lines.append("-" * len(header))
    lines.append(f"{'total':<26} {mw(totals['registers']):>9} {len(registers):>6} {mw(totals['memories']):>9} "
                 f"{mw(totals['clock tree']):>10} {mw(totals['other logic']):>11} {mw(unit_sum):>8} "
                 f"{100 * unit_sum / total_w:>5.1f}%")
    lines += ["",
              f"Top-level logic: {len(loose)} cells, {len(attributed)} given the unit that their fanout reaches "
              f"first, {len(unattributed)} reach no unit",
              f"Not attributed: {mw(by_unit[TOP]['other logic'])} mW of logic and "
              f"{mw(sum(by_unit[TOP].values()) - by_unit[TOP]['other logic'])} mW of other classes, "
              f"{100 * sum(by_unit[TOP].values()) / total_w:.2f}% of the total",
              "Clock-tree cells at the top level are shared out by the registers and memory ports behind them."]
    largest = sorted(unattributed, key=watts, reverse=True)[:TOP_LISTED]
    if largest:
        lines.append("Largest logic reaching no unit: " + ", ".join(
            f"{instance} {netlist.cells[instance]} {watts(instance) * 1e6:.1f} uW" for instance in largest))

    lines += ["", "", "Power by clock (mW)", ""]
    header = f"{'clock':<12} {'MHz':>7} {'registers':>9} {'flops':>6} {'clock tree':>10} {'cells':>6} " \
             f"{'memories':>9} {'total':>8}"
    lines += [header, "-" * len(header)]
    for clock, kind, where in CLOCK_ROOTS:
        values = by_clock[clock]
        key = where if kind == "port" else f"{where}.{output_pins_of(netlist, where)}"
        frequency = f"{activity[key] / 2e6:.2f}" if key in activity else "-"
        lines.append(f"{clock:<12} {frequency:>7} {mw(values['registers']):>9} {clock_flops[clock]:>6} "
                     f"{mw(values['clock tree']):>10} {clock_cells[clock]:>6} {mw(values['memories']):>9} "
                     f"{mw(sum(values.values())):>8}")
    lines.append(f"{'other logic':<12} {'':>7} {'':>9} {'':>6} {'':>10} {'':>6} {'':>9} {mw(logic_w):>8}")
    if spare_flops:
        lines.append(f"{'spare flops':<12} {'':>7} {mw(spare_flops_w):>9} {len(spare_flops):>6} {'':>10} {'':>6} "
                     f"{'':>9} {mw(spare_flops_w):>8}")
    lines.append("-" * len(header))
    lines.append(f"{'total':<12} {'':>7} {mw(sum(v['registers'] for v in by_clock.values()) + spare_flops_w):>9} "
                 f"{len(register_clock) + len(spare_flops):>6} "
                 f"{mw(sum(v['clock tree'] for v in by_clock.values())):>10} "
                 f"{len(tree_clock):>6} {mw(sum(v['memories'] for v in by_clock.values())):>9} {mw(clock_sum):>8}")
    lines.append("A memory with ports on two clocks is shared evenly between them.")

    # List each memory macro with its share
    lines += ["", "", "Memories (mW)", ""]
    header = f"{'instance':<56} {'cell':<34} {'mW':>7} {'share':>6}"
    lines += [header, "-" * len(header)]
    for instance in sorted(memories, key=watts, reverse=True):
        lines.append(f"{instance:<56} {netlist.cells[instance]:<34} {mw(watts(instance)):>7} "
                     f"{100 * watts(instance) / total_w:>5.1f}%")
    lines.append("-" * len(header))
    lines.append(f"{'total':<56} {'':<34} {mw(sum(watts(i) for i in memories)):>7} "
                 f"{100 * sum(watts(i) for i in memories) / total_w:>5.1f}%")

    lines += ["", "", "Clock gates", ""]
    if gate_rows:
        header = f"{'gate':<56} {'cell':<15} {'clock':<9} {'flops':>6} {'gates':>5} {'idle':>6} {'mW':>7}"
        lines += [header, "-" * len(header)]
        for instance, cell, clock, direct, nested, idle, value in gate_rows:
            lines.append(f"{instance:<56} {cell:<15} {clock:<9} {direct:>6} {nested:>5} {100 * idle:>5.1f}% "
                         f"{mw(value):>7}")
        lines += ["", "Behind the gates by clock (mW)", ""]
        header = f"{'clock':<12} {'gates':>5} {'flops':>6} {'registers':>9} {'clock tree':>10} {'memories':>9} " \
                 f"{'gates mW':>9}"
        lines += [header, "-" * len(header)]
        for clock in clock_names:
            reached = behind_gates.get(clock, set())
            own = [row for row in gate_rows if row[2] == clock]
            flops_behind = [i for i in reached if kinds[i] == "registers"]
            lines.append(f"{clock:<12} {len(own):>5} {len(flops_behind):>6} "
                         f"{mw(sum(watts(i) for i in flops_behind)):>9} "
                         f"{mw(sum(watts(i) for i in reached if kinds[i] == 'clock tree' and i not in gates)):>10} "
                         f"{mw(sum(watts(i) for i in reached if kinds[i] == 'memories')):>9} "
                         f"{mw(sum(row[6] for row in own)):>9}")
        lines.append("A gate's flops are the registers on its own tree, without those behind a nested gate.")
    else:
        lines.append("The netlist has no clock gate.")

    lines += ["", "", "Totals (mW)", ""]
    lines.append(f"{'power table':<28} {mw(total_w):>9}")
    lines.append(f"{'sum by unit':<28} {mw(unit_sum):>9}")
    lines.append(f"{'sum by clock and logic':<28} {mw(clock_sum):>9}")
    if macro_keys:
        lines.append(f"{'macro_mw keys':<28} {mw(added_w):>9}  (not in the tables above)")
    if signoff is not None:
        lines.append(f"{'sign-off power_mw':<28} {float(signoff['power_mw']):>9.3f}")
        for label, key, value in (("registers", "sequential_power_mw", totals["registers"]),
                                  ("clock tree", "clock_power_mw", totals["clock tree"]),
                                  ("memories", "macro_power_mw", totals["memories"])):
            if key in signoff:
                lines.append(f"{label:<28} {mw(value):>9}  (sign-off {key} {float(signoff[key]):.3f})")
    table = "\n".join(lines) + "\n"
    print(table)
    if options.out:
        with open(options.out, "w") as stream:
            stream.write(table)
        note(f"tables written to {options.out}")

    note(f"done in {time.time() - started:.1f} s")
    if misses:
        fail(misses[0] if len(misses) == 1 else f"{misses[0]}, and {len(misses) - 1} more misses above")
    note(f"PASS, {total_w * 1e3:.3f} mW in {len(by_unit)} groups, "
         f"{100 * sum(by_unit[TOP].values()) / total_w:.2f}% not attributed")


def output_pins_of(netlist, instance):
    cell = netlist.cells[instance]
    pins = [pin for pin, _ in netlist.pins[instance] if is_output(cell, pin)]
    return pins[0] if pins else ""


if __name__ == "__main__":
    main()
