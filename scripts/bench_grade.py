#!/usr/bin/env python3
"""Top-level testbench at a chosen clk_smp period"""

import argparse
import hashlib
import json
import os
import re
import resource
import shutil
import signal
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PREFIX = "Vbench"
MAX_JOBS = 4

# Delays given to the outputs of state cells in a netlist, in ns
# Verilator updates the kit's flip-flops and latches in the same step as their
# clock edge, so in a netlist without delays a register can take the value that
# the register before it stores on the same edge. Every state output is delayed
# a little, and a register that drives a clock less, so that a divided clock
# still rises before the data launched on the same clk_smp edge.
STATE_DELAY_NS = "0.010"
CLOCK_SOURCE_DELAY_NS = "0.001"

GATES = {"buf", "not", "and", "or", "nand", "nor", "xor", "xnor"}

# A function longer than this is compiled without optimization
# The testbench's main process becomes one coroutine of about 300,000 lines,
# which the compiler takes over ten minutes to optimize and under a minute not to.
LONG_FUNCTION_LINES = 20000


def say(text):
    print(f"bench_grade: {text}", flush=True)


def error(text):
    say(f"ERROR, {text}")
    sys.exit(2)


# Name the kit's models of the cells and memories that the RTL instantiates
def kit_models(design):
    pdk_root = os.environ.get("PDK_ROOT", "")
    kit = Path(pdk_root) / "ihp-sg13g2" / "libs.ref"
    if not pdk_root or not (kit / "sg13g2_sram" / "verilog").is_dir():
        error("PDK_ROOT does not hold the kit's cell and memory models")
    models = [
        kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
        kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
        kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
        kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    ]
    models += [kit / "sg13g2_sram" / "verilog" / f"{macro}.v" for macro in design["macros"]]
    return models


# List the design's sources, from a copy of rtl/ where one is given, or the
# files of a netlist, then the bench's
def sources(design, rtl_dir, netlist_files):
    if netlist_files:
        files = list(netlist_files)
    else:
        files = [rtl_dir / Path(name).name if rtl_dir else ROOT / name for name in design["files"]]
    files += [ROOT / name for name in design["bench"]["files"]]
    return files


# Prepare a netlist for the simulator: its copy with delayed state outputs,
# and the assignments that the kit's cell models lack
def prepare_netlist(design, models, netlist, work):
    start = time.time()
    cells = read_cells(models)
    copies = work / "delayed_copies.sv"
    count = write_delayed_copies(cells, copies)
    say(f"{count} delayed inputs of the kit's cells that only a $recrem check names, driven in {copies}")
    copy = work / "netlist.v"
    instances, delayed, sources = delay_state_outputs(netlist, cells, design["macros"], copy)
    say(f"{instances} cells and memories read, {delayed} state outputs delayed by {STATE_DELAY_NS} ns, "
        f"clock sources {', '.join(sources) or 'none'} by {CLOCK_SOURCE_DELAY_NS} ns, "
        f"{copy} written in {time.time() - start:.0f} s")
    return [copies, copy]


