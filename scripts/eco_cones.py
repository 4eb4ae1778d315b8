#!/usr/bin/env python3
# Functional ECO cones

import argparse
import glob
import json
import os
import random
import re
import sys
from collections import defaultdict

TIE_CELLS = {0: ("sg13g2_tielo", "L_LO"), 1: ("sg13g2_tiehi", "L_HI")}
INVERTER = ("sg13g2_inv_1", "A", "Y")
JOIN = ("sg13g2_or2_1", "X", "A", "B")
XOR_CELLS = {0: ("sg13g2_xor2_1", "X"), 1: ("sg13g2_xnor2_1", "Y")}

# Cells that build an AND of plain and inverted operands
# (plain, inverted, output inverted): cell, output, pins of the plain
# operands, pins of the inverted ones.
AND_FORMS = {
    (1, 0, 1): ("sg13g2_inv_1", "Y", ["A"], []),
    (0, 1, 0): ("sg13g2_inv_1", "Y", [], ["A"]),
    (2, 0, 0): ("sg13g2_and2_1", "X", ["A", "B"], []),
    (2, 0, 1): ("sg13g2_nand2_1", "Y", ["A", "B"], []),
    (3, 0, 0): ("sg13g2_and3_1", "X", ["A", "B", "C"], []),
    (3, 0, 1): ("sg13g2_nand3_1", "Y", ["A", "B", "C"], []),
    (4, 0, 0): ("sg13g2_and4_1", "X", ["A", "B", "C", "D"], []),
    (4, 0, 1): ("sg13g2_nand4_1", "Y", ["A", "B", "C", "D"], []),
    (0, 2, 0): ("sg13g2_nor2_1", "Y", [], ["A", "B"]),
    (0, 2, 1): ("sg13g2_or2_1", "X", [], ["A", "B"]),
    (0, 3, 0): ("sg13g2_nor3_1", "Y", [], ["A", "B", "C"]),
    (0, 3, 1): ("sg13g2_or3_1", "X", [], ["A", "B", "C"]),
    (0, 4, 0): ("sg13g2_nor4_1", "Y", [], ["A", "B", "C", "D"]),
    (0, 4, 1): ("sg13g2_or4_1", "X", [], ["A", "B", "C", "D"]),
    (1, 1, 0): ("sg13g2_nor2b_1", "Y", ["B_N"], ["A"]),
    (1, 1, 1): ("sg13g2_nand2b_1", "Y", ["B"], ["A_N"]),
    (2, 1, 1): ("sg13g2_nand3b_1", "Y", ["B", "C"], ["A_N"]),
}
SCAN_PINS = ("SCD", "SCE")
RESET_PINS = ("RESET_B",)
CLOCK_PIN = "CLK"
VERILOG_WORDS = ("assign", "reg", "inout", "tri", "supply0", "supply1", "parameter", "localparam", "always",
                 "initial", "generate", "function", "task", "specify", "defparam")
FANOUT_LIMIT = 8

# Random patterns of the signatures
# A quarter of the patterns hold each leaf mostly low and a quarter mostly
# high, so that wide ANDs and ORs toggle too. A signature with fewer than
# RARE ones or zeros is taken as too rare to match on.
PATTERN_BITS = 8192
RARE = 64


class EcoError(Exception):
    pass


def say(text):
    print(f"eco_cones: {text}", flush=True)


# Liberty

class CellType:
    def __init__(self, name, macro):
        self.name = name
        self.macro = macro
        self.sequential = False
        self.directions = {}
        self.functions = {}
        self.trees = {}

    def inputs(self):
        return sorted(pin for pin, direction in self.directions.items() if direction == "input")

    def outputs(self):
        return sorted(pin for pin, direction in self.directions.items() if direction == "output")

    def opaque(self):
        # Registers, latches, clock gates and macros: their outputs are leaves
        return self.sequential or self.macro or any(pin not in self.functions for pin in self.outputs())

    def physical(self):
        return not self.outputs()


LIBERTY_TOKEN = re.compile(r"""
    (?P<group>[A-Za-z_]\w*)\s*\(\s*(?P<group_name>[^)]*?)\s*\)\s*\{
  | (?P<close>\})
  | (?P<attribute>[A-Za-z_]\w*)\s*:\s*(?:"(?P<quoted>[^"]*)"|(?P<plain>[^;\n{}]*))[ \t]*;?
  | (?P<complex>[A-Za-z_]\w*)\s*\([^;{]*?\)\s*;
  | (?P<space>\s+)
  | (?P<other>.)
""", re.X | re.S)

STATE_GROUPS = ("ff", "latch", "statetable", "memory", "ff_bank", "latch_bank")


def read_liberty(path, library, macro=False):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    stack = []
    cell = None
    for match in LIBERTY_TOKEN.finditer(text):
        if match["group"]:
            kind, name = match["group"], match["group_name"].strip('"')
            stack.append((kind, name))
            if kind == "cell":
                cell = CellType(name, macro)
                library[name] = cell
            elif cell and kind in STATE_GROUPS:
                cell.sequential = True
        elif match["close"]:
            if not stack:
                raise EcoError(f"{path}: unbalanced braces")
            if stack.pop()[0] == "cell":
                cell = None
        elif match["attribute"] and cell and stack:
            attribute = match["attribute"]
            value = match["quoted"] if match["quoted"] is not None else match["plain"].strip()
            kind, name = stack[-1]
            if attribute == "clock_gating_integrated_cell":
                cell.sequential = True
            if kind in ("pin", "bus") and stack[-2][0] == "cell":
                if attribute == "direction" and value in ("input", "output", "inout"):
                    cell.directions[name] = value
                elif attribute == "function" and kind == "pin":
                    cell.functions[name] = value
        elif match["other"]:
            line = text.count("\n", 0, match.start()) + 1
            raise EcoError(f"{path}:{line}: unreadable Liberty text {match['other']!r}")
    if stack:
        raise EcoError(f"{path}: the file ends inside a group")


