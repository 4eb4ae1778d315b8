#!/usr/bin/env python3
# Memory macro access count

import argparse
import hashlib
import json
import math
import os
import re
import sys
import time
import tomllib

PREFIX = "macro_access"
KINDS = ("write", "read", "idle", "other")


class CheckError(Exception):
    pass


def say(text):
    print(f"{PREFIX}: {text}", flush=True)


def need_file(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError(f"{what} {path or '(not given)'} is missing")


# Liberty when expressions
# Grammar: or := and (('|' | '+') and)*, and := unary (('&' | '*') unary)*,
# unary := '!' unary | atom "'"*, atom := NAME | 0 | 1 | '(' or ')'.

def parse_when(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!&*|+()']|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_and()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while peek() in ("&", "*"):
            take()
            node = ("and", node, parse_unary())
        return node

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        node = parse_atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_atom():
        token = take() if peek() is not None else None
        if token == "(":
            node = parse_or()
            if peek() != ")":
                raise CheckError(f"unbalanced when condition \"{text}\"")
            take()
            return node
        if token in ("0", "1"):
            return ("const", token == "1")
        if token and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_\[\]]*", token):
            return ("pin", token)
        raise CheckError(f"unparsed when condition \"{text}\"")

    node = parse_or()
    if peek() is not None:
        raise CheckError(f"unparsed when condition \"{text}\"")
    return node


def when_pins(node):
    if node[0] == "pin":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(when_pins(child) for child in node[1:]))


def when_value(node, state):
    kind = node[0]
    if kind == "pin":
        return state[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return not when_value(node[1], state)
    if kind == "and":
        return when_value(node[1], state) and when_value(node[2], state)
    return when_value(node[1], state) or when_value(node[2], state)


# Probability of a condition with each pin taken on its own
# This is how the power analysis weights a condition from the pins' duties.
def when_probability(node, duty):
    kind = node[0]
    if kind == "pin":
        return duty[node[1]]
    if kind == "const":
        return 1.0 if node[1] else 0.0
    if kind == "not":
        return 1.0 - when_probability(node[1], duty)
    left = when_probability(node[1], duty)
    right = when_probability(node[2], duty)
    if kind == "and":
        return left * right
    return left + right - left * right


# Liberty reading

def group_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise CheckError("unbalanced braces in a Liberty file")


def scalar_power(block, kind, path, pin):
    match = re.search(kind + r"\s*\(\s*\"?scalar\"?\s*\)\s*\{\s*values\s*\(\s*\"?\s*([-+0-9.eE]+)\s*\"?\s*\)\s*;", block)
    if not match:
        raise CheckError(f"{path}: pin {pin} has an internal_power group without a scalar {kind}")
    return float(match.group(1))


def read_liberty(path):
    need_file(path, "Liberty file")
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    cell = re.search(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text)
    if not cell:
        raise CheckError(f"{path}: no cell group")

    # Find the energy unit in pJ
    load = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(pf|ff)\s*\)", text, re.I)
    volt = re.search(r"voltage_unit\s*:\s*\"?([0-9.]+)\s*(m?V)\"?", text)
    if not load or not volt:
        raise CheckError(f"{path}: no capacitive_load_unit or voltage_unit")
    farads = float(load.group(1)) * (1.0 if load.group(2).lower() == "pf" else 1e-3)
    volts = float(volt.group(1)) * (1.0 if volt.group(2) == "V" else 1e-3)
    unit_pj = farads * volts * volts

    ports = {}
    for port in ("A", "B"):
        pin = f"{port}_CLK"
        found = re.search(r"\bpin\s*\(\s*\"?" + pin + r"\"?\s*\)\s*\{", text)
        if not found:
            continue
        block = text[found.start():group_end(text, found.end() - 1)]
        conditions = []
        for group in re.finditer(r"internal_power\s*\(\s*\)\s*\{", block):
            body = block[group.start():group_end(block, group.end() - 1)]
            when = re.search(r"\bwhen\s*:\s*\"([^\"]*)\"", body)
            if not when:
                raise CheckError(f"{path}: pin {pin} has an internal_power group without a when condition")
            rise = scalar_power(body, "rise_power", path, pin) * unit_pj
            fall = scalar_power(body, "fall_power", path, pin) * unit_pj
            if fall != 0.0:
                raise CheckError(f"{path}: pin {pin} has falling-edge energy under \"{when.group(1)}\", "
                                 "which a count at rising edges leaves out")
            conditions.append({"when": " ".join(when.group(1).split()), "node": parse_when(when.group(1)),
                               "rise_pj": rise, "fall_pj": fall})
        if not conditions:
            raise CheckError(f"{path}: pin {pin} has no internal_power conditions")
        enables = sorted(set().union(*(when_pins(condition["node"]) for condition in conditions)))
        ports[port] = {"clock": pin, "enables": enables, "conditions": conditions}
    if not ports:
        raise CheckError(f"{path}: no A_CLK or B_CLK pin")
    return cell.group(1), ports


