#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

import groups

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LIB = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SCOPE = ["power_top", "bench", "dut"]
TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')


class CheckFailed(Exception):
    pass


def design():
    return json.loads((ROOT / "design.json").read_text())


def run(command, log, cwd=None, env=None):
    env = dict(os.environ, TMPDIR="/tmp", **(env or {}))
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd, env=env)
    if result.returncode:
        raise CheckFailed(f"{Path(command[0]).name} exited with {result.returncode}, see {log}")
    return Path(log).read_text()


def yosys(commands, name, build):
    script = build / f"{name}.ys"
    script.write_text("\n".join(commands) + "\n")
    run(["yosys", "-q", "-s", str(script)], build / f"{name}.log")


def netlist_pins(netlist, build):
    """{instance: {pin: [net names or a constant]}}, with nets named as the simulator's dump names them."""
    top = design()["top"]
    commands = [f"read_liberty -lib {CELL_LIB}"]
    commands += [f"read_liberty -lib {KIT}/sg13g2_sram/lib/{macro}_typ_1p20V_25C.lib" for macro in design()["macros"]]
    commands += [f"read_verilog {netlist}", f"hierarchy -top {top}", f"write_json {build}/netlist.json"]
    yosys(commands, "netlist", build)
    module = json.loads((build / "netlist.json").read_text())["modules"][top]

    labels = {}
    for name, info in module["netnames"].items():
        bits = info["bits"]
        for index, bit in enumerate(bits):
            label = name if len(bits) == 1 else f"{name}[{index + info.get('offset', 0)}]"
            labels.setdefault(bit, []).append(label)

    pins = {}
    for cell, info in module["cells"].items():
        for pin, bits in info["connections"].items():
            for index, bit in enumerate(bits):
                name = pin if len(bits) == 1 else f"{pin}[{index}]"
                pins.setdefault(cell, {})[name] = [bit] if isinstance(bit, str) else labels.get(bit, [])
    return pins


def parse(text):
    """Nested lists of a SAIF file's tokens."""
    stack = [[]]
    text = re.sub(r"//[^\n]*", "", text)
    for token in TOKEN.findall(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    return next(item for item in stack[0] if isinstance(item, list))


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# OpenSTA takes an escaped dot literally, so the dots of flattened names stay bare
def escape(name):
    return re.sub(r"([^A-Za-z0-9_.])", r"\\\1", name)


def read_nets(path):
    """Duration, time scale and {net: {T0, T1, TX, TC}} of the design's scope in the simulator's SAIF file."""
    tree = parse(Path(path).read_text())
    header = {item[0]: item[1:] for item in tree if isinstance(item, list) and item[0] != "INSTANCE"}
    scope = tree
    for name in SCOPE:
        found = [item for item in scope if isinstance(item, list) and item[:2] == ["INSTANCE", name]]
        if not found:
            raise CheckFailed(f"{path} has no scope {'/'.join(SCOPE)}")
        scope = found[0]
    nets = {}
    for item in scope:
        if isinstance(item, list) and item[0] == "NET":
            for net in item[1:]:
                nets[unescape(net[0])] = {field[0]: int(field[1]) for field in net[1:]}
    return int(header["DURATION"][0]), " ".join(header["TIMESCALE"]), nets


def write_pin_saif(activity, pins, path):
    """Moves each net's activity onto the cell pins on it, since OpenSTA annotates pins, not nets."""
    duration, timescale, nets = read_nets(activity)
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )",
             f"(TIMESCALE {timescale})", f"(DURATION {duration})"]
    lines += [f"(INSTANCE {name}" for name in SCOPE]
    lines.append("(NET")
    for net, fields in nets.items():
        lines.append(f"({escape(net)} (T0 {fields['T0']}) (T1 {fields['T1']}) (TX {fields.get('TX', 0)}) (TC {fields['TC']}))")
    lines.append(")")
    missing = 0
    total = 0
    for cell, connections in pins.items():
        entries = []
        for pin, names in connections.items():
            total += 1
            if names in (["0"], ["1"]):
                high = duration if names == ["1"] else 0
                entries.append(f"({escape(pin)} (T0 {duration - high}) (T1 {high}) (TX 0) (TC 0))")
                continue
            known = [name for name in names if name in nets]
            if not known:
                missing += 1
                continue
            fields = nets[known[0]]
            entries.append(f"({escape(pin)} (T0 {fields['T0']}) (T1 {fields['T1']}) (TX {fields.get('TX', 0)}) (TC {fields['TC']}))")
        if entries:
            lines += [f"(INSTANCE {escape(cell)}", "(NET", *entries, ")", ")"]
    lines += [")"] * len(SCOPE) + [")"]
    Path(path).write_text("\n".join(lines) + "\n")
    return total, missing


