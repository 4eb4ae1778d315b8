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


# List the design's sources, from a copy of rtl/ where one is given, then the bench's
def sources(design, rtl_dir):
    files = []
    for name in design["files"]:
        path = rtl_dir / Path(name).name if rtl_dir else ROOT / name
        files.append(path)
    files += [ROOT / name for name in design["bench"]["files"]]
    return files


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
    files = kit_models(design) + sources(design, rtl_dir)
    for path in files:
        if not path.is_file():
            error(f"{path} not found")
    entries = design["bench"]["plusargs"]
    if args.only:
        entries = [entry for entry in entries if run_name(entry) in args.only]
        if len(entries) != len(set(args.only)):
            error(f"design.json has no bench entry named {', '.join(args.only)}")
    if not entries:
        error("design.json names no bench run")
    say(f"{len(entries)} runs at clk_smp {args.period} ns, sources from {rtl_dir or ROOT / 'rtl'}, {version}")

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
