# Scan shift bench

import json
import os
import re
import sys

CHAINS = 8
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "scan", "scan_shift_tb.sv")
USAGE = "usage: scan_shift.py bench | scan_shift.py verdict LOG"


def fail(text):
    print(f"scan_shift: ERROR {text}")
    sys.exit(2)


# Split a netlist into tokens, keeping escaped names whole
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)


def tokens_of(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token[1:] if token.startswith("\\") else token


def read_netlist(path, top):
    """Return the instances of the top module and its net aliases."""
    with open(path) as stream:
        text = stream.read()
    module = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        fail(f"{path} has no module {top}")
    tokens = list(tokens_of(module.group(1)))
    instances = {}
    aliases = {}
    index = tokens.index(";") + 1

    def net_at(position):
        name = tokens[position]
        position += 1
        if position + 2 < len(tokens) and tokens[position] == "[" and tokens[position + 2] == "]":
            name = f"{name}[{tokens[position + 1]}]"
            position += 3
        return name, position

    while index < len(tokens):
        word = tokens[index]
        if word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            index = tokens.index(";", index) + 1
        elif word == "assign":
            left, index = net_at(index + 1)
            if tokens[index] != "=":
                fail(f"cannot read the assignment to {left}")
            right, index = net_at(index + 1)
            if tokens[index] != ";":
                fail(f"cannot read the assignment to {left}")
            aliases[left] = right
            index += 1
        else:
            cell, name = word, tokens[index + 1]
            if tokens[index + 2] != "(":
                fail(f"cannot read the statement at '{cell} {name}'")
            index += 3
            pins = {}
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] != "." or tokens[index + 2] != "(":
                    fail(f"cannot read the connections of {name}")
                pin = tokens[index + 1]
                index += 3
                if tokens[index] == ")":
                    index += 1
                    continue
                if tokens[index] == "{":
                    depth = 0
                    while True:
                        depth += tokens[index] == "{"
                        depth -= tokens[index] == "}"
                        index += 1
                        if depth == 0:
                            break
                    net = None
                else:
                    net, index = net_at(index)
                if tokens[index] != ")":
                    fail(f"cannot read pin {pin} of {name}")
                index += 1
                pins[pin] = net
            if tokens[index + 1] != ";":
                fail(f"cannot read the end of {name}")
            index += 2
            instances[name] = (cell, pins)
    return instances, aliases


def read_directions(model_paths):
    outputs = {}
    for path in model_paths:
        module = None
        with open(path) as stream:
            for line in stream:
                fields = line.replace(";", " ").replace(",", " ").replace("(", " ").split()
                if not fields:
                    continue
                if fields[0] == "module":
                    module = fields[1]
                    outputs[module] = set()
                elif fields[0] == "output" and module:
                    outputs[module].update(name for name in fields[1:]
                                           if not name.startswith("[") and name not in ("reg", "wire", "logic"))
    return outputs