# Read which outputs of each kit cell hold state, which inputs reach an
# output without passing a state element, which inputs clock one, and which
# delayed copies of its inputs no $setuphold check drives
def read_cells(models):
    udp_text = next(path for path in models if path.name == "sg13g2_udp.v").read_text()
    cell_text = next(path for path in models if path.name == "sg13g2_stdcell.v").read_text()
    udps = {}
    for name, ports, body in re.findall(r"primitive\s+(\w+)\s*\(([^)]*)\);(.*?)endprimitive", udp_text, re.S):
        ports = [port.strip() for port in ports.split(",")]
        udps[name] = ports.index("clk") if re.search(r"\breg\b", body) else None
    cells = {}
    for name, body in re.findall(r"module\s+(\w+)\s*\(.*?\);(.*?)endmodule", cell_text, re.S):
        function, _, timing = body.partition("specify")
        inputs = {port for group in re.findall(r"\binput\s+([^;]*);", function) for port in re.split(r"[\s,]+", group) if port}
        outputs = [port for group in re.findall(r"\boutput\s+([^;]*);", function) for port in re.split(r"[\s,]+", group) if port]
        drivers, clocks = {}, []
        for kind, arguments in re.findall(r"^\s*(\w+)\s*\(([^;]*)\)\s*;", function, re.M):
            if kind not in GATES and kind not in udps:
                continue
            nets = [net.strip() for net in arguments.split(",")]
            state = kind in udps and udps[kind] is not None
            drivers[nets[0]] = ("state" if state else "logic", nets[1:])
            if state:
                clocks.append(nets[udps[kind]])
        checked = {net.strip() for group in re.findall(r"\$setuphold\s*\(([^;]*)\)\s*;", timing)
                   for net in group.split(",")[-2:]}
        delayed = {net for net in re.findall(r"\bdelayed_\w+", function) if net not in checked}
        for net in delayed:
            if net[len("delayed_"):] not in inputs:
                error(f"{name}: {net} is not a delayed copy of an input")

        # Walk back from a net to the inputs and state elements that drive it
        def cone(net, seen):
            if net in seen:
                return set(), False
            seen.add(net)
            if net.startswith("delayed_") and net[len("delayed_"):] in inputs:
                net = net[len("delayed_"):]
            if net in inputs:
                return {net}, False
            kind, sources = drivers.get(net, ("logic", []))
            if kind == "state":
                return set(), True
            pins, state = set(), False
            for source in sources:
                more_pins, more_state = cone(source, seen)
                pins |= more_pins
                state |= more_state
            return pins, state

        arcs = {output: cone(output, set()) for output in outputs}
        clock_pins = set()
        for clock in clocks:
            clock_pins |= cone(clock, set())[0]
        cells[name] = {"arcs": arcs, "clock_pins": clock_pins, "delayed": sorted(delayed)}
    return cells


# Drive the delayed copies of inputs that only a $recrem check names
# Verilator makes an assignment of each delayed net of a $setuphold check but
# not of a $recrem check, which would hold every cell with a reset in reset.
def write_delayed_copies(cells, path):
    lines = ["module bench_delayed_copy (input wire original, output wire copy);",
             "  assign copy = original;", "endmodule", ""]
    for name, cell in sorted(cells.items()):
        for net in cell["delayed"]:
            pin = net[len("delayed_"):]
            lines.append(f"bind {name} bench_delayed_copy {net}_copy (.original({pin}), .copy({net}));")
    path.write_text("\n".join(lines) + "\n")
    return sum(len(cell["delayed"]) for cell in cells.values())