# Trace reading
# Values settle at the end of each time step, as in the analysis's own
# activity count, and each port's state at a rising edge of its clock is the
# one settled before that step, since its enables come from registers on the
# same clock.

def read_trace(path, scope, ports_wanted, window):
    need_file(path, "trace")
    size = os.path.getsize(path)
    names = {}
    scopes = []
    ids = {}
    timescale = None
    with open(path, "r") as trace:
        line_number = 0
        words = []
        for line in trace:
            line_number += 1
            words += line.split()
            if not words or words[-1] != "$end":
                continue
            if words[0] == "$scope":
                scopes.append(words[2].replace("\\", ""))
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                if len(words) < 6:
                    raise CheckError(f"trace line {line_number} not parsed: {line.strip()}")
                full = ".".join(scopes + [words[4].replace("\\", "")])
                names.setdefault(words[3], []).append(full)
            elif words[0] == "$timescale":
                timescale = re.fullmatch(r"([0-9]+)\s*([munpf]?s)", "".join(words[1:-1]))
            elif words[0] == "$enddefinitions":
                break
            elif words[0] not in ("$date", "$version", "$comment"):
                raise CheckError(f"trace line {line_number} not parsed: {line.strip()}")
            words = []
        else:
            raise CheckError("trace has no $enddefinitions")
        if not timescale:
            raise CheckError("trace has no $timescale")
        scale_ns = int(timescale.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[timescale.group(2)]

        # Map the wanted pins to their codes
        prefix = scope + "."
        for code, full_names in names.items():
            for full in full_names:
                if full.startswith(prefix):
                    ids[full[len(prefix):]] = code
        missing = []
        for key, port in ports_wanted.items():
            instance = key[0]
            for pin in [port["clock"]] + port["enables"]:
                if f"{instance}.{pin}" not in ids:
                    missing.append(f"{instance}.{pin}")
        if missing:
            raise CheckError(f"pin missing from the trace: {', '.join(missing[:6])}"
                             + (f" and {len(missing) - 6} more" if len(missing) > 6 else ""))

        # Group the ports by clock code
        by_clock = {}
        for key, port in ports_wanted.items():
            instance = key[0]
            codes = tuple(ids[f"{instance}.{pin}"] for pin in port["enables"])
            entry = {"key": key, "codes": codes, "states": {}, "edges": 0, "unknown_edges": 0}
            by_clock.setdefault(ids[f"{instance}.{port['clock']}"], []).append(entry)
        watched = set(by_clock)
        for entries in by_clock.values():
            for entry in entries:
                watched.update(entry["codes"])

        settled = {code: "x" for code in watched}
        changes = {}
        step_time = None
        last_time = 0
        from_ns, to_ns = window
        next_report = 0.1
        consumed = 0

        def settle(step):
            for code, value in changes.items():
                before = settled[code]
                if value == "1" and before != "1" and code in by_clock and step is not None:
                    stamp = step * scale_ns
                    if from_ns < stamp <= to_ns:
                        for entry in by_clock[code]:
                            state = tuple(settled[enable] for enable in entry["codes"])
                            entry["states"][state] = entry["states"].get(state, 0) + 1
                            entry["edges"] += 1
                            if before != "0":
                                entry["unknown_edges"] += 1
            for code, value in changes.items():
                settled[code] = value
            changes.clear()

        for line in trace:
            line_number += 1
            consumed += len(line)
            if consumed > next_report * size:
                say(f"read {round(next_report * 100)}% of the trace")
                next_report += 0.1
            text = line.strip()
            if not text:
                continue
            head = text[0]
            if head == "#":
                if not text[1:].isdigit():
                    raise CheckError(f"trace line {line_number} not parsed: {text}")
                settle(step_time)
                step_time = int(text[1:])
                last_time = step_time
            elif head in "01xzXZ":
                code = text[1:]
                if not code:
                    raise CheckError(f"trace line {line_number} not parsed: {text}")
                if code in watched:
                    changes[code] = head.lower()
            elif head in "bBrR":
                parts = text.split()
                if len(parts) != 2:
                    raise CheckError(f"trace line {line_number} not parsed: {text}")
                if parts[1] in watched:
                    raise CheckError(f"trace line {line_number}: pin {parts[1]} is not one bit")
            elif text in ("$dumpvars", "$end", "$dumpall", "$dumpon", "$dumpoff") or text.startswith("$comment"):
                continue
            else:
                raise CheckError(f"trace line {line_number} not parsed: {text}")
        settle(step_time)

    results = {}
    for entries in by_clock.values():
        for entry in entries:
            results[entry["key"]] = entry
    return results, last_time * scale_ns


# Activity of the power analysis

def read_activity(path, pins):
    need_file(path, "activity file")
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}\s*$')
    wanted = set(pins)
    found = {}
    with open(path) as activity:
        for line in activity:
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line)
            if not match:
                raise CheckError(f"activity line not parsed: {line.strip()}")
            name = match.group(1).replace("\\", "")
            if name in wanted:
                found[name] = (float(match.group(2)), float(match.group(3)))
    missing = sorted(wanted - set(found))
    if missing:
        raise CheckError(f"activity file has no figure for {', '.join(missing[:4])}")
    return found