def parse_function(text, pins):
    """Expression tree of a Liberty function: (op, ...) with op var, const, not, and, or, xor."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise EcoError(f"unreadable function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def series(operators, parse_term, operation):
        terms = [parse_term()]
        while peek() is not None and (peek() in operators or (operators == "*&" and peek() not in "+|^)")):
            if peek() in operators:
                take()
            terms.append(parse_term())
        return terms[0] if len(terms) == 1 else (operation, terms)

    def parse_or():
        return series("+|", parse_xor, "or")

    def parse_xor():
        return series("^", parse_and, "xor")

    def parse_and():
        return series("*&", parse_not, "and")

    def parse_not():
        if peek() == "!":
            take()
            return ("not", parse_not())
        tree = parse_primary()
        while peek() == "'":
            take()
            tree = ("not", tree)
        return tree

    def parse_primary():
        token = take()
        if token == "(":
            tree = parse_or()
            if take() != ")":
                raise EcoError(f"unbalanced function {text!r}")
            return tree
        if token in ("0", "1"):
            return ("const", int(token))
        if token not in pins:
            raise EcoError(f"function {text!r} names an unknown pin {token}")
        return ("var", pins.index(token))

    tree = parse_or()
    if position != len(tokens):
        raise EcoError(f"unreadable function {text!r}")
    return tree


def read_library(cell_files, macro_files):
    library = {}
    for path in cell_files:
        read_liberty(path, library)
    for path in macro_files:
        read_liberty(path, library, macro=True)
    for cell in library.values():
        if not cell.opaque():
            for pin in cell.outputs():
                cell.trees[pin] = parse_function(cell.functions[pin], cell.inputs())
    return library


# Verilog netlists

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
  | (?P<other>.)
""", re.X | re.S)

PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
BIT_NAME = re.compile(r"([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]$")
CONSTANT_NETS = {"1'b0": 0, "1'b1": 1}


def database_name(escaped):
    # The layout database keeps an escaped name's brackets as \[ and \]
    return escaped[1:].replace("[", "\\[").replace("]", "\\]")


def base_pin(pin):
    return pin.split("[")[0]