# List the kit's models of the cells and memories
def model_files():
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    with open(os.path.join(ROOT, "design.json")) as stream:
        macros = json.load(stream)["macros"]
    paths = [os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
             os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
             os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
             os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
    paths += [os.path.join(kit, "sg13g2_sram", "verilog", f"{macro}.v") for macro in macros]
    for path in paths:
        if not os.path.isfile(path):
            fail(f"{path} not found")
    return paths


# Trace each chain back from its scan output
def trace_chains(instances, aliases, outputs):
    def root(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if net is not None and pin in outputs.get(cell, ()):
                driver[root(net)] = (name, cell, pin)

    chains = []
    for chain in range(CHAINS):
        net = root(f"scan_out[{chain}]")
        flops = []
        inverted = False
        visited = set()
        while True:
            if re.fullmatch(r"scan_in\[\d+\]", net):
                if net != f"scan_in[{chain}]":
                    fail(f"chain {chain} starts at {net}")
                break
            if net in visited or net not in driver:
                fail(f"chain {chain} cannot be traced past net {net}")
            visited.add(net)
            name, cell, pin = driver[net]
            pins = instances[name][1]
            if re.match(r"sg13g2_sdf", cell):
                flops.append(name.replace("\\", ""))
                inverted ^= pin == "Q_N"
                net = pins.get("SCD")
            elif re.match(r"sg13g2_(buf|dlygate)", cell):
                net = pins.get("A")
            elif re.match(r"sg13g2_inv", cell):
                inverted = not inverted
                net = pins.get("A")
            elif re.match(r"sg13g2_dl", cell):
                net = pins.get("D")
            else:
                fail(f"chain {chain} passes through {name} ({cell})")
            if net is None:
                fail(f"chain {chain} is open at {name}")
            net = root(net)
        flops.reverse()
        chains.append((flops, inverted))
    return chains


def read_chain_file(path):
    chains = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if not fields[0].isdigit():
                fail(f"{path} line {number} does not start with a chain index")
            chains[int(fields[0])] = [name.replace("\\", "") for name in fields[1:]]
    return chains


def write_bench():
    netlist = os.environ.get("NETLIST", "")
    if not netlist or not os.path.isfile(netlist):
        fail(f"NETLIST names no readable file ({netlist!r})")
    netlist = os.path.abspath(netlist)
    top = os.environ.get("TOP", "pkda")
    chain_file = os.environ.get("CHAIN_FILE", os.path.join(ROOT, "build", top, "scan_chains.txt"))
    work = os.path.abspath(os.environ.get("WORK_DIR", os.path.join(ROOT, "build", top, "scan_shift")))
    models = model_files()
    os.makedirs(work, exist_ok=True)
    print(f"scan_shift: netlist {netlist}")

    # Trace the chains in the netlist
    instances, aliases = read_netlist(netlist, top)
    outputs = read_directions(models)
    print(f"scan_shift: {len(instances)} instances read")
    chains = trace_chains(instances, aliases, outputs)
    for chain, (flops, inverted) in enumerate(chains):
        print(f"scan_shift: chain {chain} traced through {len(flops)} flops"
              + (", inverted" if inverted else ""))
        if not flops:
            fail(f"chain {chain} holds no flop")

    # Compare with the chains that the stitching wrote
    mismatches = 0
    if os.path.isfile(chain_file):
        listed = read_chain_file(chain_file)
        for chain, (flops, _) in enumerate(chains):
            if listed.get(chain) != flops:
                mismatches += 1
                print(f"scan_shift: MISS chain {chain} in {chain_file} differs from the netlist "
                      f"({len(listed.get(chain, []))} listed, {len(flops)} traced)")
        print(f"scan_shift: {chain_file} read, {mismatches} chains differ")
    else:
        print(f"scan_shift: no chain file at {chain_file}, lengths taken from the netlist alone")

    # Write the chain lengths and the file list of the bench
    with open(os.path.join(work, "scan_chains.svh"), "w") as stream:
        stream.write("localparam int LENGTH [8] = '{" + ", ".join(str(len(f)) for f, _ in chains) + "};\n")
        stream.write("localparam bit INVERTED [8] = '{" + ", ".join(str(int(i)) for _, i in chains) + "};\n")
    with open(os.path.join(work, "files.f"), "w") as stream:
        stream.write("\n".join(models + [netlist, BENCH]) + "\n")
    print(f"scan_shift: bench written to {work}")
    sys.exit(1 if mismatches else 0)


# Read the bench's lines from a simulation log
def read_verdict(log_path):
    if not os.path.isfile(log_path):
        fail(f"no simulation log {log_path}")
    with open(log_path) as stream:
        lines = [line.rstrip() for line in stream if line.startswith("scan_shift:")]
    for line in lines:
        print(line)
    chain_lines = [line for line in lines if re.match(r"scan_shift: chain \d+, \d+ flops", line)]
    if len(chain_lines) != CHAINS:
        fail(f"the simulation reported {len(chain_lines)} chains, not {CHAINS}")
    if not lines or not re.match(r"scan_shift: (PASS|FAIL)", lines[-1]):
        fail("the simulation gave no verdict")
    sys.exit(1 if lines[-1].startswith("scan_shift: FAIL") else 0)


def main():
    if sys.argv[1:] == ["bench"]:
        write_bench()
    elif len(sys.argv) == 3 and sys.argv[1] == "verdict":
        read_verdict(sys.argv[2])
    else:
        fail(USAGE)


if __name__ == "__main__":
    main()