# Read the instances of a flat netlist with their pin connections
def read_instances(text, cells, macros):
    header = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+\s|[A-Za-z_]\w*)\s*\(", re.M)
    instances = []
    for found in header.finditer(text):
        kind = found.group(1)
        if kind not in cells and kind not in macros:
            continue
        pins, position = [], found.end()
        while True:
            while text[position] in " \t\r\n,":
                position += 1
            if text[position] == ")":
                break
            pin = re.compile(r"\.(\w+)\s*\(").match(text, position)
            if not pin:
                error(f"cannot read the pins of {found.group(2).strip()} near character {position}")
            start = position = pin.end()
            depth = 1
            while depth:
                character = text[position]
                if character == "\\":
                    while not text[position].isspace():
                        position += 1
                    continue
                depth += {"(": 1, ")": -1}.get(character, 0)
                position += 1
            pins.append((pin.group(1), start, position - 1))
        instances.append((kind, found.group(2).strip(), pins))
    return instances


# Copy a flat netlist with a delay on every state output
# A register whose output reaches a clock pin through logic is a clock source
# and gets the smaller delay. A clock source clocked through another would
# need a third delay, so the copy stops there.
def delay_state_outputs(netlist, cells, macros, path):
    text = netlist.read_text()
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        error(f"{netlist} is not a flat netlist of one module")
    instances = read_instances(text, cells, macros)
    no_arcs = {"arcs": {}}

    def is_clock_pin(kind, pin):
        return pin in cells[kind]["clock_pins"] if kind in cells else pin.endswith("CLK")

    # Walk back from clock pins through logic to the nets that drive them
    driver, clock_nets = {}, {}
    for number, (kind, _, pins) in enumerate(instances):
        connected = {pin: text[start:end].strip() for pin, start, end in pins}
        arcs = cells.get(kind, no_arcs)["arcs"]
        for pin, net in connected.items():
            if pin in arcs:
                driver[net] = [connected.get(source, "") for source in arcs[pin][0]]
            elif is_clock_pin(kind, pin):
                clock_nets.setdefault(number, []).append(net)

    def walk_back(nets):
        pending, reached = list(nets), set(nets)
        while pending:
            for net in driver.get(pending.pop(), []):
                if net and net not in reached:
                    reached.add(net)
                    pending.append(net)
        return reached

    clocked = walk_back([net for nets in clock_nets.values() for net in nets])

    # Give each state output a wire of its own that drives the net after the delay
    edits, assigns, sources = [], [], {}
    for number, (kind, name, pins) in enumerate(instances):
        for pin, start, end in pins:
            inputs, state = cells.get(kind, no_arcs)["arcs"].get(pin, ({""}, False))
            net = text[start:end].strip()
            if inputs or not state or not net:
                continue
            wire = f"bench_state_{len(assigns)}"
            if net in clocked:
                sources.setdefault(number, []).append(net)
            delay = CLOCK_SOURCE_DELAY_NS if net in clocked else STATE_DELAY_NS
            edits.append((start, end, wire))
            assigns.append(f" wire {wire};\n assign #{delay} {net} = {wire};\n")
    source_nets = {net for nets in sources.values() for net in nets}
    for number in sources:
        if walk_back(clock_nets.get(number, [])) & source_nets:
            error(f"clock source {instances[number][1]} is clocked through another clock source")

    # Write the copy with the delays before its endmodule
    pieces, position = [], 0
    for start, end, wire in edits:
        pieces += [text[position:start], wire]
        position = end
    pieces.append(text[position:])
    copied = "".join(pieces)
    if not assigns:
        error(f"{netlist} holds no flip-flop or latch of the kit")
    last = copied.rindex("endmodule")
    path.write_text(copied[:last] + "".join(assigns) + copied[last:])
    return len(instances), len(assigns), [instances[number][1] for number in sources]


# Move the longest function of each optimized file into a file of its own
# that the generated makefile compiles as one of its slow files.
def split_long_functions(obj_dir):
    classes_file = obj_dir / f"{PREFIX}_classes.mk"
    classes = classes_file.read_text()
    fast = re.search(r"VM_CLASSES_FAST \+= \\\n((?:  \S+ \\\n)*)", classes)
    if not fast:
        error(f"no list of optimized files in {classes_file}")
    moved = []
    for name in fast.group(1).split():
        if name == "\\":
            continue
        path = obj_dir / f"{name}.cpp"
        lines = path.read_text().split("\n")
        outside, bodies, body = [], [], None
        for line in lines:
            if body is None and re.match(r"^[A-Za-z].*\) \{$", line):
                body = [line]
            elif body is not None:
                body.append(line)
                if line == "}":
                    bodies.append(body)
                    body = None
            else:
                outside.append(line)
        if body is not None or not bodies:
            continue
        longest = max(bodies, key=len)
        if len(longest) < LONG_FUNCTION_LINES:
            continue
        rest = [line for part in bodies if part is not longest for line in part]
        path.write_text("\n".join(outside + rest) + "\n")
        (obj_dir / f"{name}_long.cpp").write_text("\n".join(outside + longest) + "\n")
        moved.append((f"{name}_long", len(longest)))
    if moved:
        listed = "".join(f"  {name} \\\n" for name, _ in moved)
        classes = classes.replace("VM_CLASSES_SLOW += \\\n", "VM_CLASSES_SLOW += \\\n" + listed, 1)
        classes_file.write_text(classes)
    return moved


def build(design, files, work, jobs, version):
    obj_dir = work / "obj"
    binary = obj_dir / "bench"
    top = design["bench"]["top"]
    timescale = design["bench"].get("timescale") or "1ns/1ps"
    command = ["verilator", "--cc", "--exe", "--main", "--timing", "--timescale", timescale,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "--top-module", top,
               "--prefix", PREFIX, "-o", "bench", "-j", str(jobs), "--Mdir", str(obj_dir)]
    command += [str(path) for path in files]
    make = ["make", "-s", "-C", str(obj_dir), "-f", f"{PREFIX}.mk", f"-j{jobs}",
            "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="]

    # Reuse the last build where every input and the commands are the same
    digest = hashlib.sha256()
    for path in files:
        digest.update(str(path).encode())
        digest.update(path.read_bytes())
    digest.update(" ".join(command + make + [version]).encode())
    digest.update(Path(__file__).read_bytes())
    stamp = work / "build.sha256"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        say(f"inputs unchanged, reusing {binary}")
        return binary

    # Verilate, compile the longest functions unoptimized, then build
    stamp.unlink(missing_ok=True)
    shutil.rmtree(obj_dir, ignore_errors=True)
    log = work / "build.log"
    say(f"building the testbench with {jobs} jobs, log {log}")
    start = time.time()
    with open(log, "w") as out:
        out.write(" ".join(command) + "\n")
        out.flush()
        if subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT).returncode != 0:
            show_errors(log)
            error(f"Verilator failed, log {log}")
        for name, length in split_long_functions(obj_dir):
            out.write(f"{name}: {length} lines, compiled unoptimized\n")
            say(f"{name}.cpp holds a function of {length} lines, compiled unoptimized")
        out.write(" ".join(make) + "\n")
        out.flush()
        if subprocess.run(make, stdout=out, stderr=subprocess.STDOUT).returncode != 0 or not binary.is_file():
            show_errors(log)
            error(f"the testbench did not compile, log {log}")
    stamp.write_text(digest.hexdigest())
    say(f"built in {time.time() - start:.0f} s")
    return binary


