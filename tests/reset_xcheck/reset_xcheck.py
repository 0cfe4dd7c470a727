#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LIB = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")


class CheckFailed(Exception):
    pass


def run(command, log):
    env = dict(os.environ, TMPDIR="/tmp")
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=env)
    if result.returncode:
        raise CheckFailed(f"{command[0]} exited with {result.returncode}, see {log}")


def untie_reset(netlist, port, build):
    """A copy of the netlist in which the flop that drives an output port has RESET_B tied high."""
    design = json.loads((ROOT / "design.json").read_text())
    read = [f"read_liberty -lib {CELL_LIB}"]
    read += [f"read_liberty -lib {KIT}/sg13g2_sram/lib/{macro}_typ_1p20V_25C.lib" for macro in design["macros"]]
    read += [f"read_verilog {netlist}", f"hierarchy -top {design['top']}"]

    script = build / "netlist.ys"
    script.write_text("\n".join(read + [f"write_json {build}/netlist.json"]) + "\n")
    run(["yosys", "-q", "-s", str(script)], build / "netlist.log")
    module = json.loads((build / "netlist.json").read_text())["modules"][design["top"]]

    drivers = {}
    for name, cell in module["cells"].items():
        for pin, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][pin]:
                    drivers[bit] = name
    bit = module["ports"][port]["bits"][0]
    while bit in drivers and BUFFER.match(module["cells"][drivers[bit]]["type"]):
        bit = module["cells"][drivers[bit]]["connections"]["A"][0]
    flop = drivers.get(bit)
    if flop is None or "RESET_B" not in module["cells"][flop]["connections"]:
        raise CheckFailed(f"{port} is not driven by a flop with RESET_B")

    copy = build / "untied_reset.v"
    script = build / "untie.ys"
    script.write_text("\n".join(read + [f"connect -port {flop} RESET_B 1'b1", f"write_verilog -noattr {copy}"]) + "\n")
    run(["yosys", "-q", "-s", str(script)], build / "untie.log")
    print(f"fault: RESET_B of {flop} ({module['cells'][flop]['type']}, drives {port}) tied high in {copy}")
    return copy


def simulate(netlist, build):
    design = json.loads((ROOT / "design.json").read_text())
    models = [KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v", KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"]
    models += [KIT / "sg13g2_sram" / "verilog" / f"{macro}.v" for macro in design["macros"]]
    models.append(KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")

    program = build / "reset_xcheck.vvp"
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_xcheck_tb", "-o", str(program),
         str(HERE / "reset_xcheck_tb.sv"), str(netlist), *map(str, models)], build / "iverilog.log")

    log = build / "simulation.log"
    result = subprocess.run(["vvp", "-n", str(program)], capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    print(result.stdout, end="")
    if result.returncode:
        raise CheckFailed(f"vvp exited with {result.returncode}, see {log}")
    verdicts = [line for line in result.stdout.splitlines() if line.startswith("RESET XCHECK ")]
    if not verdicts:
        raise CheckFailed(f"no verdict in {log}")
    return verdicts == ["RESET XCHECK PASS"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/sbc/views/sbc.v")
    parser.add_argument("--build", default="build/ownchecks/reset_xcheck")
    parser.add_argument("--untie-reset", metavar="PORT", help="simulate a copy in which the flop driving PORT has no reset")
    args = parser.parse_args()
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist).resolve()

    try:
        if not netlist.is_file():
            raise CheckFailed(f"netlist {netlist} is missing")
        if args.untie_reset:
            netlist = untie_reset(netlist, args.untie_reset, build)
        passed = simulate(netlist, build)
    except CheckFailed as error:
        print(f"reset_xcheck: FAIL: {error}")
        return 1
    print(f"reset_xcheck: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
