#!/usr/bin/env python3
import argparse
import concurrent.futures
import fnmatch
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
CELL_MODEL = HERE / "sg13g2_slgcp_1.sv"
GATED_REGISTER = HERE / "gated_register.sv"
WORKTREE = "worktree"
ENGINES = {"pdr": "abc pdr", "smtbmc": "smtbmc z3"}
OPTIONS = {"scan": ("free", "0"), "engine": tuple(ENGINES), "gates": ("latch", "enable"), "hints": ("on", "off")}
FLOPS = ("$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$sdff", "$sdffe", "$sdffce")
ENVIRONMENT = {**os.environ, "TMPDIR": "/tmp"}

CLOCK_TOGGLE = """module clock_toggle (output reg clk);
  initial clk = 1'b0;
  always @($global_clock) clk <= !clk;
endmodule
"""

CELL_STUB = """(* blackbox *)
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);
endmodule
"""

MACROS = """`ifdef SEARCH
`define hint(stage, condition)
`define outputs(condition) assert (condition);
`else
`define hint(stage, condition) \\
  if ((stage) < `STAGE) assume (condition); else if ((stage) == `STAGE) assert (condition);
`define outputs(condition) `hint(FINAL, condition)
`endif
"""


class SetupError(Exception):
    pass


def git(*args):
    result = subprocess.run(["git", "-C", str(ROOT), *args], capture_output=True, text=True)
    if result.returncode != 0:
        raise SetupError(f"git {' '.join(args)}: {result.stderr.strip() or 'failed'}")
    return result.stdout


def read_table(path):
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) < 3:
            raise SetupError(f"{path.name} line {number}: expected unit, reference and candidate")
        row = {"unit": fields[0], "reference": fields[1], "candidate": fields[2], "scan": "free",
               "engine": "pdr", "gates": "latch", "hints": "off", "depth": 14, "differ": ""}
        for option in fields[3:]:
            key, _, value = option.partition("=")
            if key in OPTIONS and value not in OPTIONS[key]:
                raise SetupError(f"{path.name} line {number}: {key} must be one of {', '.join(OPTIONS[key])}")
            if key == "depth" and not value.isdigit():
                raise SetupError(f"{path.name} line {number}: depth must be a number")
            if key not in row or key in ("unit", "reference", "candidate") or not value:
                raise SetupError(f"{path.name} line {number}: unknown option {option}")
            row[key] = int(value) if key == "depth" else value
        rows.append(row)
    if not rows:
        raise SetupError(f"{path.name} holds no proof")
    return rows


# sources of one side

def wrappers():
    return {path.stem for path in HERE.glob("*.sv")
            if re.search(rf"^module\s+{path.stem}\b", path.read_text(), re.M)
            and path not in (CELL_MODEL, GATED_REGISTER)}


def strip_comments(text):
    return re.sub(r"//[^\n]*", "", text)


class Side:
    def __init__(self, revision):
        self.revision = revision
        if revision == WORKTREE:
            self.files = {path.stem: path.read_text() for path in sorted((ROOT / "rtl").glob("*.sv"))}
        else:
            git("rev-parse", "--verify", "--quiet", f"{revision}^{{commit}}")
            names = git("ls-tree", "--name-only", revision, "rtl/").split()
            self.files = {Path(name).stem: git("show", f"{revision}:{name}")
                          for name in names if name.endswith(".sv")}
        if not self.files:
            raise SetupError(f"no RTL at {revision}")

    def text(self, module):
        if module in self.files:
            return self.files[module]
        if module in wrappers():
            return (HERE / f"{module}.sv").read_text()
        raise SetupError(f"module {module} has no file at {self.revision}")

    def closure(self, unit):
        known = set(self.files) | wrappers()
        found = []
        pending = [unit]
        while pending:
            module = pending.pop()
            if module in found:
                continue
            found.append(module)
            text = strip_comments(self.text(module))
            for other in known - set(found):
                if re.search(rf"^\s*{other}\s+(#\s*\(|\w+\s*\()", text, re.M):
                    pending.append(other)
        return found


