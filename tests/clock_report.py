#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]


def measure(corner, mode, sdc, args, build):
    sdc = list(sdc) + list(args.extra_sdc)
    env = dict(os.environ, CLOCK_CORNER=corner, CLOCK_ODB=str(Path(args.odb).resolve()),
               CLOCK_SPEF=str(Path(args.spef_dir).resolve() / f"{corner}.spef"),
               CLOCK_SDC=" ".join(str((ROOT / path).resolve()) for path in sdc),
               CLOCK_MACROS=" ".join(json.loads((ROOT / "design.json").read_text())["macros"]))
    log = build / f"{mode}_{corner}.log"
    with open(log, "w") as out:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(ROOT / "tests" / "clock_report.tcl")],
                                stdout=out, stderr=subprocess.STDOUT, cwd=ROOT, env=env)
    text = log.read_text()
    if result.returncode or not text.rstrip().endswith("DONE"):
        raise RuntimeError(f"{mode} {corner}: openroad exited with {result.returncode}, see {log}")

    clocks = {}
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["CLOCK"]:
            clocks[words[1]] = dict(zip(words[2::2], map(float, words[3::2])), macros={})
        elif words[:1] == ["MACRO"]:
            clocks[words[1]]["macros"][words[2]] = float(words[6])
    slews = [(words[1], float(words[2]), float(words[4])) for words in map(str.split, text.splitlines())
             if words[:1] == ["SLEW"]]
    limits = {words[1]: float(words[2]) for words in map(str.split, text.splitlines()) if words[:1] == ["LIMIT"]}
    trees = {}
    for words in map(str.split, text.splitlines()):
        if words[:1] == ["TREE"]:
            trees[words[1]] = dict(zip(words[2::2], words[3::2]))
    delay_cells = [int(words[1]) for words in map(str.split, text.splitlines()) if words[:1] == ["DELAYCELLS"]]
    if not clocks:
        raise RuntimeError(f"{mode} {corner}: no clock measured, see {log}")
    if sorted(trees) != ["cfg_clk", "core_clk"] or len(delay_cells) != 1:
        raise RuntimeError(f"{mode} {corner}: no tree structure read, see {log}")
    if limits and not slews:
        raise RuntimeError(f"{mode} {corner}: clock slew limits set but no clock pin read, see {log}")
    return clocks, slews, limits, trees, delay_cells[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default="build/sbc/final.odb")
    parser.add_argument("--spef-dir", default="build/signoff/sbc/parasitics", help="CORNER.spef for each corner")
    parser.add_argument("--config", default="signoff/sbc.toml", help="the modes and their SDC files")
    parser.add_argument("--build", default="build/ownchecks/clock_report")
    parser.add_argument("--max-skew", type=float, default=0.30, help="ns, registers of the judged clock")
    parser.add_argument("--skew-clock", default="core_clk")
    parser.add_argument("--skew-corner", default="slow_1p08V_125C")
    parser.add_argument("--skew-mode", default="func")
    parser.add_argument("--max-insertion", type=float, help="ns, latest register")
    parser.add_argument("--tap-early", type=float, nargs=2, default=[0.3, 0.5], metavar=("LEAST", "MOST"),
                        help="ns that each SRAM clock pin leads the mean register arrival")
    parser.add_argument("--extra-sdc", nargs="*", default=[], help="read after each mode's SDC files")
    parser.add_argument("--tap-corner", default="slow_1p08V_125C")
    parser.add_argument("--tap-mode", default="func")
    args = parser.parse_args()
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    failures = []
    try:
        modes = tomllib.loads((ROOT / args.config).read_text())["mode"]
        for path in [Path(args.odb)] + [Path(args.spef_dir) / f"{corner}.spef" for corner in CORNERS]:
            if not path.is_file():
                raise RuntimeError(f"{path} is missing")
        results = {(mode["name"], corner): measure(corner, mode["name"], mode["sdc"], args, build)
                   for mode in modes for corner in CORNERS}
    except (RuntimeError, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"clock_report: FAIL: {error}")
        return 1

    print(f"{'mode':6} {'corner':16} {'clock':9} {'registers':>9} {'min':>7} {'mean':>7} {'max':>7} {'skew':>7}  (ns)")
    for (mode, corner), (clocks, *_) in results.items():
        for name, clock in clocks.items():
            print(f"{mode:6} {corner:16} {name:9} {int(clock['registers']):9d} {clock['min']:7.3f} {clock['mean']:7.3f} "
                  f"{clock['max']:7.3f} {clock['skew']:7.3f}")
            judged = (mode, corner, name) == (args.skew_mode, args.skew_corner, args.skew_clock)
            if judged and clock["skew"] > args.max_skew:
                failures.append(f"{mode} {corner} {name}: skew {clock['skew']:.3f} ns over {args.max_skew}")
            if args.max_insertion is not None and clock["max"] > args.max_insertion:
                failures.append(f"{mode} {corner} {name}: insertion {clock['max']:.3f} ns over {args.max_insertion}")

    print(f"\nSRAM clock pins, ns ahead of the mean register arrival (judged in {args.tap_mode} at {args.tap_corner}, "
          f"{args.tap_early[0]} to {args.tap_early[1]})")
    tapped = 0
    for (mode, corner), (clocks, *_) in results.items():
        for name, clock in clocks.items():
            for pin, early in sorted(clock["macros"].items()):
                judged = (mode, corner) == (args.tap_mode, args.tap_corner)
                tapped += judged
                outside = judged and not args.tap_early[0] <= early <= args.tap_early[1]
                print(f"{mode:6} {corner:16} {name:9} {pin:40} {early:7.3f}{'  outside' if outside else ''}")
                if outside:
                    failures.append(f"{mode} {corner} {pin}: {early:.3f} ns early, outside {args.tap_early}")
    if not tapped:
        failures.append(f"no SRAM clock pin measured in {args.tap_mode} at {args.tap_corner}")

    for (mode, corner), (_, slews, limits, *_) in results.items():
        if not limits:
            failures.append(f"{mode} {corner}: the SDC sets no clock-path slew limit")
            continue
        for name in sorted(set(next(iter(results.values()))[0]) - set(limits)):
            failures.append(f"{mode} {corner}: the SDC sets no clock-path slew limit on {name}")
        over = [(pin, slew, limit) for pin, slew, limit in slews if slew > limit]
        worst = max(slews, key=lambda item: item[1] - item[2])
        print(f"\n{mode} {corner}: {len(slews)} clock-tree pins, limits {limits}, worst {worst[0]} {worst[1]:.3f} ns")
        for pin, slew, limit in over:
            failures.append(f"{mode} {corner} {pin}: clock slew {slew:.3f} ns over {limit}")

    # the tree is the same in every mode and corner
    trees, delay_cells = next(iter(results.values()))[3:]
    print(f"\n{'clock':9} {'buffers ahead':>13} {'below gates':>11} {'gates':>5} {'chains':>6}  gate depth  register depth")
    for name, tree in sorted(trees.items()):
        print(f"{name:9} {tree['buffers_ahead']:>13} {tree['buffers_below']:>11} {tree['gates']:>5} {tree['chains']:>6}  "
              f"{tree['gate_depths']:>10}  {tree['register_depths']:>14}")
        if int(tree["chains"]):
            failures.append(f"{name}: {tree['chains']} buffers ahead of the gates only delay the next buffer")
        if "," in tree["gate_depths"]:
            failures.append(f"{name}: clock gates at depths {tree['gate_depths']}")
        if "," in tree["register_depths"]:
            failures.append(f"{name}: registers at depths {tree['register_depths']}")
    print(f"hold delay cells: {delay_cells}")

    print()
    for failure in failures[:40]:
        print(f"fail: {failure}")
    if len(failures) > 40:
        print(f"fail: {len(failures) - 40} more")
    print(f"clock_report: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
