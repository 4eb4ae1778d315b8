# Scan shift simulation

import os
import re
import shutil
import subprocess
import sys

CHAINS = 8
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH_DIR = os.path.join(ROOT, "tests", "scan")
TOOL_TIMEOUT_S = 1800


def fail(text):
    print(f"scan_shift: ERROR {text}")
    sys.exit(2)


def run(command, log_path, cwd):
    print(f"scan_shift: running {os.path.basename(command[0])}, log {log_path}")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd,
                                    timeout=TOOL_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {TOOL_TIMEOUT_S} s")
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    if result.returncode != 0:
        with open(log_path) as log:
            print("".join(log.readlines()[-20:]), end="")
        fail(f"{command[0]} ended with {result.returncode}")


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


def read_directions(models_path):
    outputs = {}
    module = None
    with open(models_path) as stream:
        for line in stream:
            fields = line.replace(";", " ").replace(",", " ").split()
            if not fields:
                continue
            if fields[0] == "module":
                module = fields[1].split("(")[0]
                outputs[module] = set()
            elif fields[0] == "output" and module:
                outputs[module].add(fields[-1])
    return outputs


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


def main():
    netlist = os.environ.get("NETLIST", "")
    if not netlist or not os.path.isfile(netlist):
        fail(f"NETLIST names no readable file ({netlist!r})")
    netlist = os.path.abspath(netlist)
    top = os.environ.get("TOP", "pkda")
    chain_file = os.environ.get("CHAIN_FILE", os.path.join(ROOT, "build", top, "scan_chains.txt"))
    work = os.path.abspath(os.environ.get("WORK_DIR", os.path.join(ROOT, "build", top, "scan_shift")))
    threads = os.environ.get("THREADS", "2")
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2")
    sram_lib = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
    cell_lib = os.path.join(platform, "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
    for path in (cell_lib, sram_lib):
        if not os.path.exists(path):
            fail(f"{path} not found")
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    os.makedirs(work, exist_ok=True)
    print(f"scan_shift: netlist {netlist}")

    # Write cell models from the Liberty files
    # The memories are left empty, since no chain passes through them.
    cell_models = os.path.join(work, "cell_models.v")
    sram_models = os.path.join(work, "sram_models.v")
    sram_libs = sorted(os.path.join(sram_lib, name) for name in os.listdir(sram_lib) if name.endswith("_typ_1p20V_25C.lib"))
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {cell_lib}; write_verilog -noattr {cell_models}"],
        os.path.join(work, "cell_models.log"), work)
    run(["yosys", "-q", "-p", "; ".join(f"read_liberty -lib {lib}" for lib in sram_libs)
         + f"; write_verilog -noattr -blackboxes {sram_models}"],
        os.path.join(work, "sram_models.log"), work)

    # Trace the chains in the netlist
    instances, aliases = read_netlist(netlist, top)
    outputs = read_directions(cell_models)
    outputs.update(read_directions(os.path.join(BENCH_DIR, "clock_gate_models.v")))
    outputs.update(read_directions(sram_models))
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

    # Build and run the bench
    with open(os.path.join(work, "scan_chains.svh"), "w") as stream:
        stream.write("localparam int LENGTH [8] = '{" + ", ".join(str(len(f)) for f, _ in chains) + "};\n")
        stream.write("localparam bit INVERTED [8] = '{" + ", ".join(str(int(i)) for _, i in chains) + "};\n")
    run(["verilator", "--binary", "--timing", "-j", threads, "--x-initial", "unique", "--x-assign", "unique",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "scan_shift_tb", "-I" + work,
         "--Mdir", os.path.join(work, "obj"), "-o", "scan_shift",
         os.path.join(BENCH_DIR, "scan_shift_tb.sv"), netlist, cell_models, sram_models,
         os.path.join(BENCH_DIR, "clock_gate_models.v")],
        os.path.join(work, "build.log"), work)
    simulation_log = os.path.join(work, "simulation.log")
    run([os.path.join(work, "obj", "scan_shift"), "+verilator+rand+reset+2", "+verilator+seed+7"],
        simulation_log, work)

    # Read the verdict
    with open(simulation_log) as stream:
        lines = [line.rstrip() for line in stream if line.startswith("scan_shift:")]
    for line in lines:
        print(line)
    chain_lines = [line for line in lines if re.match(r"scan_shift: chain \d+, \d+ flops", line)]
    if len(chain_lines) != CHAINS:
        fail(f"the simulation reported {len(chain_lines)} chains, not {CHAINS}")
    if not lines or not re.match(r"scan_shift: (PASS|FAIL)", lines[-1]):
        fail("the simulation gave no verdict")
    if lines[-1].startswith("scan_shift: FAIL") or mismatches:
        print("scan_shift: FAIL")
        sys.exit(1)
    print("scan_shift: PASS")


if __name__ == "__main__":
    main()