def rename(text, modules, suffix):
    for module in modules:
        text = re.sub(rf"\b{module}\b", module + suffix, text)
    return text


# parameters that the top level gives the unit

def top_parameters(side, unit):
    text = strip_comments(side.text("sbc"))
    values = dict(re.findall(r"parameter\s+int\s+(\w+)\s*=\s*(\d+)", text))
    found = set()
    for body in re.findall(rf"^\s*{unit}\s*#\s*\((.*?)\)\s*\w+\s*\(", text, re.M | re.S):
        pairs = []
        for name, value in re.findall(r"\.(\w+)\s*\(\s*([^()]+?)\s*\)", body):
            value = values.get(value, value)
            if not re.fullmatch(r"-?\d+", value):
                raise SetupError(f"sbc.sv gives {unit} parameter {name} = {value}, which is not a number")
            pairs.append((name, value))
        found.add(tuple(pairs))
    if len(found) > 1:
        raise SetupError(f"sbc.sv instantiates {unit} with different parameters")
    return dict(found.pop()) if found else {}


def yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], capture_output=True, text=True,
                            env=ENVIRONMENT)
    if result.returncode != 0:
        raise SetupError(f"yosys failed, see {os.path.relpath(log, ROOT)}")


# ports and registers from an elaboration of one side

def elaborate(directory, top, files, parameters):
    overrides = " ".join(f"-G {name}={value}" for name, value in parameters.items())
    netlist = directory / f"{top}.json"
    yosys(f"read_slang --threads 1 --top {top} {overrides} {' '.join(str(f) for f in files)}; "
          f"hierarchy -top {top}; proc; flatten; opt_clean; write_json {netlist}", directory / f"{top}.log")
    module = json.loads(netlist.read_text())["modules"][top]
    ports = {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}
    names = {}
    for name, net in module["netnames"].items():
        if not net.get("hide_name"):
            names.setdefault(tuple(net["bits"]), name)
    registers = {}
    for cell in module["cells"].values():
        if cell["type"] in FLOPS:
            name = names.get(tuple(cell["connections"]["Q"]))
            if name:
                registers[name] = (len(cell["connections"]["Q"]), cell["type"] in ("$dff", "$dffe"))
    return ports, registers


def hierarchical(instance, name):
    if not all(re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])*", part) for part in name.split(".")):
        return None
    return f"{instance}.{name}"


def declaration(name, width):
    return f"logic {'[' + str(width - 1) + ':0] ' if width > 1 else ''}{name}"


def write_miter(path, unit, ports, parameters, matched, hints, properties, final, row):
    toggled = row["gates"] == "latch"
    inputs = [(name, width) for name, (direction, width) in ports.items()
              if direction == "input" and not (toggled and name == "clk")]
    outputs = [(name, width) for name, (direction, width) in ports.items() if direction == "output"]
    lines = [MACROS.replace("FINAL", str(final)), "module equivalence_miter ("]
    lines.append(",\n".join(f"  input {declaration(name, width)}" for name, width in inputs))
    lines += [");", ""]
    for name, value in parameters.items():
        lines.append(f"  localparam int {name} = {value};")
    if toggled:
        lines.append("  logic clk;")
    lines.append("  logic first = 1'b1;")
    for name, width in outputs:
        lines.append(f"  {declaration('reference_' + name, width)};")
        lines.append(f"  {declaration('candidate_' + name, width)};")
    lines.append("")
    if toggled:
        lines += ["  clock_toggle u_clock (.clk(clk));", ""]
    overrides = ", ".join(f".{name}({value})" for name, value in parameters.items())
    for instance, module in (("reference", f"{unit}_reference"), ("candidate", unit)):
        connections = [f".{name}({name})" for name, (direction, _) in ports.items() if direction == "input"]
        connections += [f".{name}({instance}_{name})" for name, _ in outputs]
        lines.append(f"  {module} {'#(' + overrides + ') ' if overrides else ''}{instance} (")
        lines.append(",\n".join(f"    {connection}" for connection in connections))
        lines += ["  );", ""]
    lines += ["  always_ff @(posedge clk) begin", "    first <= 1'b0;", "  end", ""]
    lines.append("  always_comb begin")
    if row["scan"] == "0":
        lines.append("    assume (!scan_en);")
    lines.append("    if (first) begin")
    if "rst_n" in ports:
        lines.append("      assume (!rst_n);")
    for name in matched:
        lines.append(f"      assume ({hierarchical('reference', name)} == {hierarchical('candidate', name)});")
    lines.append("    end else begin")
    for name in hints:
        lines.append(f"      `hint(1, {hierarchical('reference', name)} == {hierarchical('candidate', name)})")
    for name, _ in outputs:
        lines.append(f"      `outputs(reference_{name} == candidate_{name})")
    lines += ["    end", "  end", ""]
    if properties:
        lines.append(properties.rstrip() + "\n")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# With gates=enable every register behind a clock gate becomes an enable register
