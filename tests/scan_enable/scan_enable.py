#!/usr/bin/env python3
# Every scan flop's enable must be the scan_en port through buffers alone, or a
# spare's tie-low, so that functional mode never selects a scan data input.
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s()]+)?\s*\)")
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d+$")
BUFFER = re.compile(r"sg13g2_buf_\d+$")
OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}


def read_netlist(path):
    text = Path(path).read_text()
    cells = {}
    drivers = {}
    for cell_type, name, body in INSTANCE.findall(text):
        pins = {pin: net for pin, net in PIN.findall(body) if net}
        cells[name] = (cell_type, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
    if not cells:
        raise SystemExit(f"scan_enable: FAIL no cells read from {path}")
    return cells, drivers


def source_of(net, cells, drivers):
    depth = 0
    while True:
        if net == "scan_en":
            return "port", depth, net
        if net not in drivers:
            return "undriven", depth, net
        name, pin = drivers[net]
        cell_type, pins = cells[name]
        if BUFFER.match(cell_type) and "A" in pins:
            net = pins["A"]
            depth += 1
            continue
        if cell_type == "sg13g2_tielo" and name.startswith("spare_"):
            return "spare tie", depth, net
        return f"{cell_type} {name}", depth, net


def plant(cells, drivers):
    # the fault run: one functional flop's enable taken from its own data input
    for name, (cell_type, pins) in sorted(cells.items()):
        if SCAN_FLOP.match(cell_type) and not name.startswith("spare_") and "D" in pins:
            pins["SCE"] = pins["D"]
            print(f"scan_enable: fault planted, {name} SCE from its D net {pins['D']}")
            return
    raise SystemExit("scan_enable: FAIL no flop to plant the fault on")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plant-fault", action="store_true")
    args = parser.parse_args()

    cells, drivers = read_netlist(args.netlist)
    if args.plant_fault:
        plant(cells, drivers)

    flops = 0
    spares = 0
    deepest = 0
    problems = []
    for name, (cell_type, pins) in sorted(cells.items()):
        if not SCAN_FLOP.match(cell_type):
            continue
        flops += 1
        if "SCE" not in pins:
            problems.append(f"{name}: no scan enable connected")
            continue
        kind, depth, net = source_of(pins["SCE"], cells, drivers)
        if kind == "port":
            deepest = max(deepest, depth)
        elif kind == "spare tie":
            spares += 1
        else:
            problems.append(f"{name}: scan enable from {kind} (net {net}, after {depth} buffers)")

    for problem in problems[:20]:
        print(f"scan_enable: {problem}")
    print(f"scan_enable: {flops} scan flops, {flops - spares - len(problems)} enabled by scan_en through at most "
          f"{deepest} buffers, {spares} spares tied low, {len(problems)} otherwise")
    if flops == 0 or problems:
        print("scan_enable: FAIL")
        sys.exit(1)
    print("scan_enable: PASS")


if __name__ == "__main__":
    main()