def build_bench(netlist, build, bench_files, trace):
    bench = design()["bench"]
    cells = build / "cells.v"
    yosys([f"read_liberty -ignore_miss_func {CELL_LIB}", f"write_verilog -noattr {cells}"], "cells", build)
    models = [cells, ROOT / "tests" / "scan_shift" / "clock_gate_cells.v"]
    models += [KIT / "sg13g2_sram" / "verilog" / f"{macro}.v" for macro in design()["macros"]]
    models.append(KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    sources = [ROOT / path for path in bench_files or bench["files"]]
    for path in sources:
        if not path.is_file():
            raise CheckFailed(f"bench file {path} is missing")

    objects = build / f"obj_{trace}"
    run(["verilator", "--binary", "--timing", f"--trace-{trace}", "--trace-underscore", "-j", "3",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "--top-module", "power_top",
         "--Mdir", str(objects), *[f"-I{ROOT / path}" for path in bench["inc"]],
         str(HERE / "trace.vlt"), str(HERE / "power_top.sv"), *map(str, sources), str(netlist), *map(str, models)],
        build / f"verilator_{trace}.log")
    return objects / "Vpower_top"


# the bench reads its cases from the project's root
def run_bench(binary, name, activity, period, build):
    log = build / f"{activity.name}.log"
    output = run([str(binary), f"+test={name}", f"+period_ns={period}", f"+activity={activity}"], log, cwd=ROOT)
    lines = [line for line in output.splitlines() if line.startswith("BENCH ")]
    if lines[-1:] != ["BENCH PASS"]:
        raise CheckFailed(f"bench run test={name} on the netlist did not pass, see {log}")
    print(f"test={name}: bench passed on the netlist, activity in {activity}")


def simulate(netlist, build, runs, period, bench_files):
    binary = build_bench(netlist, build, bench_files, "saif")
    for name in runs:
        run_bench(binary, name, build / f"{name}.net.saif", period, build)


def measure(name, build, args, pins):
    activity = build / f"{name}.saif"
    total, missing = write_pin_saif(build / f"{name}.net.saif", pins, activity)
    if missing > 0.05 * total:
        raise CheckFailed(f"test={name}: {missing} of {total} cell pins have no activity in the dump")

    env = {"POWER_ODB": str(Path(args.odb).resolve()), "POWER_SPEF": str(Path(args.spef).resolve()),
           "POWER_SAIF": str(activity), "POWER_SDC": str(ROOT / args.sdc), "POWER_SCOPE": "/".join(SCOPE),
           "POWER_MACROS": " ".join(design()["macros"])}
    if args.groups:
        env["POWER_INSTANCES"] = str(build / f"{name}.instances")
    log = build / f"{name}.power.log"
    output = run(["openroad", "-no_init", "-no_splash", "-exit", str(HERE / "power.tcl")], log, cwd=ROOT, env=env)
    annotation = (activity.parent / f"{activity.name}.annotation").read_text()
    unannotated = re.search(r"unannotated\s+(\d+)", annotation)
    annotated = sum(int(count) for count in re.findall(r"^\s*(?:saif|vcd|user|constant)\s+(\d+)", annotation, re.M))
    figures = re.search(r"POWER total_w (\S+) macro_w (\S+) macros (\d+) standard_cell_w (\S+)", output)
    if not figures or not unannotated:
        raise CheckFailed(f"test={name}: no power figures in {log}")
    if int(unannotated.group(1)) > 0.05 * (annotated + int(unannotated.group(1))):
        raise CheckFailed(f"test={name}: {unannotated.group(1)} pins unannotated in {log}")
    if int(figures.group(3)) != args.sram_count:
        raise CheckFailed(f"test={name}: {figures.group(3)} SRAM instances in the database, not {args.sram_count}")
    power = float(figures.group(4))
    print(f"test={name}: standard cells {power * 1e3:.3f} mW (total {float(figures.group(1)) * 1e3:.3f} mW, "
          f"SRAMs {float(figures.group(2)) * 1e3:.3f} mW), {missing} of {total} pins without activity")
    return power


def report_groups(args, build, runs, power, netlist, period):
    loads = list(runs)
    try:
        graph = groups.Netlist(build / "netlist.json", design()["top"])
        shares, gate_of, branch, domain = groups.partition(graph)
        instances = {load: groups.read_instances(build / f"{runs[load]}.instances") for load in loads}
        table = {load: groups.group_power(shares, instances[load]) for load in loads}
        for load in loads:
            cells = sum(value for group, value in table[load].items() if group != "SRAM macros")
            if abs(cells - power[load]) > 0.002 * power[load]:
                raise CheckFailed(f"test={runs[load]}: groups add up to {cells * 1e3:.3f} mW, "
                                  f"not {power[load] * 1e3:.3f} mW")
        types = {load: groups.read_types(build / f"{runs[load]}.instances") for load in loads}
        delays = groups.delay_text(loads, graph, groups.delay_classes(graph), instances, types)

        binary = build_bench(netlist, build, args.bench, "vcd")
        activity = {}
        for load in loads:
            dump = build / f"{runs[load]}.net.vcd"
            run_bench(binary, runs[load], dump, period, build)
            activity[load] = groups.vcd_activity(dump, graph, gate_of, SCOPE)
            dump.unlink()
    except groups.GroupsFailed as error:
        raise CheckFailed(str(error))

    text = groups.group_text(loads, table) + "\n" + delays + "\n"
    text += groups.gate_text(loads, gate_of, branch, domain, instances, activity)
    (build / "groups.txt").write_text(text)
    print(text, end="")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/sbc/views/sbc.v")
    parser.add_argument("--odb", default="build/sbc/final.odb")
    parser.add_argument("--spef", default="build/signoff/sbc/parasitics/typ_1p20V_25C.spef")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--build", default="build/ownchecks/power")
    parser.add_argument("--bench", nargs="+", help="bench files in place of design.json's")
    parser.add_argument("--sram-count", type=int, default=4)
    parser.add_argument("--idle-limit", type=float, default=0.15)
    parser.add_argument("--partial-limit", type=float, default=0.40)
    parser.add_argument("--reuse-activity", action="store_true", help="use the dumps of an earlier run")
    parser.add_argument("--swap-idle-full", action="store_true", help="exchange the idle and full-load activity")
    parser.add_argument("--groups", action="store_true",
                        help="also report power by unit, clock level and clock gate, with each gate's use")
    args = parser.parse_args()
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    runs = {"full": "workload", "partial": "partial", "idle": "idle"}
    if args.swap_idle_full:
        runs["full"], runs["idle"] = runs["idle"], runs["full"]
        print("fault: idle and full-load activity exchanged")

    try:
        netlist = Path(args.netlist).resolve()
        for path in (netlist, Path(args.odb), Path(args.spef), ROOT / args.sdc):
            if not path.is_file():
                raise CheckFailed(f"{path} is missing")
        period = design()["clocks"][0]["period_ns"]
        if not (args.reuse_activity and all((build / f"{name}.net.saif").is_file() for name in runs.values())):
            simulate(netlist, build, list(runs.values()), period, args.bench)
        pins = netlist_pins(netlist, build)
        power = {load: measure(name, build, args, pins) for load, name in runs.items()}
        if args.groups:
            report_groups(args, build, runs, power, netlist, period)
    except CheckFailed as error:
        print(f"power: FAIL: {error}")
        return 1

    failed = False
    print(f"{'load':8} {'run':10} {'mW':>9} {'of full':>8} {'limit':>6}")
    for load, limit in (("full", None), ("partial", args.partial_limit), ("idle", args.idle_limit)):
        ratio = power[load] / power["full"] if power["full"] > 0 else float("inf")
        over = limit is not None and not ratio <= limit
        failed |= over
        print(f"{load:8} {runs[load]:10} {power[load] * 1e3:9.3f} {ratio:8.1%} {'' if limit is None else f'{limit:.0%}':>6}"
              f"{'  over' if over else ''}")
    print(f"power: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