# on the gate's clock, which gated_register.sv shows to be exact. The gated clock
# may drive nothing else, and every register must end on the one clock.

def ungate(source, target):
    design = json.loads(source.read_text())
    module = design["modules"]["equivalence_miter"]
    cells = module["cells"]
    clock = module["ports"]["clk"]["bits"][0]
    free = 1 + max(b for net in module["netnames"].values() for b in net["bits"] if isinstance(b, int))
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] == "sg13g2_slgcp_1":
            pins = cell["connections"]
            if pins["CLK"] != [clock]:
                raise SetupError(f"clock gate {name} is not on clk")
            cells[name] = {"hide_name": 1, "type": "$or", "attributes": {},
                           "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1",
                                          "Y_WIDTH": "1"},
                           "port_directions": {"A": "input", "B": "input", "Y": "output"},
                           "connections": {"A": pins["GATE"], "B": pins["SCE"], "Y": [free]}}
            gates[pins["GCLK"][0]] = free
            free += 1
    for name, cell in cells.items():
        pins = cell["connections"]
        if cell["type"] in ("$dff", "$aldff") and pins["CLK"][0] in gates:
            pins["EN"] = [gates[pins["CLK"][0]]]
            pins["CLK"] = [clock]
            cell["type"] += "e"
            cell["parameters"]["EN_POLARITY"] = "1"
            cell["port_directions"]["EN"] = "input"
        elif cell["type"] in FLOPS or cell["type"].startswith("$dlatch"):
            if cell["type"].startswith("$dlatch") or pins["CLK"] != [clock]:
                raise SetupError(f"register {name} is not on clk")
        for port, bits in pins.items():
            if cell["port_directions"].get(port) == "input" and any(bit in gates for bit in bits):
                raise SetupError(f"a gated clock reaches {name}.{port}")
    for port in module["ports"].values():
        if any(bit in gates for bit in port["bits"]):
            raise SetupError("a gated clock reaches a port")
    design["modules"].pop("sg13g2_slgcp_1", None)
    target.write_text(json.dumps(design))
    return len(gates)