class Cell:
    def __init__(self, master, pins):
        self.master = master
        self.pins = pins

    def pin_bits(self):
        """Pin bits and their nets; a bus pin's list runs from its highest bit."""
        for pin, nets in self.pins.items():
            if len(nets) == 1:
                yield pin, nets[0]
            else:
                for index, net in enumerate(nets):
                    yield f"{pin}[{len(nets) - 1 - index}]", net


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.header = []
        self.ports = []
        self.vectors = {}
        self.wires = []
        self.cells = {}
        self.port_direction = {}

    def port_bits(self, name):
        if name not in self.vectors:
            return [name]
        high, low = self.vectors[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def copy(self):
        other = Netlist(self.path)
        other.module = self.module
        other.header = list(self.header)
        other.ports = list(self.ports)
        other.vectors = dict(self.vectors)
        other.wires = list(self.wires)
        other.port_direction = dict(self.port_direction)
        other.cells = {name: Cell(cell.master, {pin: list(nets) for pin, nets in cell.pins.items()})
                       for name, cell in self.cells.items()}
        return other

    def index(self, library):
        """Driver and loads of every net, as (cell, pin bit); a port has cell None."""
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.port_direction.items():
            if direction == "input":
                self.driver[port] = (None, port)
            else:
                self.loads[port].append((None, port))
        for name, cell in self.cells.items():
            cell_type = library[cell.master]
            for pin, net in cell.pin_bits():
                direction = cell_type.directions.get(base_pin(pin))
                if direction is None:
                    raise EcoError(f"{self.path}: {name} ({cell.master}) has no pin {pin} in the Liberty files")
                if net is None or net in CONSTANT_NETS:
                    continue
                if direction == "output":
                    if net in self.driver:
                        raise EcoError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def connection(self, name, pin):
        for pin_bit, net in self.cells[name].pin_bits():
            if pin_bit == pin:
                return net
        return None

    def set_pin(self, name, pin, net):
        cell = self.cells.get(name)
        if cell is None:
            raise EcoError(f"edit names a missing cell {name}")
        pin_name, bit = base_pin(pin), None
        if pin != pin_name:
            bit = int(pin[len(pin_name) + 1:-1])
        if pin_name not in cell.pins:
            raise EcoError(f"edit names a missing pin {name}/{pin}")
        nets = cell.pins[pin_name]
        nets[0 if bit is None else len(nets) - 1 - bit] = net


def read_verilog(path, library):
    text = open(path).read()
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise EcoError(f"{path}:{line}: unreadable character {match.group()!r}")
        value = match.group()
        if kind == "escaped":
            kind, value = "name", database_name(value)
        tokens.append((kind, value, match.start()))
    netlist = Netlist(path)
    position = 0

    def where():
        offset = tokens[min(position, len(tokens) - 1)][2]
        return f"{path}:{text.count(chr(10), 0, offset) + 1}"

    def peek():
        return tokens[position][1] if position < len(tokens) else None

    def take(expected=None, kind=None):
        nonlocal position
        if position >= len(tokens):
            raise EcoError(f"{path}: the file ends inside a statement")
        token_kind, value, _ = tokens[position]
        if (expected is not None and value != expected) or (kind is not None and token_kind != kind):
            raise EcoError(f"{where()}: expected {expected or 'a ' + kind}, found {value!r}")
        position += 1
        return value

    def take_number():
        return int(take(kind="number"))

    def take_range():
        take("[")
        high = take_number()
        low = high
        if peek() == ":":
            take(":")
            low = take_number()
        take("]")
        return high, low

    def take_constant():
        value = take(kind="number")
        match = re.fullmatch(r"(\d+)'[bB]([01_]+)", value)
        if not match:
            raise EcoError(f"{where()}: constant {value} is not a sized binary number")
        width = int(match[1])
        digits = match[2].replace("_", "").zfill(width)[-width:]
        return [f"1'b{digit}" for digit in digits]

    def take_expression():
        if peek() == "{":
            take("{")
            bits = take_expression()
            while peek() == ",":
                take(",")
                bits += take_expression()
            take("}")
            return bits
        if tokens[position][0] == "number":
            return take_constant()
        name = take(kind="name")
        if peek() == "[":
            if name not in netlist.vectors:
                raise EcoError(f"{where()}: {name} is indexed but is not a vector")
            high, low = take_range()
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return netlist.port_bits(name)

    def take_instance(master):
        name = take(kind="name")
        if name in netlist.cells:
            raise EcoError(f"{where()}: instance {name} appears twice")
        take("(")
        pins = {}
        while peek() != ")":
            take(".")
            pin = take(kind="name")
            take("(")
            pins[pin] = [None] if peek() == ")" else take_expression()
            take(")")
            if peek() != ")":
                take(",")
        take(")")
        take(";")
        netlist.cells[name] = Cell(master, pins)

    # Read the statements of the one module
    while position < len(tokens):
        kind, word = tokens[position][0], take()
        if word == "module":
            if netlist.module:
                raise EcoError(f"{where()}: a second module; only flat netlists are read")
            netlist.module = take(kind="name")
            take("(")
            while peek() != ")":
                netlist.header.append(take(kind="name"))
                if peek() != ")":
                    take(",")
            take(")")
            take(";")
        elif word in ("input", "output", "wire"):
            bounds = take_range() if peek() == "[" else None
            while True:
                name = take(kind="name")
                if bounds:
                    netlist.vectors[name] = bounds
                if word == "wire":
                    netlist.wires.append(name)
                else:
                    netlist.ports.append((name, word))
                    for bit in netlist.port_bits(name):
                        netlist.port_direction[bit] = word
                if peek() != ",":
                    break
                take(",")
            take(";")
        elif word == "endmodule":
            if position != len(tokens):
                raise EcoError(f"{where()}: text after endmodule")
        elif kind == "name" and word in library:
            take_instance(word)
        elif kind == "name" and word not in VERILOG_WORDS and tokens[position][0] == "name":
            raise EcoError(f"{where()}: unknown cell {word}")
        else:
            raise EcoError(f"{where()}: a statement starting with {word!r} is not read")
    if not netlist.module:
        raise EcoError(f"{path}: no module")
    return netlist


def verilog_name(name, netlist):
    if PLAIN_NAME.match(name):
        return name
    bit = BIT_NAME.match(name)
    if bit and bit[1] in netlist.vectors:
        return name
    return "\\" + name.replace("\\[", "[").replace("\\]", "]") + " "


def write_verilog(netlist, path, title):
    declared = set(CONSTANT_NETS)
    with open(path, "w") as out:
        out.write(f"// {title}\n")
        out.write(f"module {netlist.module} ({', '.join(netlist.header)});\n")
        for name, direction in netlist.ports:
            bounds = netlist.vectors.get(name)
            width = f" [{bounds[0]}:{bounds[1]}]" if bounds else ""
            out.write(f"  {direction}{width} {name};\n")
            declared.update(netlist.port_bits(name))
        for name in netlist.wires:
            bounds = netlist.vectors.get(name)
            width = f" [{bounds[0]}:{bounds[1]}]" if bounds else ""
            out.write(f"  wire{width} {verilog_name(name, netlist)};\n")
            declared.update(netlist.port_bits(name))
        used = {net for cell in netlist.cells.values() for _, net in cell.pin_bits() if net is not None}
        for net in sorted(used - declared):
            out.write(f"  wire {verilog_name(net, netlist)};\n")
        for name, cell in netlist.cells.items():
            connections = []
            for pin, nets in cell.pins.items():
                words = ["" if net is None else net if net in CONSTANT_NETS else verilog_name(net, netlist)
                         for net in nets]
                joined = words[0] if len(words) == 1 else "{ " + ", ".join(words) + " }"
                connections.append(f".{pin}({joined})")
            out.write(f"  {cell.master} {verilog_name(name, netlist)} ({', '.join(connections)});\n")
        out.write("endmodule\n")


# Canonical logic and signatures

class Logic:
    """And-inverter graph with flattened ANDs and XORs, shared by all netlists.

    A net's key is a literal: twice a node number, plus one if inverted. Sizes,
    buffers, inverter pairs and swapped like pins give equal keys. With merge
    set, a gate node takes the literal of an earlier node with the same
    signature (its value over random leaf patterns), so that logic that
    synthesis or the layout's repairs restructured compares equal too. Nodes
    that read a new register are never merged, since they may differ from old
    logic only on patterns too rare to show, and neither are rare nodes.
    """

    def __init__(self, new_leaves=(), merge=True):
        self.literals = {}
        self.nodes = []
        self.signatures = []
        self.reads_new = []
        self.classes = {}
        self.merges = 0
        self.merge = merge
        self.new_leaves = set(new_leaves)
        self.mask = (1 << PATTERN_BITS) - 1
        self.false = self.make(("const",))
        self.true = self.false + 1

    def make(self, key):
        literal = self.literals.get(key)
        if literal is not None:
            return literal
        signature = self.node_signature(key)
        reads_new = self.node_reads_new(key)
        ones = bin(signature).count("1")
        common = self.merge and not reads_new and min(ones, PATTERN_BITS - ones) >= RARE
        if common and key[0] in ("and", "xor"):
            if signature in self.classes:
                literal = self.classes[signature]
            elif signature ^ self.mask in self.classes:
                literal = self.classes[signature ^ self.mask] ^ 1
        if literal is None:
            literal = 2 * len(self.nodes)
            self.nodes.append(key)
            self.signatures.append(signature)
            self.reads_new.append(reads_new)
            if common:
                self.classes[signature] = literal
        else:
            self.merges += 1
        self.literals[key] = literal
        return literal

    def leaf(self, *key):
        return self.make(key)

    def node_signature(self, key):
        if key[0] == "const":
            return 0
        if key[0] == "and":
            value = self.mask
            for literal in key[1]:
                value &= self.signature(literal)
            return value
        if key[0] == "xor":
            value = 0
            for number in key[1]:
                value ^= self.signatures[number]
            return value
        source = random.Random(repr(key))
        quarter = PATTERN_BITS // 4
        even = source.getrandbits(2 * quarter)
        words = [source.getrandbits(quarter) for _ in range(6)]
        low = words[0] & words[1] & words[2]
        high = words[3] | words[4] | words[5]
        return even | low << (2 * quarter) | high << (3 * quarter)

    def node_reads_new(self, key):
        if key[0] == "and":
            return any(self.reads_new[literal >> 1] for literal in key[1])
        if key[0] == "xor":
            return any(self.reads_new[number] for number in key[1])
        return key[0] == "out" and key[1] in self.new_leaves

    def signature(self, literal):
        value = self.signatures[literal >> 1]
        return value ^ self.mask if literal & 1 else value

    def rare(self, literal):
        ones = bin(self.signature(literal)).count("1")
        return min(ones, PATTERN_BITS - ones) < RARE

    def reads_new_leaf(self, literal):
        return self.reads_new[literal >> 1]

    def conjunction(self, literals):
        found = set()
        stack = list(literals)
        while stack:
            literal = stack.pop()
            if literal == self.true:
                continue
            if literal == self.false:
                return self.false
            key = self.nodes[literal >> 1]
            if not literal & 1 and key[0] == "and":
                stack.extend(key[1])
            else:
                found.add(literal)
        if any(literal ^ 1 in found for literal in found):
            return self.false
        if len(found) < 2:
            return found.pop() if found else self.true
        return self.make(("and", tuple(sorted(found))))

    def parity(self, literals):
        flip = 0
        found = set()
        stack = list(literals)
        while stack:
            literal = stack.pop()
            flip ^= literal & 1
            key = self.nodes[literal >> 1]
            if key[0] == "xor":
                stack.extend(2 * number for number in key[1])
            elif key[0] != "const":
                found ^= {literal >> 1}
        if not found:
            return self.false ^ flip
        if len(found) == 1:
            return 2 * found.pop() ^ flip
        return self.make(("xor", tuple(sorted(found)))) ^ flip

    def gate(self, master, cell_type, pin, inputs):
        return self.evaluate(cell_type.trees[pin], inputs)

    def evaluate(self, tree, inputs):
        operation = tree[0]
        if operation == "var":
            return inputs[tree[1]]
        if operation == "const":
            return self.true if tree[1] else self.false
        if operation == "not":
            return self.evaluate(tree[1], inputs) ^ 1
        terms = [self.evaluate(term, inputs) for term in tree[1]]
        if operation == "and":
            return self.conjunction(terms)
        if operation == "or":
            return self.conjunction([term ^ 1 for term in terms]) ^ 1
        return self.parity(terms)


class CellKeys:
    """Keys by cell and pins in order, which find only gates built the same way."""

    def __init__(self):
        self.numbers = {}
        self.false, self.true = self.leaf("const", 0), self.leaf("const", 1)

    def leaf(self, *key):
        return self.numbers.setdefault(key, len(self.numbers))

    def gate(self, master, cell_type, pin, inputs):
        return self.leaf("cell", master, pin, tuple(inputs))


def hash_netlist(netlist, library, logic):
    """Literal of every net, from the leaves up."""
    keys = {net: logic.true if value else logic.false for net, value in CONSTANT_NETS.items()}
    open_nets = set()
    for start in list(netlist.driver) + list(netlist.loads):
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in keys:
                continue
            driver = netlist.driver.get(net)
            if driver is None:
                keys[net] = logic.leaf("undriven", net)
                continue
            name, pin = driver
            if name is None:
                keys[net] = logic.leaf("port", pin)
                continue
            cell = netlist.cells[name]
            cell_type = library[cell.master]
            if cell_type.opaque():
                keys[net] = logic.leaf("out", name, pin)
                continue
            inputs = [cell.pins[input_pin][0] for input_pin in cell_type.inputs()]
            if None in inputs:
                raise EcoError(f"{netlist.path}: {name} has an open input")
            if expanded:
                open_nets.discard(net)
                literals = [keys[input_net] for input_net in inputs]
                keys[net] = logic.gate(cell.master, cell_type, pin, literals)
                continue
            open_nets.add(net)
            stack.append((net, True))
            for input_net in inputs:
                if input_net in open_nets:
                    raise EcoError(f"{netlist.path}: combinational loop through {name}")
                if input_net not in keys:
                    stack.append((input_net, False))
    return keys


# Edits for the layout stage

class Edits:
    def __init__(self):
        self.nets = []
        self.cells = []
        self.disconnects = []
        self.connects = []
        self.removals = []

    def apply(self, netlist, library):
        for name, master in self.cells:
            if name in netlist.cells:
                raise EcoError(f"the edits add {name}, which exists")
            netlist.cells[name] = Cell(master, {pin: [None] for pin in library[master].directions})
        for name, pin in self.disconnects:
            netlist.set_pin(name, pin, None)
        for name, pin, net in self.connects:
            netlist.set_pin(name, pin, net)
        for name, _ in self.removals:
            del netlist.cells[name]
        netlist.wires += self.nets

    def added_names(self):
        return {name for name, _ in self.cells}

    def tcl(self, path, sources):
        lines = [
            f"# Generated by scripts/eco_cones.py from {', '.join(sources)}",
            "# Names are the database's, with an escaped name's brackets as \\[ and \\].",
        ]
        lines += [f"eco_add_net {tcl_word(net)}" for net in self.nets]
        lines += [f"eco_add_cell {tcl_word(name)} {master}" for name, master in self.cells]
        lines += [f"eco_disconnect {tcl_word(name)} {tcl_word(pin)}" for name, pin in self.disconnects]
        lines += [f"eco_connect {tcl_word(name)} {tcl_word(pin)} {tcl_word(net)}"
                  for name, pin, net in self.connects]
        lines += [f"eco_remove_cell {tcl_word(name)}" for name, _ in self.removals]
        with open(path, "w") as out:
            out.write("\n".join(lines) + "\n")


def tcl_word(text):
    if re.fullmatch(r"[A-Za-z0-9_.]+", text):
        return text
    return "{" + text + "}"


# The ECO

class Eco:
    def __init__(self, arguments):
        self.arguments = arguments
        self.library = read_library(arguments.liberty, arguments.macro_liberty)
        say(f"{len(self.library)} cells from {len(arguments.liberty) + len(arguments.macro_liberty)} Liberty files")
        self.old = read_verilog(arguments.old_synth, self.library)
        self.new = read_verilog(arguments.new_synth, self.library)
        self.layout = read_verilog(arguments.layout_netlist, self.library)
        for label, netlist in (("old synthesis", self.old), ("new synthesis", self.new), ("layout", self.layout)):
            netlist.index(self.library)
            say(f"{label}: {len(netlist.cells)} cells, {len(self.registers(netlist))} registers, "
                f"latches, clock gates and macros ({netlist.path})")
        self.edits = Edits()
        self.report = {"generated_by": "scripts/eco_cones.py", "counts": {}}

    def registers(self, netlist):
        return {name for name, cell in netlist.cells.items() if self.library[cell.master].opaque()}

    def gates(self, netlist):
        return [name for name, cell in netlist.cells.items()
                if not self.library[cell.master].opaque() and not self.library[cell.master].physical()]

    def output_nets(self, netlist, name):
        cell_type = self.library[netlist.cells[name].master]
        return [(pin, net) for pin, net in netlist.cells[name].pin_bits()
                if cell_type.directions[base_pin(pin)] == "output"]

    def data_pins(self, netlist, name):
        """Input pin bits of a register or macro, the scan pins aside."""
        cell_type = self.library[netlist.cells[name].master]
        return [(pin, net) for pin, net in netlist.cells[name].pin_bits()
                if cell_type.directions[base_pin(pin)] == "input" and pin not in SCAN_PINS]

    def count(self, name, value):
        self.report["counts"][name] = value

    def match_registers(self):
        old, new, layout = self.old, self.new, self.layout
        old_registers = self.registers(old)
        new_registers = self.registers(new)
        self.added_registers = sorted(new_registers - old_registers)
        self.kept_registers = sorted(new_registers & old_registers)
        dropped = sorted(old_registers - new_registers)
        if dropped:
            raise EcoError(f"{len(dropped)} registers of the old synthesis are missing in the new one, "
                           f"such as {dropped[0]}")
        missing = sorted(old_registers - self.registers(layout))
        if missing:
            raise EcoError(f"{len(missing)} registers of the old synthesis are missing in the layout, "
                           f"such as {missing[0]}")
        for name in self.added_registers:
            if name in layout.cells:
                raise EcoError(f"new register {name} already names a layout cell")
            if set(self.library[new.cells[name].master].directions) & set(SCAN_PINS):
                raise EcoError(f"new register {name} is a scan flop; new registers stay off the chains")
        for netlist in (new, layout):
            if set(netlist.port_direction.items()) != set(old.port_direction.items()):
                raise EcoError(f"the ports of {netlist.path} differ from the old synthesis")
        say(f"registers: {len(self.kept_registers)} matched by name, {len(self.added_registers)} new")
        self.count("registers_added", len(self.added_registers))

    def hash_all(self):
        self.logic = Logic(self.added_registers)
        self.old_keys = hash_netlist(self.old, self.library, self.logic)
        self.new_keys = hash_netlist(self.new, self.library, self.logic)
        self.layout_keys = hash_netlist(self.layout, self.library, self.logic)
        say(f"keys: {len(self.logic.nodes)} logic nodes, {self.logic.merges} merged by signatures "
            f"of {PATTERN_BITS} random patterns")

        # Check that the layout computes the old synthesis
        differ = []
        for name in sorted(self.registers(self.old)):
            for pin, net in self.data_pins(self.old, name):
                if self.old_keys[net] != self.layout_keys.get(self.layout.connection(name, pin)):
                    differ.append(f"{name}/{pin}")
        self.rewired_outputs = sorted(port for port, direction in self.old.port_direction.items()
                                      if direction == "output" and self.old_keys[port] != self.layout_keys[port])
        say(f"layout against old synthesis: {len(differ)} register and macro inputs differ; "
            f"{len(self.rewired_outputs)} outputs rewired by the layout ({', '.join(self.rewired_outputs)})")
        if differ:
            raise EcoError(f"the layout does not compute the old synthesis at {differ[0]}"
                           f" and {len(differ) - 1} more inputs")

    def match_gates(self):
        # Count the new gates that the old synthesis has, by three keys
        new_gates = self.gates(self.new)
        found = {}
        for label, logic in (("cell", CellKeys()), ("structure", Logic(merge=False)), ("function", self.logic)):
            old_keys = hash_netlist(self.old, self.library, logic)
            new_keys = hash_netlist(self.new, self.library, logic)
            old_set = set(old_keys.values())
            found[label] = sum(all(new_keys[net] in old_set for _, net in self.output_nets(self.new, name))
                               for name in new_gates)
            if label == "structure":
                self.structure_keys = (old_keys, new_keys)
        say(f"new synthesis gates: {len(new_gates)}; found in the old synthesis: {found['cell']} by cell and pins, "
            f"{found['structure']} by structure, {found['function']} by structure and signatures")
        self.count("new_synthesis_gates", len(new_gates))
        for label, value in found.items():
            self.count(f"gates_matched_by_{label}", value)

    def find_changes(self):
        # Compare every register and macro input of the old and new synthesis
        self.changed = []
        restructured = 0
        old_structure, new_structure = self.structure_keys
        for name in self.kept_registers:
            for pin, net in self.data_pins(self.new, name):
                old_net = self.old.connection(name, pin)
                if self.new_keys[net] == self.old_keys[old_net]:
                    restructured += new_structure[net] != old_structure[old_net]
                    continue
                if pin == CLOCK_PIN:
                    raise EcoError(f"the clock of {name} changed; the ECO leaves the clock tree alone")
                self.changed.append((name, pin))
        for port, direction in sorted(self.new.port_direction.items()):
            if direction == "output" and self.new_keys[port] != self.old_keys[port]:
                raise EcoError(f"output {port} changed; the ECO changes register inputs only")
        self.changed_registers = sorted({name for name, _ in self.changed})
        say(f"changed registers: {len(self.changed_registers)} with {len(self.changed)} inputs; "
            f"{restructured} more inputs restructured by synthesis but equal by signature")
        if not self.changed and not self.added_registers:
            raise EcoError("the new synthesis changes nothing")
        self.count("registers_changed", len(self.changed_registers))
        self.count("register_inputs_changed", len(self.changed))
        self.count("register_inputs_restructured", restructured)

    def index_layout(self):
        self.layout_nets = defaultdict(list)
        for net, literal in self.layout_keys.items():
            if net not in CONSTANT_NETS:
                self.layout_nets[literal].append(net)
        self.old_nets = defaultdict(list)
        for net, literal in self.old_keys.items():
            if net in self.old.driver:
                self.old_nets[literal].append(net)
        self.mapped = {}
        self.old_driver_nets = set()

    def own_net(self, netlist, keys, net):
        """True if the net is not a buffer's copy of another net."""
        driver = netlist.driver.get(net)
        if driver is None or driver[0] is None:
            return True
        cell = netlist.cells[driver[0]]
        cell_type = self.library[cell.master]
        return cell_type.opaque() or all(keys[cell.pins[pin][0]] != keys[net] for pin in cell_type.inputs())

    def layout_net(self, literal):
        """Layout net that carries a literal, or None.

        The old driver's own pin comes first, so that a new load joins ahead
        of any buffer that the layout added, then a net of any gate.
        """
        if literal in self.mapped:
            return self.mapped[literal]
        chosen = None
        for old_net in self.old_nets.get(literal, []):
            name, pin = self.old.driver[old_net]
            net = pin if name is None else self.layout.connection(name, pin) if name in self.layout.cells else None
            if net is not None and self.layout_keys.get(net) == literal:
                chosen = net
                self.old_driver_nets.add(net)
                break
        candidates = self.layout_nets.get(literal, [])
        if chosen is None and candidates:
            own = [net for net in candidates if self.own_net(self.layout, self.layout_keys, net)]
            chosen = sorted(own or candidates)[0]
        self.mapped[literal] = chosen
        return chosen

    def collect_cones(self):
        # Join the new terms to an old input by an OR where the rest is the old logic
        # Such an input reads 0 from the new logic at reset, and keeps its
        # old cone, so that nothing of it is removed.
        new, logic = self.new, self.logic
        self.index_layout()
        self.plan = {}
        self.joined = []
        wanted = []
        for name, pin in self.changed:
            literal = self.new_keys[new.connection(name, pin)]
            old_net = self.layout.connection(name, pin)
            rest, terms = self.split_terms(literal)
            if logic.reads_new_leaf(literal) and rest == self.layout_keys[old_net] and terms != logic.false:
                if literal not in self.plan:
                    master, output, first, second = JOIN
                    self.plan[literal] = {"kind": "join", "master": master, "output": output,
                                          "inputs": {first: old_net, second: terms}}
                    wanted.append(terms)
                self.joined.append((name, pin))
            else:
                wanted.append(literal)
        for name in self.added_registers:
            wanted += [self.new_keys[net] for pin, net in self.data_pins(new, name) if pin != CLOCK_PIN]

        # Walk back to the nets that the layout carries
        # A literal that the layout carries, or its complement, ends the walk.
        # Otherwise the new synthesis's own gate is copied, or failing that
        # the literal is built from plain gates.
        sources = self.new_sources()
        while wanted:
            literal = wanted.pop()
            if literal in self.plan:
                continue
            if literal in (logic.false, logic.true):
                master, output = TIE_CELLS[literal & 1]
                self.plan[literal] = {"kind": "tie", "master": master, "output": output, "inputs": {}}
                continue
            net = self.layout_net(literal)
            if net is not None:
                self.plan[literal] = {"kind": "reuse", "net": net}
                continue
            net = self.layout_net(literal ^ 1)
            if net is not None:
                master, input_pin, output = INVERTER
                self.plan[literal] = {"kind": "inverter", "master": master, "output": output,
                                      "inputs": {input_pin: net}}
                continue
            source = sources.get(literal)
            if source is None:
                entry = self.build_literal(literal)
            elif source[0] in self.added_registers:
                entry = {"kind": "register", "name": source[0], "pin": source[1]}
            elif source[0] in new.cells and not self.library[new.cells[source[0]].master].opaque():
                cell = new.cells[source[0]]
                cell_type = self.library[cell.master]
                entry = {"kind": "copy", "master": cell.master, "output": source[1], "copy_of": source[0],
                         "inputs": {pin: self.new_keys[cell.pins[pin][0]] for pin in cell_type.inputs()}}
            else:
                raise EcoError(f"new cone input {source[0]}/{source[1]} cannot be mapped to the layout")
            self.plan[literal] = entry
            wanted += [value for value in entry.get("inputs", {}).values() if isinstance(value, int)]
        kinds = defaultdict(int)
        reused = set()
        for entry in self.plan.values():
            kinds[entry["kind"]] += 1
            if entry["kind"] == "reuse":
                reused.add(entry["net"])
            elif entry["kind"] in ("inverter", "join"):
                reused.update(value for value in entry["inputs"].values() if isinstance(value, str))
        say(f"new cones: {len(self.joined)} inputs joined by an OR to their old logic; {kinds['copy']} gates "
            f"copied, {kinds['built']} built, {kinds['inverter']} inverters of layout nets, {kinds['tie']} "
            f"tie cells; {len(reused)} layout nets read, {len(reused & self.old_driver_nets)} of them on "
            f"the old synthesis driver's own pin")
        self.count("inputs_joined", len(self.joined))
        for kind, label in (("copy", "gates_copied"), ("built", "gates_built"), ("join", "joins_added"),
                            ("inverter", "inverters_added"), ("tie", "ties_added")):
            self.count(label, kinds[kind])
        self.count("layout_nets_read", len(reused))

    def new_sources(self):
        """Gate or register output of the new synthesis for each literal, buffers passed."""
        sources = {}
        for net, (name, pin) in self.new.driver.items():
            literal = self.new_keys[net]
            if name is None or literal in sources:
                continue
            cell = self.new.cells[name]
            cell_type = self.library[cell.master]
            if cell_type.opaque() or all(self.new_keys[cell.pins[input_pin][0]] != literal
                                         for input_pin in cell_type.inputs()):
                sources[literal] = (name, pin)
        return sources

    def same(self, first, second):
        # A joined input has its old and new terms under one more OR
        if first == second:
            return True
        return second is not None and self.split_terms(first) == self.split_terms(second)

    def split_terms(self, literal):
        """Split a literal into an OR of the part that reads no new register and the rest."""
        logic = self.logic
        if not logic.reads_new_leaf(literal):
            return literal, logic.false
        key = logic.nodes[literal >> 1]
        if key[0] != "and":
            return logic.false, literal
        if literal & 1:
            parts = [self.split_terms(child ^ 1) for child in key[1]]
            rest = logic.conjunction([part[0] ^ 1 for part in parts]) ^ 1
            terms = logic.conjunction([part[1] ^ 1 for part in parts]) ^ 1
            return rest, terms
        reading = [child for child in key[1] if logic.reads_new_leaf(child)]
        if len(reading) != 1:
            return logic.false, literal
        base = logic.conjunction([child for child in key[1] if not logic.reads_new_leaf(child)])
        rest, terms = self.split_terms(reading[0])
        return logic.conjunction([base, rest]), logic.conjunction([base, terms])

    def build_literal(self, literal):
        """Plain gate for a literal that no netlist has as a net."""
        logic = self.logic
        key = logic.nodes[literal >> 1]
        inverted = literal & 1
        if key[0] == "xor":
            operands = [2 * number for number in key[1]]
            if len(operands) > 2:
                half = len(operands) // 2
                operands = [logic.parity(operands[:half]), logic.parity(operands[half:])]
            master, output = XOR_CELLS[inverted]
            pins = self.library[master].inputs()
            return self.built(master, output, dict(zip(pins, operands)), literal)
        if key[0] != "and":
            if not inverted:
                raise EcoError(f"new cone input {' '.join(map(str, key))} cannot be mapped to the layout")
            master, input_pin, output = INVERTER
            return self.built(master, output, {input_pin: literal ^ 1}, literal)

        # Share the old terms of an AND among the bits that read new registers
        operands = list(key[1])
        old = [child for child in operands if not logic.reads_new_leaf(child)]
        if len(old) >= 2 and len(old) < len(operands):
            operands = [logic.conjunction(old)] + [child for child in operands if logic.reads_new_leaf(child)]
        while True:
            positive = [child for child in operands if not child & 1]
            negative = [child ^ 1 for child in operands if child & 1]
            form = AND_FORMS.get((len(positive), len(negative), inverted))
            if form:
                master, output, positive_pins, negative_pins = form
                inputs = dict(zip(positive_pins, positive))
                inputs.update(zip(negative_pins, negative))
                return self.built(master, output, inputs, literal)
            if positive and negative:
                operands = [logic.conjunction(positive), logic.conjunction([child ^ 1 for child in negative])]
            else:
                group = len(operands) // 2 if len(operands) <= 8 else 4
                operands = [logic.conjunction(operands[:group]), logic.conjunction(operands[group:])]

    def built(self, master, output, inputs, literal):
        cell_type = self.library[master]
        check = self.logic.gate(master, cell_type, output, [inputs[pin] for pin in cell_type.inputs()])
        if check != literal:
            raise EcoError(f"built {master} does not give its literal")
        return {"kind": "built", "master": master, "output": output, "inputs": inputs}

    def build_edits(self):
        edits = self.edits

        # Name the new cells and their nets
        order = sorted((item for item in self.plan.items() if item[1]["kind"] != "reuse"),
                       key=lambda item: (item[1]["kind"] == "register", item[1]["kind"],
                                         item[1].get("copy_of") or item[1].get("name") or "", item[0]))
        self.plan_nets = {}
        added = []
        for number, (literal, entry) in enumerate(order, 1):
            self.plan_nets[literal] = f"eco_net_{number}"
            if entry["kind"] != "register":
                entry["cell"] = f"eco_{number}"
        edits.nets = [self.plan_nets[literal] for literal, _ in order]
        taken = [name for name in edits.nets + [entry.get("cell") for _, entry in order]
                 if name in self.layout.cells or name in self.layout.driver or name in self.layout.loads]
        if taken:
            raise EcoError(f"new name {taken[0]} is taken in the layout")

        # Add the gates, inverters, joins and constants
        for literal, entry in order:
            if entry["kind"] == "register":
                continue
            pins = {pin: self.net_of(value) for pin, value in entry["inputs"].items()}
            pins[entry["output"]] = self.plan_nets[literal]
            added.append({"name": entry["cell"], "master": entry["master"], "kind": entry["kind"],
                          "copy_of": entry.get("copy_of"), "pins": pins})

        # Add the new registers, with every pin but the clock
        for name in self.added_registers:
            cell = self.new.cells[name]
            pins = {}
            for pin, net in cell.pin_bits():
                if pin == CLOCK_PIN:
                    continue
                literal = self.new_keys[net]
                if self.library[cell.master].directions[base_pin(pin)] == "output":
                    pins[pin] = self.plan_nets.get(literal)
                else:
                    pins[pin] = self.net_of(literal)
            added.append({"name": name, "master": cell.master, "kind": "register", "copy_of": name, "pins": pins})
        for cell in added:
            edits.cells.append((cell["name"], cell["master"]))
            for pin, net in cell["pins"].items():
                if net is not None:
                    edits.connects.append((cell["name"], pin, net))
        self.added = added

        # Move each changed input to its new cone
        self.changed_report = defaultdict(dict)
        for name, pin in self.changed:
            new_net = self.net_of(self.new_keys[self.new.connection(name, pin)])
            old_net = self.layout.connection(name, pin)
            edits.disconnects.append((name, pin))
            edits.connects.append((name, pin, new_net))
            self.changed_report[name][pin] = {"old_net": old_net, "new_net": new_net,
                                              "joined": (name, pin) in self.joined}
        self.count("cells_added", len(added))
        self.count("nets_added", len(edits.nets))

    def net_of(self, value):
        if isinstance(value, str):
            return value
        entry = self.plan[value]
        return entry["net"] if entry["kind"] == "reuse" else self.plan_nets[value]

    def clock_cells(self):
        """Layout cells on the way to a clock pin of a register, latch, gate or macro."""
        found = set()
        stack = []
        for name in self.registers(self.layout):
            for pin, net in self.layout.cells[name].pin_bits():
                if (pin == CLOCK_PIN or pin.endswith("_CLK")) and net is not None:
                    stack.append(net)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.layout.driver.get(net)
            if driver is None or driver[0] is None or driver[0] in found:
                continue
            cell = self.layout.cells[driver[0]]
            cell_type = self.library[cell.master]
            if cell_type.opaque():
                continue
            found.add(driver[0])
            stack.extend(cell.pins[pin][0] for pin in cell_type.inputs())
        return found

    def sweep_dead_cells(self):
        # Remove the gates whose outputs reach nothing once the edits are made
        # Registers, latches, macros, clock gates and the clock tree stay.
        self.patched = self.layout.copy()
        self.edits.apply(self.patched, self.library)
        self.patched.index(self.library)
        protected = self.clock_cells() | self.edits.added_names()
        freed = defaultdict(set)
        queue = []
        for name, pin in self.edits.disconnects:
            net = self.layout.connection(name, pin)
            freed[net].add(f"{name}/{pin}")
            queue.append(net)
        dead = {}
        while queue:
            net = queue.pop(0)
            if net is None or net in CONSTANT_NETS or self.patched.port_direction.get(net) == "output":
                continue
            if any(load not in dead for load, _ in self.patched.loads.get(net, [])):
                continue
            driver = self.patched.driver.get(net)
            if driver is None or driver[0] is None or driver[0] in dead or driver[0] in protected:
                continue
            name = driver[0]
            cell = self.patched.cells[name]
            cell_type = self.library[cell.master]
            if cell_type.opaque() or cell_type.physical():
                continue
            outputs = [net_out for _, net_out in self.output_nets(self.patched, name)]
            if any(load not in dead for net_out in outputs for load, _ in self.patched.loads.get(net_out, [])):
                continue
            loads = sorted(freed[net])
            if all("/" in load for load in loads):
                dead[name] = f"its net {net} fed only {', '.join(loads)}, which the ECO moves to the new cone"
            else:
                dead[name] = f"its net {net} fed only cells that the ECO removes ({', '.join(loads[:6])}" \
                             f"{', ...' if len(loads) > 6 else ''})"
            for pin in cell_type.inputs():
                input_net = cell.pins[pin][0]
                freed[input_net].add(name)
                queue.append(input_net)
        self.edits.removals = list(dead.items())
        for name in dead:
            del self.patched.cells[name]
        self.patched.index(self.library)
        say(f"dead logic: {len(dead)} layout cells to remove")
        self.count("cells_removed", len(dead))

    def neighbours(self, start, depth):
        """Layout cells within a few added cells of one added cell."""
        pins_of = {cell["name"]: cell["pins"] for cell in self.added}
        users = defaultdict(set)
        for cell in self.added:
            for net in cell["pins"].values():
                if net is not None:
                    users[net].add(cell["name"])
        found = []
        seen = {start}
        frontier = [start]
        for _ in range(depth):
            following = []
            for name in frontier:
                for pin, net in pins_of[name].items():
                    if net is None or pin in RESET_PINS:
                        continue
                    driver = self.layout.driver.get(net)
                    attached = [driver[0]] if driver and driver[0] else []
                    attached += [load for load, _ in self.layout.loads.get(net, []) if load]
                    for other in attached:
                        if other not in seen and other not in pins_of:
                            seen.add(other)
                            found.append(other)
                    for other in users[net] - seen:
                        seen.add(other)
                        following.append(other)
            if found:
                break
            frontier = following
        return found

    def hang_clocks(self):
        # Find the layout leaves that carry each new register's clock
        sinks = defaultdict(lambda: defaultdict(list))
        for name in self.registers(self.layout):
            net = self.layout.connection(name, CLOCK_PIN)
            if net is not None and "D" in self.layout.cells[name].pins:
                sinks[self.layout_keys.get(net)][net].append(name)
        self.clock_nets = {}
        self.clock_report = []
        for name in self.added_registers:
            net = self.new.connection(name, CLOCK_PIN)
            literal = self.new_keys[net]
            source = net
            while True:
                driver = self.new.driver.get(source)
                if driver is None or driver[0] is None:
                    source_name = driver[1] if driver else source
                    break
                cell = self.new.cells[driver[0]]
                cell_type = self.library[cell.master]
                inputs = [cell.pins[pin][0] for pin in cell_type.inputs()]
                passed = [input_net for input_net in inputs if self.new_keys[input_net] == literal]
                if cell_type.opaque() or not passed:
                    source_name = f"{driver[0]}/{driver[1]}"
                    break
                source = passed[0]
            leaves = sinks.get(literal)
            if not leaves:
                raise EcoError(f"no layout register shares the clock of new register {name} ({source_name})")

            # Prefer the leaf of the most neighbours, then the one with fewest sinks
            votes = defaultdict(int)
            for neighbour in self.neighbours(name, 4):
                leaf = self.layout.connection(neighbour, CLOCK_PIN) if neighbour in self.layout.cells else None
                if leaf in leaves:
                    votes[leaf] += 1
            suggested = min(sorted(leaves), key=lambda leaf: (-votes[leaf], len(leaves[leaf])))
            self.clock_nets[name] = suggested
            self.clock_report.append({
                "name": name,
                "master": self.new.cells[name].master,
                "clock_source": source_name,
                "synthesis_clock_net": net,
                "suggested_leaf": suggested,
                "leaf_nets": {leaf: len(leaves[leaf]) for leaf in sorted(leaves)},
            })
        sources = defaultdict(int)
        for entry in self.clock_report:
            sources[entry["clock_source"]] += 1
        for source, count in sorted(sources.items()):
            say(f"clock: {count} new registers on {source}")

    def write_outputs(self):
        # List every layout net whose pins change, and the new nets
        touched = set(self.edits.nets)
        for cell in self.added:
            touched.update(net for net in cell["pins"].values() if net is not None)
        for pins in self.changed_report.values():
            for nets in pins.values():
                touched.update(net for net in (nets["old_net"], nets["new_net"]) if net is not None)
        for name, _ in self.edits.removals:
            touched.update(net for _, net in self.layout.cells[name].pin_bits()
                           if net is not None and net not in CONSTANT_NETS)

        # Note the reused nets that go over the fanout limit
        crowded = {}
        for net in sorted(touched):
            if net.startswith("eco_net_"):
                continue
            loads = len(self.patched.loads.get(net, []))
            if loads > FANOUT_LIMIT and loads > len(self.layout.loads.get(net, [])):
                crowded[net] = loads
        for cell in self.added:
            cell["near"] = self.neighbours(cell["name"], 6)[:12]
        self.count("eco_nets", len(touched))
        self.count("nets_over_fanout_limit", len(crowded))
        self.report.update({
            "names": "database names, with an escaped name's brackets as \\[ and \\]",
            "changed_registers": [{"name": name, "pins": pins} for name, pins in sorted(self.changed_report.items())],
            "new_registers": self.clock_report,
            "added_cells": self.added,
            "removed_cells": [{"name": name, "master": self.layout.cells[name].master, "reason": reason}
                              for name, reason in self.edits.removals],
            "nets": sorted(touched),
            "clock_leaf_nets": sorted(set(self.clock_nets.values())),
            "nets_over_fanout_limit": crowded,
        })
        sources = [self.arguments.old_synth, self.arguments.new_synth, self.arguments.layout_netlist]
        self.edits.tcl(self.arguments.tcl, sources)
        with open(self.arguments.report, "w") as out:
            json.dump(self.report, out, indent=1)
            out.write("\n")
        say(f"wrote {self.arguments.tcl} and {self.arguments.report}")

    def self_check(self):
        # Compare the edited layout netlist with the new synthesis, key by key
        patched = self.patched
        for name, net in self.clock_nets.items():
            patched.set_pin(name, CLOCK_PIN, net)
        if self.arguments.patched_netlist:
            write_verilog(patched, self.arguments.patched_netlist,
                          "Layout netlist with the ECO's edits, written by scripts/eco_cones.py; "
                          "each new register is on its suggested clock leaf")
            patched = read_verilog(self.arguments.patched_netlist, self.library)
        patched.index(self.library)
        keys = hash_netlist(patched, self.library, self.logic)
        differ = []
        compared = 0
        for name in sorted(self.registers(self.new)):
            if name not in patched.cells:
                differ.append(f"{name} (missing)")
                continue
            for pin, net in self.data_pins(self.new, name):
                compared += 1
                if not self.same(self.new_keys[net], keys.get(patched.connection(name, pin))):
                    differ.append(f"{name}/{pin}")
        for port, direction in sorted(self.new.port_direction.items()):
            if direction == "output" and port not in self.rewired_outputs:
                compared += 1
                if not self.same(self.new_keys[port], keys.get(port)):
                    differ.append(port)
        undriven = sorted(net for net in patched.loads if net not in patched.driver)
        say(f"self-check: {compared - len(differ)} of {compared} register, macro and output pins equal to the "
            f"new synthesis, the rewired outputs aside; {len(undriven)} undriven nets")
        self.count("self_check_pins", compared)
        if differ:
            raise EcoError(f"the edited layout differs from the new synthesis at {differ[0]}"
                           f" and {len(differ) - 1} more")
        if undriven:
            raise EcoError(f"the edited layout leaves {undriven[0]} undriven")


def default_liberty():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    cells = [os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")]
    macros = sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lib", "RM_IHPSG13_*_typ_1p20V_25C.lib")))
    return cells, macros


def main():
    cells, macros = default_liberty()
    parser = argparse.ArgumentParser(description="Edits that carry a new synthesis into a routed netlist")
    parser.add_argument("--old-synth", required=True, help="synthesized netlist of the layout's release")
    parser.add_argument("--new-synth", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout-netlist", required=True, help="netlist of the routed layout")
    parser.add_argument("--tcl", required=True, help="edit list for the layout stage")
    parser.add_argument("--report", required=True, help="JSON report of the edits")
    parser.add_argument("--patched-netlist", help="layout netlist with the edits made, for the equivalence job")
    parser.add_argument("--liberty", action="append", help="cell Liberty file (default: the kit's typical corner)")
    parser.add_argument("--macro-liberty", action="append", help="SRAM Liberty file (default: the kit's, typical)")
    arguments = parser.parse_args()
    arguments.liberty = arguments.liberty or cells
    arguments.macro_liberty = arguments.macro_liberty or macros

    # Clear the outputs of an earlier run, so that a failure leaves none
    for path in (arguments.tcl, arguments.report, arguments.patched_netlist):
        if path and os.path.exists(path):
            os.remove(path)

    try:
        eco = Eco(arguments)
        eco.match_registers()
        eco.hash_all()
        eco.match_gates()
        eco.find_changes()
        eco.collect_cones()
        eco.build_edits()
        eco.sweep_dead_cells()
        eco.hang_clocks()
        eco.self_check()
        eco.write_outputs()
    except (EcoError, OSError) as error:
        say(f"FAIL {error}")
        return 1
    counts = eco.report["counts"]
    say(f"PASS {counts['cells_added']} cells added ({counts['registers_added']} registers), "
        f"{counts['cells_removed']} removed, {counts['registers_changed']} registers changed, "
        f"{counts['eco_nets']} ECO nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
