#!/usr/bin/env python3
# Spare cells of a netlist

import argparse
import os
import sys

HEADER = ["instance", "master", "role", "cluster", "x_um", "y_um"]
ROLES = ("gate", "flop", "tie")


class SpareError(Exception):
    pass


# Read the spare list that the spares step writes
def read_list(path):
    if not os.path.isfile(path):
        raise SpareError(f"cannot read the spare list {path}")
    with open(path) as stream:
        text = stream.read()
    if not text.endswith("\n"):
        raise SpareError(f"{path} does not end with a whole line")
    lines = text[:-1].split("\n")
    if lines[0].split("\t") != HEADER:
        raise SpareError(f"{path} line 1 is not the header of a spare list")
    spares = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(HEADER) or fields[2] not in ROLES or not fields[0].startswith("spare_"):
                raise ValueError
            int(fields[3])
            float(fields[4])
            float(fields[5])
        except ValueError:
            raise SpareError(f"cannot read {path} line {number}: {line[:120]}")
        if fields[0] in spares:
            raise SpareError(f"{path} line {number} gives {fields[0]} a second time")
        spares[fields[0]] = {"master": fields[1], "role": fields[2], "cluster": int(fields[3])}
    return spares


def count_roles(spares):
    return ", ".join(f"{sum(1 for spare in spares.values() if spare['role'] == role)} {role}s" for role in ROLES)


# Judge each listed spare in a netlist
# A gate or flop must have every input on a net that a listed tie drives and
# no load on its outputs, so that no spare is a sink of a clock tree or
# reaches the function. Returns one line for each fault.
def faults(spares, netlist, is_output, is_clock_pin):
    found = []

    def named(where):
        instance, pin = where
        return f"port {pin}" if instance is None else f"{instance} {pin}"

    for name, spare in spares.items():
        cell = netlist.cells.get(name)
        if cell is None:
            found.append(f"spare {name} is missing")
            continue
        if cell != spare["master"]:
            found.append(f"spare {name} is a {cell}, listed as {spare['master']}")
        if spare["role"] == "tie":
            continue
        connected = dict(netlist.pins[name])
        if spare["role"] == "flop" and not any(is_clock_pin(cell, pin) for pin in connected):
            found.append(f"spare flop {name} has no clock pin connected")
        for pin, net in connected.items():
            if is_output(cell, pin):
                loads = [named(load) for load in netlist.loads.get(net, [])]
                if loads:
                    found.append(f"spare {name} output {pin} is loaded by {', '.join(sorted(loads)[:3])}")
                continue
            driver = netlist.driver.get(net)
            if driver and driver[0] in spares and spares[driver[0]]["role"] == "tie":
                continue
            source = named(driver) if driver else "nothing"
            if is_clock_pin(cell, pin):
                found.append(f"spare {name} has a clock, {pin} on {net} is driven by {source}")
            else:
                found.append(f"spare {name} input {pin} on {net} is driven by {source}, not a listed tie")
    return found


# Judge the spares of a netlist on their own
def main():
    parser = argparse.ArgumentParser(description="Check the listed spare cells of a flat netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spares", required=True, help="spare list of the layout")
    options = parser.parse_args()

    import power_table

    def verdict(text):
        print(f"spares: {text}", flush=True)

    try:
        spares = read_list(options.spares)
        netlist = power_table.read_netlist(options.netlist)
    except (SpareError, power_table.NetlistError) as problem:
        verdict(f"FAIL, {problem}")
        sys.exit(1)
    verdict(f"{options.spares}: {len(spares)} listed, {count_roles(spares)}")
    verdict(f"netlist {options.netlist}: {len(netlist.cells)} instances")
    found = faults(spares, netlist, power_table.is_output, power_table.is_clock_pin)
    for line in found[:20]:
        verdict(f"MISS {line}")
    if found:
        verdict(f"FAIL, {len(found)} {'fault' if len(found) == 1 else 'faults'} of listed spares")
        sys.exit(1)
    verdict("PASS, every listed spare is present with its inputs tied and its outputs open")


if __name__ == "__main__":
    main()