def prepare(row, build, edits):
    name = f"{row['unit']}-{row['reference']}-{row['candidate']}"
    directory = build / name
    if directory.exists():
        shutil.rmtree(directory)
    (directory / "reference").mkdir(parents=True)
    (directory / "candidate").mkdir(parents=True)
    reference = Side(row["reference"])
    candidate = Side(row["candidate"])
    unit = row["unit"]

    modules = candidate.closure(unit)
    others = set(modules) ^ set(reference.closure(unit))
    if others:
        raise SetupError(f"{unit} has other submodules at {row['reference']} ({', '.join(sorted(others))})")
    candidate_files = []
    reference_files = []
    for module in modules:
        path = directory / "candidate" / f"{module}.sv"
        path.write_text(candidate.text(module))
        candidate_files.append(path)
        path = directory / "reference" / f"{module}_reference.sv"
        path.write_text(rename(reference.text(module), modules, "_reference"))
        reference_files.append(path)
    for file_name, expression in edits:
        target = directory / "candidate" / file_name
        if not target.is_file():
            raise SetupError(f"edit of {file_name}, which the candidate of {unit} does not hold")
        before = target.read_text()
        subprocess.run(["sed", "-i", "-e", expression, str(target)], check=True)
        if target.read_text() == before:
            raise SetupError(f"edit {expression} changed nothing in {file_name}")
    model = directory / CELL_MODEL.name
    shutil.copy(CELL_MODEL, model)

    parameters = top_parameters(candidate, unit)
    if parameters != top_parameters(reference, unit):
        raise SetupError(f"sbc.sv gives {unit} other parameters at {row['reference']}")
    ports, registers = elaborate(directory, unit, candidate_files + [model], parameters)
    reference_ports, reference_registers = elaborate(directory, f"{unit}_reference", reference_files + [model],
                                                     parameters)
    if ports != reference_ports:
        raise SetupError(f"{unit} has other ports at {row['reference']}")
    if ports.get("clk") != ("input", 1):
        raise SetupError(f"{unit} has no clk input")
    if row["scan"] == "0" and "scan_en" not in ports:
        raise SetupError(f"{unit} has no scan_en input")

    # Registers without a reset start equal where both versions have them, under
    # the same name and width. Any other register starts free.
    common = sorted(name for name, register in registers.items()
                    if reference_registers.get(name) == register and hierarchical("x", name))
    matched = [name for name in common if registers[name][1]]
    (directory / "matched_registers.txt").write_text("".join(f"{name}\n" for name in matched))
    hints = []
    if row["hints"] == "on":
        differ = [pattern for pattern in row["differ"].split(",") if pattern]
        hints = [name for name in common if not any(fnmatch.fnmatchcase(name, p) for p in differ)]
        unused = [p for p in differ if not any(fnmatch.fnmatchcase(name, p) for name in common)]
        if unused:
            raise SetupError(f"differ pattern {', '.join(unused)} names no register of {unit}")
        (directory / "hints.txt").write_text("".join(f"{name}\n" for name in hints))

    properties_file = HERE / f"{unit}_properties.sv"
    properties = properties_file.read_text() if properties_file.is_file() else ""
    stages = [int(stage) for stage in re.findall(r"`hint\(\s*(\d+)\s*,", properties)]
    final = max(stages + [1 if hints else 0]) + 1
    miter = directory / "equivalence_miter.sv"
    write_miter(miter, unit, ports, parameters, matched, hints, properties, final, row)

    sources = reference_files + candidate_files + [miter]
    jobs = []
    # With hints, a bounded search without them runs beside the stages, because a
    # stage that fails on a hint can take long to find its trace.
    for stage in list(range(1, final + 1)) + (["search"] if final > 1 else []):
        defines = "-D SEARCH" if stage == "search" else f"-D STAGE={stage}"
        stage_directory = directory / (stage if stage == "search" else f"stage{stage}")
        stage_directory.mkdir()
        if row["gates"] == "latch":
            toggle = stage_directory / "clock_toggle.v"
            toggle.write_text(CLOCK_TOGGLE)
            script = (f"read_verilog -formal {toggle.name}\n"
                      f"read_slang --threads 1 {defines} --top equivalence_miter "
                      f"{' '.join(f.name for f in [model] + sources)}\n"
                      "prep -top equivalence_miter\n")
            files = [toggle, model] + sources
        else:
            stub = stage_directory / "sg13g2_slgcp_1_stub.sv"
            stub.write_text(CELL_STUB)
            flat = stage_directory / "flat.json"
            yosys(f"read_slang --threads 1 {defines} --top equivalence_miter "
                  f"{' '.join(str(f) for f in [stub] + sources)}; hierarchy -top equivalence_miter; proc; "
                  f"flatten; opt_clean; write_json {flat}", stage_directory / "flatten.log")
            model_json = stage_directory / "model.json"
            ungate(flat, model_json)
            script = "read_json model.json\nprep -top equivalence_miter\n"
            files = [model_json]
        config = stage_directory / "proof.sby"
        write_sby(config, row, script, files, stage == "search")
        jobs.append(config)
    return directory, jobs, modules