# Show the first errors of a failed build
def show_errors(log):
    lines = [line for line in log.read_text(errors="replace").splitlines() if "%Error" in line or "error:" in line]
    for line in lines[:12]:
        print(line)


# Name a run as the sign-off command does, from its plusargs
def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


# Keep a run that crashes from writing a core file
def set_limits():
    resource.setrlimit(resource.RLIMIT_CORE, (0, 0))


# Run one entry and judge it: it passes when its last line is BENCH PASS,
# with no BENCH FAIL, error or failed assertion, an exit status of 0 and no
# time-out. Lines that the simulator adds at $finish begin with "- ".
def run(binary, plusargs, period, log, timeout_s):
    command = [str(binary), "+verilator+seed+1"] + plusargs.split() + [f"+period_ns={period}"]
    with open(log, "w") as out:
        process = subprocess.Popen(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT, start_new_session=True)
        expired = threading.Event()

        def stop():
            expired.set()
            try:
                os.killpg(process.pid, signal.SIGKILL)
            except ProcessLookupError:
                pass

        timer = threading.Timer(timeout_s, stop)
        timer.start()
        _, status, usage = os.wait4(process.pid, 0)
        timer.cancel()
        process.returncode = os.waitstatus_to_exitcode(status)
    seconds = usage.ru_utime + usage.ru_stime
    lines = log.read_text(errors="replace").splitlines()
    bench_lines = [line for line in lines if not line.startswith("- ")]
    last = bench_lines[-1].strip() if bench_lines else ""
    failures = [line.strip() for line in lines
                if " FAIL " in line or line.startswith("BENCH FAIL") or line.startswith("%Error")
                or "Assertion failed" in line]
    simulated = ""
    for line in reversed(bench_lines):
        found = re.match(r"\s*([0-9.]+) us  ", line)
        if found:
            simulated = f"{float(found.group(1)) / 1000.0:.2f} ms"
            break
    if expired.is_set():
        problem = f"timed out after {timeout_s} s"
    elif process.returncode != 0:
        problem = f"exit {process.returncode}"
    elif failures:
        problem = "failed checks"
    elif last != "BENCH PASS":
        problem = "no BENCH PASS at the end"
    else:
        problem = ""
    return {"problem": problem, "last": last, "first_failure": failures[0] if failures else "",
            "seconds": seconds, "simulated": simulated}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--period", default="6.944", help="clk_smp period in ns, added last to every run")
    parser.add_argument("--work", default=str(ROOT / "build" / "pkda" / "bench_grade"), help="work folder")
    parser.add_argument("--rtl", help="folder that holds a copy of the design's sources")
    parser.add_argument("--netlist", help="gate-level netlist to simulate in place of the sources")
    parser.add_argument("--only", action="append", default=[], help="run only the entries of this name")
    parser.add_argument("--reason", help="a failing run must fail first on a line that matches this expression")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS, help=f"build jobs and parallel runs, at most {MAX_JOBS}")
    parser.add_argument("--run-timeout", type=int, default=300, help="seconds for one run")
    args = parser.parse_args()

    jobs = max(1, min(args.jobs, MAX_JOBS))
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        period = float(args.period)
    except ValueError:
        error(f"period {args.period} is not a number")
    if not 1.0 <= period <= 100.0:
        error(f"period {args.period} ns is out of range")
    if shutil.which("verilator") is None:
        error("verilator not found")
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()

    # Take the sources, the models and the runs from the design description
    design = json.loads((ROOT / "design.json").read_text())
    rtl_dir = Path(args.rtl).resolve() if args.rtl else None
    if rtl_dir and not rtl_dir.is_dir():
        error(f"RTL folder {args.rtl} not found")
    netlist = Path(args.netlist).resolve() if args.netlist else None
    if netlist and rtl_dir:
        error("give either --rtl or --netlist")
    if netlist and not netlist.is_file():
        error(f"netlist {args.netlist} not found")
    entries = design["bench"]["plusargs"]
    if args.only:
        entries = [entry for entry in entries if run_name(entry) in args.only]
        if len(entries) != len(set(args.only)):
            error(f"design.json has no bench entry named {', '.join(args.only)}")
    if not entries:
        error("design.json names no bench run")
    design_from = f"netlist {netlist}" if netlist else f"sources from {rtl_dir or ROOT / 'rtl'}"
    say(f"{len(entries)} runs at clk_smp {args.period} ns, {design_from}, {version}")
    models = kit_models(design)
    netlist_files = prepare_netlist(design, models, netlist, work) if netlist else None
    files = models + sources(design, rtl_dir, netlist_files)
    for path in files:
        if not path.is_file():
            error(f"{path} not found")

    binary = build(design, files, work, jobs, version)
    set_limits()

    # Run the entries, at most one per job at a time
    start = time.time()
    logs = work / "runs"
    logs.mkdir(exist_ok=True)
    with ThreadPoolExecutor(jobs) as pool:
        futures = [pool.submit(run, binary, entry, args.period, logs / f"{run_name(entry)}.log", args.run_timeout)
                   for entry in entries]
        results = []
        for entry, future in zip(entries, futures):
            result = future.result()
            results.append((entry, result))
            parts = ["FAIL, " + result["problem"] if result["problem"] else "PASS"]
            if result["simulated"]:
                parts.append(f"{result['simulated']} simulated")
            parts.append(f"{result['seconds']:.1f} s")
            parts.append(f"last line: {result['last'] or 'none'}")
            say(f"{run_name(entry)}: {', '.join(parts)}")
            if result["first_failure"]:
                say(f"{run_name(entry)}: first failure: {result['first_failure']}")
    total = sum(result["seconds"] for _, result in results)
    say(f"runs took {total:.1f} s of CPU time, {time.time() - start:.1f} s in all, logs in {logs}")

    # Judge the runs, and where a reason is given, the first failure of each failing run
    failed = [(entry, result) for entry, result in results if result["problem"]]
    if args.reason:
        for entry, result in failed:
            if not re.search(args.reason, result["first_failure"]):
                error(f"{run_name(entry)} failed first on another check ({result['first_failure'] or result['problem']})")
    if failed:
        names = ", ".join(run_name(entry) for entry, _ in failed)
        say(f"FAIL, {len(failed)} of {len(results)} runs failed at {args.period} ns: {names}")
        sys.exit(1)
    say(f"PASS, {len(results)} of {len(results)} runs at {args.period} ns")


if __name__ == "__main__":
    main()