def read_instances(path, cells):
    need_file(path, "instance power table")
    rows = {}
    total_mw = 0.0
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header[:6] != expected:
            raise CheckError(f"instance power table {path} has the columns {header}, not {expected}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                total_mw += float(fields[5]) * 1e3
                if fields[1] in cells:
                    rows[fields[0]] = {"cell": fields[1], "total_mw": float(fields[5]) * 1e3}
            except (IndexError, ValueError):
                raise CheckError(f"instance power table line {number} not parsed: {line.strip()[:120]}")
    if not rows:
        raise CheckError(f"instance power table {path} lists no memory macro")
    return rows, total_mw


def read_report(path):
    need_file(path, "sign-off report")
    report = json.load(open(path))
    figures = report.get("figures", {})
    for name in ("power_mw", "workload_ns"):
        if not isinstance(figures.get(name), (int, float)):
            raise CheckError(f"sign-off report {path} has no {name}")
    return figures["power_mw"], figures["workload_ns"], report.get("inputs", {})


# Sources that the analysis's run was made from
# The trace comes from the checkout's RTL and bench, so the analysis must
# have judged the same files.
def check_sources(inputs):
    checked = 0
    for name, digest in sorted(inputs.items()):
        if not name.endswith(".sv"):
            continue
        if not os.path.isfile(name) or hashlib.sha256(open(name, "rb").read()).hexdigest() != digest:
            raise CheckError(f"the sign-off report was made from another {name} than the checkout's, "
                             "so the power analysis must be run again")
        checked += 1
    return checked


def read_window(path):
    need_file(path, "activity run command")
    command = open(path).read()
    start = re.search(r"\+so_from_ns=([0-9.eE+-]+)", command)
    end = re.search(r"\+so_to_ns=([0-9.eE+-]+)", command)
    return (float(start.group(1)) if start else 0.0, float(end.group(1)) if end else math.inf)


def read_finish(path):
    need_file(path, "bench log")
    finish = None
    for line in open(path, errors="replace"):
        match = re.match(r"\s*([0-9.]+) us\s+test \S+ finished", line)
        if match:
            finish = float(match.group(1)) * 1e3
    if finish is None:
        raise CheckError(f"bench log {path} has no 'test ... finished' line")
    return finish


# Keys and power goal of the sign-off configuration
# Included files add their goals, as in the sign-off command.
def read_config(path):
    need_file(path, "sign-off configuration")
    with open(path, "rb") as config:
        data = tomllib.load(config)
    keys = {cell: float(value) for cell, value in data.get("power", {}).get("macro_mw", {}).items()}
    goals = list(data.get("goal", []))
    macros = [macro["name"] for macro in data.get("macro", [])]
    includes = data.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        need_file(include, "included configuration")
        with open(include, "rb") as stream:
            included = tomllib.load(stream)
        goals += included.get("goal", [])
        macros += [macro["name"] for macro in included.get("macro", [])]
    limits = [goal["max"] for goal in goals if goal.get("figure") == "power_mw" and "max" in goal]
    return keys, min(limits) if limits else None, macros


def read_expected(path):
    need_file(path, "expected counts")
    expected = {}
    for number, line in enumerate(open(path), start=1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 5 or words[3] not in KINDS + ("edges",) or not words[4].isdigit():
            raise CheckError(f"expected counts line {number} not parsed: {line.strip()}")
        expected.setdefault((words[0], words[2]), {"cell": words[1]})[words[3]] = int(words[4])
    return expected


# Keys for the sign-off configuration
# A key adds one figure to every instance of a macro, so it carries the
# difference of one instance, and only where the instances agree.
def propose_keys(instances, spread_limit, floor_mw):
    by_cell = {}
    for name, row in instances.items():
        by_cell.setdefault(row["cell"], []).append(row["difference_mw"])
    keys = {}
    notes = []
    for cell, differences in sorted(by_cell.items()):
        mean = sum(differences) / len(differences)
        spread = (max(differences) - min(differences)) / abs(mean) if mean else math.inf
        if mean <= 0:
            notes.append(f"{cell}: {mean:+.4f} mW an instance, so no key, since a key only ever adds")
        elif mean < floor_mw:
            notes.append(f"{cell}: {mean:+.4f} mW an instance, below the {floor_mw:.3f} mW floor, so no key")
        elif spread > spread_limit:
            notes.append(f"{cell}: the {len(differences)} instances differ by {100 * spread:.2f}% "
                         f"(more than {100 * spread_limit:.0f}%), so no key; their difference stays in the "
                         "corrected total alone")
        else:
            keys[cell] = round(mean, 4)
            notes.append(f"{cell}: {len(differences)} instance(s) within {100 * spread:.3f}%, "
                         f"key {keys[cell]:.4f} mW an instance")
    return keys, notes


def classify(entry, port):
    tally = {kind: 0 for kind in KINDS}
    energy = 0.0
    instance, name = entry["key"]
    for state, number in sorted(entry["states"].items()):
        if any(value not in "01" for value in state):
            raise CheckError(f"state {' '.join(f'{pin}={value}' for pin, value in zip(port['enables'], state))} "
                             f"at {number} edge(s) of port {name} of {instance} is unknown and matches no when "
                             "condition")
        values = {pin: value == "1" for pin, value in zip(port["enables"], state)}
        matches = [condition for condition in port["conditions"] if when_value(condition["node"], values)]
        if len(matches) != 1:
            raise CheckError(f"state {state_text(values)} at {number} edge(s) of port {name} of {instance} "
                             f"matches {len(matches)} when conditions"
                             + (f" ({'; '.join(match['when'] for match in matches)})" if matches else ""))
        energy += number * matches[0]["rise_pj"]
        enable = values.get(f"{name}_MEN", False)
        write = values.get(f"{name}_WEN", False)
        read = values.get(f"{name}_REN", False)
        if not enable:
            tally["idle"] += number
        elif write and not read:
            tally["write"] += number
        elif read and not write:
            tally["read"] += number
        else:
            tally["other"] += number
    tally["energy_pj"] = energy
    return tally


def state_text(values):
    return " & ".join(("" if value else "!") + pin for pin, value in values.items())


def main():
    parser = argparse.ArgumentParser(description="Count memory macro accesses at each port's own clock.")
    parser.add_argument("--trace", required=True, help="trace of the macros' clock and enable pins")
    parser.add_argument("--bench-log", required=True, help="log of the bench run that wrote the trace")
    parser.add_argument("--liberty", nargs="+", required=True, help="typical Liberty file of each macro")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the sign-off run")
    parser.add_argument("--activity", required=True, help="activity/activity.tcl of the same run")
    parser.add_argument("--activity-command", help="activity/run.log.cmd of the same run, for its window")
    parser.add_argument("--report", required=True, help="report.json of the same run")
    parser.add_argument("--config", required=True, help="sign-off configuration with the power goal and keys")
    parser.add_argument("--scope", default="pkda_tb.dut", help="scope of the design in the trace")
    parser.add_argument("--expect", help="counts that the trace must give, a line each")
    parser.add_argument("--counts-out", help="file to write this trace's counts to, in the form that --expect reads")
    parser.add_argument("--spread", type=float, default=0.01, help="largest spread of a key's instances")
    parser.add_argument("--key-tolerance", type=float, default=0.005, help="share a key may differ by")
    parser.add_argument("--key-floor-mw", type=float, default=0.002, help="smallest key and tolerance")
    parser.add_argument("--workload-tolerance", type=float, default=0.01, help="share the spans may differ by")
    parser.add_argument("--write-keys", action="store_true", help="print the keys as TOML lines")
    args = parser.parse_args()

    try:
        return count(args)
    except CheckError as error:
        say(f"FAIL {error}")
        return 1
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        say(f"FAIL cannot read an input: {error}")
        return 1


def count(args):
    started = time.time()

    # Read the Liberty conditions
    cells = {}
    for path in args.liberty:
        cell, ports = read_liberty(path)
        cells[cell] = ports
        say(f"{cell}: " + ", ".join(f"{port['clock']} with {len(port['conditions'])} conditions on "
                                    f"{' '.join(port['enables'])}" for port in ports.values()))

    # Find the macros of the analysis
    keys, limit_mw, macros = read_config(args.config)
    if limit_mw is None:
        raise CheckError(f"{args.config} sets no power_mw goal")
    if not macros:
        raise CheckError(f"{args.config} lists no macro")
    unread = sorted(set(macros) - set(cells))
    if unread:
        raise CheckError(f"no Liberty file given for the macro {', '.join(unread)}")
    instances, table_mw = read_instances(args.instances, set(macros))
    power_mw, workload_ns, inputs = read_report(args.report)
    say(f"analysis: power_mw {power_mw:.4f} mW, instance table {table_mw:.4f} mW, "
        f"workload {workload_ns / 1e3:.3f} us, {len(instances)} macro instances")
    if inputs:
        say(f"analysis made from the checkout's sources ({check_sources(inputs)} SystemVerilog files compared)")
    wanted = {}
    for name, row in sorted(instances.items()):
        for port, spec in cells[row["cell"]].items():
            wanted[(name, port)] = spec

    # Count the trace
    window = read_window(args.activity_command) if args.activity_command else (0.0, math.inf)
    finish_ns = read_finish(args.bench_log)
    say(f"counting {args.trace} from {window[0]:.3f} ns" + ("" if math.isinf(window[1]) else f" to {window[1]:.3f} ns"))
    counts, end_ns = read_trace(args.trace, args.scope, wanted, window)
    span_ns = min(end_ns, window[1]) - window[0]
    say(f"trace ends at {end_ns / 1e3:.3f} us, the bench finished at {finish_ns / 1e3:.3f} us")
    if end_ns < finish_ns:
        raise CheckError(f"the trace ends at {end_ns / 1e3:.3f} us, before the workload finished at "
                         f"{finish_ns / 1e3:.3f} us")
    if abs(span_ns - workload_ns) > args.workload_tolerance * workload_ns:
        raise CheckError(f"the counted span {span_ns / 1e3:.3f} us differs from the analysis's workload "
                         f"{workload_ns / 1e3:.3f} us by more than {100 * args.workload_tolerance:.0f}%")

    # Weight each condition as the analysis does
    # The analysis takes each enable pin's duty over the run as the chance
    # that it is high at an edge, and multiplies them as if independent.
    activity = read_activity(args.activity, [f"{name}.{pin}" for (name, port), spec in wanted.items()
                                             for pin in [spec["clock"]] + spec["enables"]])
    rows = []
    for (name, port), spec in sorted(wanted.items()):
        tally = classify(counts[(name, port)], spec)
        counted_mw = tally["energy_pj"] * 1e-12 / (span_ns * 1e-9) * 1e3
        density = activity[f"{name}.{spec['clock']}"][0]
        duty = {pin: activity[f"{name}.{pin}"][1] for pin in spec["enables"]}
        analysis_mw = sum(when_probability(condition["node"], duty) * (condition["rise_pj"] + condition["fall_pj"]) / 2
                          for condition in spec["conditions"]) * density * 1e-12 * 1e3
        rows.append({"instance": name, "port": port, "edges": counts[(name, port)]["edges"],
                     "unknown_edges": counts[(name, port)]["unknown_edges"], "tally": tally,
                     "counted_mw": counted_mw, "analysis_mw": analysis_mw})

    # Write the counts for a comparison with another trace
    if args.counts_out:
        with open(args.counts_out, "w") as out:
            out.write(f"# Counts of {args.trace} at each port's own clock\n# instance cell port kind count\n")
            for row in rows:
                cell = instances[row["instance"]]["cell"]
                out.write(f"{row['instance']} {cell} {row['port']} edges {row['edges']}\n")
                for kind in KINDS:
                    out.write(f"{row['instance']} {cell} {row['port']} {kind} {row['tally'][kind]}\n")
        say(f"counts of {len(rows)} ports written to {args.counts_out}")

    # Compare with the expected counts
    if args.expect:
        misses = 0
        expected = read_expected(args.expect)
        for (name, port), wanted_counts in sorted(expected.items()):
            found = [row for row in rows if row["instance"] == name and row["port"] == port]
            if not found or instances[name]["cell"] != wanted_counts["cell"]:
                raise CheckError(f"no port {port} of a {wanted_counts['cell']} {name} was counted")
            for kind in ("edges",) + KINDS:
                got = found[0]["edges"] if kind == "edges" else found[0]["tally"][kind]
                if got != wanted_counts.get(kind, 0):
                    misses += 1
                    say(f"MISS {name} port {port}: {got} {kind}, expected {wanted_counts.get(kind, 0)}")
        if misses:
            raise CheckError(f"{misses} counts differ from {args.expect}")
        say(f"all counts of {len(expected)} ports as {args.expect} expects")

    # Per port
    say("per port at its own clock; analysis is the access part as the analysis weights it")
    say(f"{'instance':50s} {'port':4s} {'edges':>8s} {'write':>8s} {'read':>8s} {'idle':>8s} {'other':>6s} "
        f"{'counted_mw':>10s} {'analysis_mw':>11s} {'diff_mw':>8s}")
    for row in rows:
        tally = row["tally"]
        say(f"{row['instance']:50s} {row['port']:4s} {row['edges']:8d} {tally['write']:8d} {tally['read']:8d} "
            f"{tally['idle']:8d} {tally['other']:6d} {row['counted_mw']:10.4f} {row['analysis_mw']:11.4f} "
            f"{row['counted_mw'] - row['analysis_mw']:+8.4f}")
        if row["unknown_edges"]:
            say(f"note: {row['unknown_edges']} edges of port {row['port']} of {row['instance']} rose from an "
                "unknown value")

    # Per instance
    say("per instance; analysis is the instance table's figure, without any key")
    say(f"{'instance':50s} {'cell':32s} {'analysis_mw':>11s} {'access_mw':>9s} {'counted_mw':>10s} "
        f"{'corrected_mw':>12s}")
    for name, row in sorted(instances.items()):
        own = [port for port in rows if port["instance"] == name]
        row["access_mw"] = sum(port["analysis_mw"] for port in own)
        row["counted_mw"] = sum(port["counted_mw"] for port in own)
        row["difference_mw"] = row["counted_mw"] - row["access_mw"]
        row["corrected_mw"] = row["total_mw"] - row["access_mw"] + row["counted_mw"]
        say(f"{name:50s} {row['cell']:32s} {row['total_mw']:11.4f} {row['access_mw']:9.4f} {row['counted_mw']:10.4f} "
            f"{row['corrected_mw']:12.4f}")

    # Keys that the analysis can carry
    fresh, notes = propose_keys(instances, args.spread, args.key_floor_mw)
    for note in notes:
        say(f"key {note}")
    if args.write_keys:
        print(f"# Macro access differences an instance, generated by make macro_access_keys")
        for cell, value in sorted(fresh.items()):
            print(f"macro_mw.{cell} = {value:.4f}")
        say(f"keys written in {time.time() - started:.1f} s")
        return 0

    # Check that the analysis carries the configuration's keys
    configured_mw = sum(keys.get(row["cell"], 0.0) for row in instances.values())
    carried_mw = power_mw - table_mw
    if abs(carried_mw - configured_mw) > max(1e-4 * power_mw, 0.001):
        raise CheckError(f"the report's power_mw is {carried_mw:+.4f} mW over its instance table, the keys of "
                         f"{args.config} add {configured_mw:.4f} mW, so the report is of another configuration")

    # Corrected total
    difference = sum(row["difference_mw"] for row in instances.values())
    corrected = table_mw + difference
    say(f"corrected total {corrected:.4f} mW = instance table {table_mw:.4f} mW {difference:+.4f} mW of counted "
        f"accesses; power_mw with the keys {power_mw:.4f} mW leaves {corrected - power_mw:+.4f} mW to this check")

    # Compare the configuration's keys with the count
    stale = []
    for cell in sorted(set(keys) | set(fresh)):
        have = keys.get(cell)
        want = fresh.get(cell)
        if have is None or want is None:
            have_text = "none" if have is None else f"{have:.4f} mW"
            want_text = "none" if want is None else f"{want:.4f} mW"
            say(f"key {cell}: configured {have_text}, counted {want_text}, STALE")
            stale.append(f"{cell} configured {have_text}, counted {want_text}")
            continue
        tolerance = max(args.key_tolerance * abs(want), args.key_floor_mw)
        state = "agrees" if abs(have - want) <= tolerance else "STALE"
        say(f"key {cell}: configured {have:.4f} mW, counted {want:.4f} mW, {state} (tolerance {tolerance:.4f} mW)")
        if state != "agrees":
            stale.append(f"{cell} configured {have:.4f} mW, counted {want:.4f} mW")

    say(f"done in {time.time() - started:.1f} s")
    if corrected > limit_mw:
        raise CheckError(f"corrected total {corrected:.4f} mW is over the goal of {limit_mw:.1f} mW")
    if stale:
        raise CheckError(f"macro_mw keys of {args.config} differ from the count: {'; '.join(stale)}")
    say(f"PASS corrected total {corrected:.4f} mW (at most {limit_mw:.1f} mW), {len(fresh)} keys agree with the count")
    return 0


if __name__ == "__main__":
    sys.exit(main())