def write_sby(path, row, script, files, search=False):
    engine = "smtbmc" if search else row["engine"]
    options = [f"mode {'bmc' if search else 'prove'}", f"timeout {row['timeout']}"]
    if row["gates"] == "latch":
        options.append("multiclock on")
    if engine == "pdr":
        options.append("aigsmt z3")
    else:
        options.append(f"depth {row['depth']}")
    path.write_text("[options]\n" + "\n".join(options) + "\n\n"
                    f"[engines]\n{ENGINES[engine]}\n\n"
                    f"[script]\n{script}\n"
                    "[files]\n" + "\n".join(str(f) for f in files) + "\n")


def run_sby(config, timeout, stop=None):
    work = config.parent / "sby"
    log = config.parent / "sby.log"
    started = time.monotonic()
    status = "ERROR"
    if stop is None or not stop.is_set():
        with open(log, "w") as output:
            process = subprocess.Popen(["sby", "-j", "1", "-f", "-d", str(work), str(config)], cwd=config.parent,
                                       stdout=output, stderr=subprocess.STDOUT, env=ENVIRONMENT,
                                       start_new_session=True)
            while process.poll() is None:
                if (stop is not None and stop.is_set()) or time.monotonic() - started > timeout + 300:
                    os.killpg(process.pid, signal.SIGTERM)
                    process.wait()
                    break
                time.sleep(2)
        status_file = work / "status"
        if status_file.is_file():
            status = status_file.read_text().split()[0]
    if stop is not None and status not in ("PASS", "FAIL") and stop.is_set():
        status = "STOPPED"
    traces = sorted(work.glob("engine_*/trace*.vcd"))
    if stop is not None and status == "FAIL" and config.parent.name == "search":
        stop.set()
    return status, time.monotonic() - started, traces[0] if status == "FAIL" and traces else log


def verdict(label, engine, results, search=None):
    seconds = sum(result[1] for result in results) + (search[1] if search else 0)
    stages = f", {len(results)} stages" if len(results) > 1 else ""
    for status, _, path in results + ([search] if search else []):
        if status not in ("PASS", "FAIL", "UNKNOWN", "TIMEOUT", "STOPPED"):
            return f"{label}: FAIL (sby {status.lower()}, see {os.path.relpath(path, ROOT)})", False
    # A stage assumes the hints of the stages before it, so its trace counts only
    # when those passed. The search assumes no hint.
    for index, (status, _, path) in enumerate(results):
        if status == "FAIL" and all(result[0] == "PASS" for result in results[:index]):
            return f"{label}: FAIL ({engine}{stages}, {seconds:.0f} s, trace {os.path.relpath(path, ROOT)})", False
    if search and search[0] == "FAIL":
        return (f"{label}: FAIL (smtbmc z3 search, {seconds:.0f} s, trace {os.path.relpath(search[2], ROOT)})",
                False)
    undecided = [status.lower() for status, _, _ in results if status != "PASS"]
    if undecided:
        return f"{label}: UNDECIDED ({engine}{stages}, {undecided[0]} after {seconds:.0f} s)", False
    return f"{label}: PASS ({engine}{stages}, {seconds:.0f} s)", True


# every RTL file changed since the freeze needs a proof of each step

