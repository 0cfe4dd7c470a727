#!/usr/bin/env python3
"""Finds nets of the release database that the new cones can reuse.

The patched RTL's netlist and the release netlist are simulated together on
random values at their cut points (register, clock gate and SRAM outputs, and
ports). A net of a new cone whose values equal those of a release net is taken
from the release database, so the copied cone stops there. Sign-off's
equivalence check proves the result.

    cut_points.py RELEASE_SYNTH REVISION_SYNTH RELEASE_NETLIST COMPARE_REPORT OUT [PROVED [REFUSED]]

Without PROVED, every matching pair in the whole fan-in is written, for the
proof (cut_proof.tcl). With it, only proved pairs that are not in REFUSED are
used, and OUT lists the cut points nearest to the endpoints.
"""

import os
import random
import re
import sys

LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
BITS = 16384
MASK = (1 << BITS) - 1
# A net that is almost constant on random values, such as a wide compare, can
# match an unequal one, so such nets are never taken.
RARE = BITS // 100
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl|.*lgcp|sighold)|^RM_")


def functions(path):
    """Output pin functions of the combinational cells, as Python expressions."""
    text = open(path).read()
    table = {}
    starts = [match for match in re.finditer(r"\n  cell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
    for index, cell in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[cell.end():end]
        for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?output\"?\s*;[^{}]*?"
                               r"function\s*:\s*\"([^\"]+)\"", body, re.S):
            expression = pin.group(2).replace("!", " ~").replace("*", " & ").replace("+", " | ")
            if not SEQUENTIAL.match(cell.group(1)):
                table.setdefault(cell.group(1), {})[pin.group(1)] = expression
    return table


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s+(sg13g2_\w+|RM_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", text, re.M | re.S):
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^\s\)]+)\s*\)", match.group(3)):
            pins[pin.group(1)] = plain(pin.group(2))
        cells[plain(match.group(2))] = (match.group(1), pins)
    return cells


def simulate(cells, table, leaf_value):
    """Drivers of the combinational nets, and a function that gives a net's values."""
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if master in table and pin in table[master]:
                driver[net] = (name, pin)
    values = {}

    def value(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            if top not in driver:
                values[top] = leaf_value(top)
                stack.pop()
                continue
            name, pin = driver[top]
            master, pins = cells[name]
            inputs = {p: n for p, n in pins.items() if p not in table[master]}
            waiting = [n for n in inputs.values() if n not in values]
            if waiting:
                stack.extend(waiting)
                continue
            scope = {p: values[n] for p, n in inputs.items()}
            values[top] = eval(table[master][pin], {"MASK": MASK}, scope) & MASK
            stack.pop()
        return values[net]

    return driver, value


def cut_names(cells):
    """Outputs of registers, clock gates and SRAMs, named by their cell and pin."""
    names = {}
    for name, (master, pins) in cells.items():
        if SEQUENTIAL.match(master):
            for pin, net in pins.items():
                if pin in ("Q", "Q_N", "GCLK") or pin.startswith("A_DOUT") or pin.startswith("B_DOUT"):
                    names[net] = f"{name}/{pin}"
    return names


def main():
    release_synth, revision_synth, release_netlist, compare_report, out = sys.argv[1:6]
    proved = None
    if len(sys.argv) > 6:
        proved = {tuple(line.split()) for line in open(sys.argv[6]) if line.strip()}
    if len(sys.argv) > 7:
        proved -= {tuple(line.split()) for line in open(sys.argv[7]) if line.strip()}
    table = functions(os.path.join(os.environ["PDK_ROOT"], LIBERTY))
    table["sg13g2_tiehi"] = {"L_HI": "MASK"}
    table["sg13g2_tielo"] = {"L_LO": "0"}
    release = netlist(release_synth)
    revision = netlist(revision_synth)
    database_nets = set()
    for master, pins in netlist(release_netlist).values():
        database_nets.update(pins.values())

    random.seed(1)
    values = {}

    def leaf(names):
        def value(net):
            key = names.get(net, "port " + net)
            if key not in values:
                values[key] = random.getrandbits(BITS)
            return values[key]
        return value

    release_driver, release_value = simulate(release, table, leaf(cut_names(release)))
    revision_driver, revision_value = simulate(revision, table, leaf(cut_names(revision)))

    # release nets by value, kept only where the database has them, and none that
    # the new netlist's cut points already give
    by_value = {}
    for net in release_driver:
        if net in database_nets:
            value = release_value(net)
            if RARE < bin(value).count("1") < BITS - RARE:
                by_value.setdefault(value, []).append(net)

    # fan-in of the changed endpoints and of the new registers' D pins
    stack = []
    for line in open(compare_report):
        fields = line.split()
        if len(fields) != 2 or fields[0] not in ("changed", "new"):
            continue
        if fields[0] == "changed":
            cell, _, pin = fields[1].rpartition(".")
        else:
            cell, pin = fields[1], "D"
        stack.append(revision[cell][1][pin])
    rows = []
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net not in revision_driver:
            continue
        seen.add(net)
        offered = by_value.get(revision_value(net), [])
        if proved is None:
            rows.extend(f"{net} {old}" for old in offered[:4])
        else:
            offered = [old for old in offered if (net, old) in proved]
            if offered:
                rows.append(f"{net} {offered[0]}")
                continue
        name, _ = revision_driver[net]
        master, pins = revision[name]
        stack.extend(n for p, n in pins.items() if p not in table[master])
    with open(out, "w") as handle:
        handle.write("\n".join(sorted(rows)) + "\n")
    if proved is None:
        print(f"cut points: {len(rows)} candidate pairs")
    else:
        cone = len({revision_driver[net][0] for net in seen if net in revision_driver}) - len(rows)
        print(f"cut points: {len(rows)} nets taken from the release database, {cone} cells left in the new cones")


if __name__ == "__main__":
    main()