def unproved_changes(rows, freeze, covered):
    steps = []
    node = freeze
    while node not in [step[0] for step in steps]:
        candidates = {row["candidate"] for row in rows if row["reference"] == node}
        if not candidates:
            break
        if len(candidates) > 1:
            raise SetupError(f"proofs from {node} go to more than one candidate")
        steps.append((node, candidates.pop()))
        node = steps[-1][1]
    if node != WORKTREE:
        steps.append((node, WORKTREE))
    missing = []
    for reference, candidate in steps:
        before = Side(reference).files
        after = Side(candidate).files
        for module in sorted(set(before) | set(after)):
            if before.get(module) != after.get(module) and module not in covered.get((reference, candidate), ()):
                missing.append(f"rtl/{module}.sv changed from {reference} to {candidate} without a proof")
    return missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", type=Path, default=HERE / "proofs.txt")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "equivalence")
    parser.add_argument("--freeze", default="ad22dba")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each SBY run")
    parser.add_argument("--only", help="one proof, given as 'UNIT REFERENCE CANDIDATE [OPTION...]'")
    parser.add_argument("--edit", nargs=2, action="append", default=[], metavar=("FILE", "SED"),
                        help="sed expression applied to the candidate copy of FILE")
    args = parser.parse_args()
    build = Path(os.path.abspath(args.build))

    try:
        for tool in ("git", "yosys", "sby", "yosys-abc", "yosys-smtbmc", "z3"):
            if shutil.which(tool) is None:
                raise SetupError(f"{tool} not found")
        build.mkdir(parents=True, exist_ok=True)
        if args.only:
            table = build / "only.txt"
            table.write_text(args.only + "\n")
            rows = read_table(table)
        else:
            rows = read_table(args.table)
    except SetupError as error:
        print(f"equivalence: {error}")
        print("equivalence: FAIL")
        return 1
    for row in rows:
        row["timeout"] = args.timeout

    passed = True
    covered = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        if any(row["gates"] == "enable" for row in rows):
            directory = build / "gated_register"
            if directory.exists():
                shutil.rmtree(directory)
            directory.mkdir()
            files = [directory / "clock_toggle.v", CELL_MODEL, ROOT / "rtl" / "clock_gate.sv", GATED_REGISTER]
            files[0].write_text(CLOCK_TOGGLE)
            config = directory / "proof.sby"
            write_sby(config, {"timeout": args.timeout, "gates": "latch", "engine": "pdr"},
                      f"read_verilog -formal clock_toggle.v\nread_slang --threads 1 --top gated_register "
                      f"{' '.join(f.name for f in files[1:])}\nprep -top gated_register\n", files)
            status = run_sby(config, args.timeout)
            line, proved = verdict("gated_register (enable register model)", ENGINES["pdr"], [status])
            print(line, flush=True)
            passed &= proved

        prepared = {}
        for index, row in enumerate(rows):
            label = f"{row['unit']} {row['reference']} {row['candidate']}"
            covered.setdefault((row["reference"], row["candidate"]), set()).add(row["unit"])
            try:
                prepared[index] = prepare(row, build, args.edit)
                covered[(row["reference"], row["candidate"])].update(prepared[index][2])
            except (SetupError, subprocess.CalledProcessError) as error:
                print(f"{label}: FAIL (cannot run: {error})", flush=True)
                passed = False
        # The search of a row runs first, and a trace from it stops the stages.
        futures = {}
        stops = {}
        for index, (_, jobs, _) in prepared.items():
            stops[index] = threading.Event()
            futures[index] = [pool.submit(run_sby, config, args.timeout, stops[index])
                              for config in jobs[-1:] + jobs[:-1]]
        for index, stage_futures in futures.items():
            row = rows[index]
            label = f"{row['unit']} {row['reference']} {row['candidate']}"
            search = None
            if prepared[index][1][-1].parent.name == "search":
                results = []
                for future in stage_futures[1:]:
                    results.append(future.result())
                    if results[-1][0] == "FAIL" and all(result[0] == "PASS" for result in results[:-1]):
                        stops[index].set()
                if all(result[0] == "PASS" for result in results):
                    stops[index].set()
                search = stage_futures[0].result()
            else:
                results = [future.result() for future in stage_futures]
            line, proved = verdict(label, ENGINES[row["engine"]], results, search)
            print(line, flush=True)
            passed &= proved

    if not args.only:
        try:
            missing = unproved_changes(rows, args.freeze, covered)
        except SetupError as error:
            missing = [str(error)]
        for line in missing:
            print(f"equivalence: {line}")
        passed &= not missing

    print(f"equivalence: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
