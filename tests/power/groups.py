import json
import re
from collections import defaultdict
from pathlib import Path

CLOCKS = ("core_clk", "cfg_clk")
LEVELS = ("root and trunk", "balancing buffers", "dummy loads", "clock gates", "below the gates")


class GroupsFailed(Exception):
    pass


def kind(cell_type):
    if not cell_type.startswith("sg13g2_"):
        return "macro"
    if cell_type.startswith("sg13g2_slgcp"):
        return "gate"
    if re.match(r"sg13g2_(s?df|dl[lh])", cell_type):
        return "flop"
    return "logic"


def unit_of(name):
    parts = name.split(".")
    if len(parts) < 2:
        return None
    # a clock gate of the top module itself is named u_NAME.u_cell
    if len(parts) == 2 and parts[1] == "u_cell":
        return "top"
    return parts[0]


class Netlist:
    def __init__(self, path, top):
        module = json.loads(Path(path).read_text())["modules"][top]
        self.types = {}
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        self.loads = defaultdict(list)
        self.driver = {}
        for cell, info in module["cells"].items():
            self.types[cell] = info["type"]
            for pin, bits in info["connections"].items():
                direction = info["port_directions"].get(pin)
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if direction == "output":
                        self.outputs[cell].append((pin, bit))
                        self.driver[bit] = (cell, pin)
                    else:
                        self.inputs[cell].append((pin, bit))
                        self.loads[bit].append((cell, pin))
        self.ports = dict(module["ports"])
        self.names = {}
        for name, info in module["netnames"].items():
            bits = info["bits"]
            for index, bit in enumerate(bits):
                label = name if len(bits) == 1 else f"{name}[{index + info.get('offset', 0)}]"
                if not isinstance(bit, str):
                    self.names.setdefault(bit, []).append(label)


# clock level of every tree cell, and the gate of every flop (None on an ungated clock)
def walk_clocks(netlist):
    role = {}
    domain = {}
    gate_of = {}
    branch = {}
    strange = []
    for clock in CLOCKS:
        if clock not in netlist.ports:
            raise GroupsFailed(f"no clock port {clock} in the netlist")
        pending = [(bit, None) for bit in netlist.ports[clock]["bits"]]
        while pending:
            bit, gate = pending.pop()
            for cell, pin in netlist.loads[bit]:
                cell_kind = kind(netlist.types[cell])
                if cell_kind == "gate" and pin == "CLK":
                    if gate is not None:
                        raise GroupsFailed(f"clock gate {cell} sits below gate {gate}")
                    role[cell] = "clock gates"
                    domain[cell] = clock
                    branch[cell] = cell
                    pending += [(out, cell) for name, out in netlist.outputs[cell] if name == "GCLK"]
                elif cell_kind == "flop" and pin in ("CLK", "GATE", "GATE_N"):
                    gate_of[cell] = gate
                    domain[cell] = clock
                elif cell_kind == "logic" and re.match(r"sg13g2_(buf|inv)_", netlist.types[cell]) and pin == "A":
                    outputs = [out for name, out in netlist.outputs[cell]]
                    if gate is not None:
                        level = "below the gates"
                    elif cell.startswith("clkload") or not any(netlist.loads[out] for out in outputs):
                        level = "dummy loads"
                    elif cell.startswith("delaybuf"):
                        level = "balancing buffers"
                    else:
                        level = "root and trunk"
                    role[cell] = level
                    domain[cell] = clock
                    if gate is not None:
                        branch[cell] = gate
                    pending += [(out, gate) for out in outputs]
                elif cell_kind == "macro" or netlist.types[cell].startswith("sg13g2_antennanp"):
                    continue
                else:
                    strange.append(f"{cell}/{pin}")
    if strange:
        raise GroupsFailed(f"clock reaches {len(strange)} pins that are not clock pins, first {strange[0]}")
    return role, domain, gate_of, branch


def flop_units(gate_of):
    units = {}
    for flop, gate in gate_of.items():
        units[flop] = (unit_of(gate) if gate else None) or unit_of(flop) or "top"
    return units


# an output port belongs to the unit of the flop that drives it through buffers
def port_units(netlist, flop_unit):
    units = {}
    for name, info in netlist.ports.items():
        if info["direction"] != "output":
            continue
        for port_bit in info["bits"]:
            unit = "top"
            bit = port_bit
            while not isinstance(bit, str) and bit in netlist.driver:
                cell, pin = netlist.driver[bit]
                if cell in flop_unit:
                    unit = flop_unit[cell]
                    break
                inputs = netlist.inputs[cell]
                if len(inputs) != 1:
                    break
                bit = inputs[0][1]
            if not isinstance(port_bit, str):
                units[port_bit] = unit
    return units


# Each logic cell is charged to the units of the registers, gate enables, SRAM pins and
# ports that its output reaches, in equal shares.
def cone_units(netlist, role, flop_unit):
    outputs = port_units(netlist, flop_unit)
    memo = {}

    def endpoint(cell, pin):
        cell_kind = kind(netlist.types[cell])
        if cell in flop_unit:
            return flop_unit[cell]
        if cell_kind == "gate":
            return unit_of(cell) or "top"
        if cell_kind == "macro":
            return unit_of(cell) or cell
        return None

    logic = [cell for cell in netlist.types
             if kind(netlist.types[cell]) == "logic" and cell not in role]
    for start in logic:
        if start in memo:
            continue
        stack = [(start, False)]
        while stack:
            cell, expanded = stack.pop()
            if cell in memo and not expanded:
                continue
            followers = []
            for _, bit in netlist.outputs[cell]:
                for load, pin in netlist.loads[bit]:
                    if endpoint(load, pin) is None and load not in role and load != cell:
                        followers.append(load)
            if not expanded:
                memo[cell] = None
                stack.append((cell, True))
                stack += [(load, False) for load in followers if load not in memo]
                continue
            found = set()
            for _, bit in netlist.outputs[cell]:
                if bit in outputs:
                    found.add(outputs[bit])
                for load, pin in netlist.loads[bit]:
                    unit = endpoint(load, pin)
                    if unit is not None:
                        found.add(unit)
                    elif load in role:
                        continue
                    elif memo.get(load):
                        found |= memo[load]
            memo[cell] = frozenset(found)
    return memo


def read_instances(path):
    power = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 6:
            raise GroupsFailed(f"unparsed line in {path}: {line}")
        power[fields[0].replace("\\", "")] = float(fields[5])
    return power


def partition(netlist):
    role, domain, gate_of, branch = walk_clocks(netlist)
    # spare flops have their clock pins tied and are counted with the spare cells
    unclocked = [cell for cell, cell_type in netlist.types.items()
                 if kind(cell_type) == "flop" and cell not in gate_of and not cell.startswith("spare_")]
    if unclocked:
        raise GroupsFailed(f"{len(unclocked)} flops are not reached from a clock port, first {unclocked[0]}")
    flop_unit = flop_units(gate_of)
    cones = cone_units(netlist, role, flop_unit)
    shares = {}
    for cell, cell_type in netlist.types.items():
        cell_kind = kind(cell_type)
        if cell_kind == "macro":
            shares[cell] = {"SRAM macros": 1.0}
        elif cell.startswith("spare_"):
            shares[cell] = {"spare cells": 1.0}
        elif cell in role:
            shares[cell] = {f"{domain[cell]}: {role[cell]}": 1.0}
        elif cell in flop_unit:
            if gate_of[cell] is None:
                shares[cell] = {f"always-on flops, {domain[cell]}": 1.0}
            else:
                shares[cell] = {flop_unit[cell]: 1.0}
        else:
            units = cones.get(cell) or frozenset(["unassigned"])
            shares[cell] = {unit: 1.0 / len(units) for unit in units}
    return shares, gate_of, branch, domain


def group_power(shares, power):
    missing = [cell for cell in shares if cell not in power]
    if missing:
        raise GroupsFailed(f"{len(missing)} netlist instances have no power figure, first {missing[0]}")
    groups = defaultdict(float)
    for cell, parts in shares.items():
        for group, share in parts.items():
            groups[group] += share * power[cell]
    return groups


# rising edges of each clock, and for each gate the edges it passes and those at which a flop behind it changes
def vcd_activity(path, netlist, gate_of, scope):
    wanted = defaultdict(list)
    for gate in {gate for gate in gate_of.values() if gate}:
        for name, bit in netlist.outputs[gate]:
            if name == "GCLK":
                for label in netlist.names.get(bit, []):
                    wanted[label].append(("open", gate))
    for flop, gate in gate_of.items():
        if gate is None:
            continue
        for name, bit in netlist.outputs[flop]:
            for label in netlist.names.get(bit, []):
                wanted[label].append(("load", gate))
    for clock in CLOCKS:
        wanted[clock].append(("clock", clock))

    codes = defaultdict(list)
    path_stack = []
    prefix = ".".join(scope) + "."
    with open(path) as vcd:
        for line in vcd:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "$scope":
                path_stack.append(fields[2])
            elif fields[0] == "$upscope":
                path_stack.pop()
            elif fields[0] == "$var":
                full = ".".join(path_stack) + "."
                at = full.find(prefix)
                if at == 0 or (at > 0 and full[at - 1] == "."):
                    local = full[at + len(prefix):]
                    name = fields[4] if fields[5] == "$end" else fields[4] + fields[5]
                    for item in wanted.get(local + name, []):
                        codes[fields[3]].append(item)
            elif fields[0] == "$enddefinitions":
                break
        found = {item[0] for items in codes.values() for item in items}
        clocks = {item[1] for items in codes.values() for item in items if item[0] == "clock"}
        if clocks != set(CLOCKS) or "open" not in found or "load" not in found:
            raise GroupsFailed(f"{path}: clocks, gate outputs or flop outputs not found under {'.'.join(scope)}")

        edges = defaultdict(int)
        opened = defaultdict(int)
        loaded = defaultdict(int)
        open_now = set()
        load_now = set()
        for line in vcd:
            if line[0] == "#":
                for gate in open_now:
                    opened[gate] += 1
                    if gate in load_now:
                        loaded[gate] += 1
                open_now = set()
                load_now = set()
                continue
            if line[0] not in "01":
                continue
            items = codes.get(line[1:].rstrip())
            if not items:
                continue
            for what, owner in items:
                if what == "clock" and line[0] == "1":
                    edges[owner] += 1
                elif what == "open" and line[0] == "1":
                    open_now.add(owner)
                elif what == "load":
                    load_now.add(owner)
        for gate in open_now:
            opened[gate] += 1
            if gate in load_now:
                loaded[gate] += 1
    return edges, opened, loaded


def group_text(loads, table):
    names = sorted(table[loads[0]], key=lambda group: -table[loads[0]][group])
    clock = [name for name in names if ": " in name]
    flops = [name for name in names if name.startswith("always-on")]
    units = [name for name in names if name not in clock and name not in flops and name != "SRAM macros"]
    clock = sorted(clock, key=lambda name: (CLOCKS.index(name.split(": ")[0]), LEVELS.index(name.split(": ")[1])))
    width = max(len(name) for name in names) + 2
    lines = ["power by group (mW)", f"{'group':{width}}" + "".join(f"{load:>10}" for load in loads)
             + "".join(f"{load + '/' + loads[0]:>14}" for load in loads[1:])]

    def row(name, values):
        ratios = "".join(f"{values[load] / values[loads[0]]:14.1%}" if values[loads[0]] else f"{'':14}" for load in loads[1:])
        return f"{name:{width}}" + "".join(f"{values[load] * 1e3:10.3f}" for load in loads) + ratios

    for section in (units, flops, clock):
        for name in section:
            lines.append(row(name, {load: table[load].get(name, 0.0) for load in loads}))
        lines.append("")
    for title, section in (("units", units), ("always-on flops", flops), ("clock tree", clock)):
        lines.append(row(title, {load: sum(table[load].get(name, 0.0) for name in section) for load in loads}))
    lines.append(row("standard cells", {load: sum(value for name, value in table[load].items()
                                                  if name != "SRAM macros") for load in loads}))
    lines.append(row("SRAM macros", {load: table[load].get("SRAM macros", 0.0) for load in loads}))
    return "\n".join(lines) + "\n"


# The power of a gate's edges that load nothing is estimated as if every edge of its branch and
# flops cost the same. It is overstated, because an edge that changes data costs more.
def gate_text(loads, gate_of, branch, domain, power, activity):
    gates = sorted({gate for gate in gate_of.values() if gate})
    count = defaultdict(int)
    for flop, gate in gate_of.items():
        if gate:
            count[gate] += 1
    spend = {load: defaultdict(float) for load in loads}
    for load in loads:
        for cell, gate in branch.items():
            spend[load][gate] += power[load][cell]
        for flop, gate in gate_of.items():
            if gate:
                spend[load][gate] += power[load][flop]
    empty_edges = {}
    for load in loads:
        edges, opened, loaded = activity[load]
        for gate in gates:
            share = 1.0 - loaded[gate] / opened[gate] if opened[gate] else 0.0
            empty_edges[load, gate] = share * spend[load][gate]
    order = sorted(gates, key=lambda gate: -sum(empty_edges[load, gate] for load in loads[1:]))
    lines = ["clock gates: flops, open and loading cycles (% of the gate's clock edges), branch and flop power (mW),"
             " power on edges that load nothing (empty, mW)",
             f"{'gate':44}{'flops':>6}" + "".join(f"{load + ' open':>13}{'load':>6}{'mW':>8}{'empty':>7}"
                                                 for load in loads)]
    for gate in order:
        text = f"{gate.removesuffix('.u_cell'):44}{count[gate]:6d}"
        for load in loads:
            edges, opened, loaded = activity[load]
            cycles = edges[domain[gate]]
            text += (f"{opened[gate] / cycles:13.1%}{loaded[gate] / cycles:6.1%}"
                     f"{spend[load][gate] * 1e3:8.3f}{empty_edges[load, gate] * 1e3:7.3f}")
        lines.append(text)
    totals = "".join(f"{'':13}{'':6}{sum(spend[load].values()) * 1e3:8.3f}"
                     f"{sum(empty_edges[load, gate] for gate in gates) * 1e3:7.3f}" for load in loads)
    lines.append(f"{'all gates':44}{sum(count.values()):6d}" + totals)
    for clock in CLOCKS:
        lines.append(f"{clock} edges: " + ", ".join(f"{load} {activity[load][0][clock]}" for load in loads))
    return "\n".join(lines) + "\n"


DELAY_CLASSES = ("carrier ports", "other ports", "SRAM inputs", "scan links", "register to register")
SCAN_PORTS = ("scan_in", "scan_out", "scan_en", "scan_mode")


def is_delay_cell(cell_type):
    return cell_type.startswith("sg13g2_dlygate")


def is_chain_cell(cell_type):
    return bool(re.match(r"sg13g2_(buf_|dlygate)", cell_type))


def port_bits(netlist):
    bits = {}
    for name, info in netlist.ports.items():
        for index, bit in enumerate(info["bits"]):
            if not isinstance(bit, str):
                bits[bit] = name if len(info["bits"]) == 1 else f"{name}[{index + info.get('offset', 0)}]"
    return bits


def port_kind(name):
    if re.match(r"rx[01]_", name):
        return "carrier port"
    if name.split("[")[0] in SCAN_PORTS:
        return "scan port"
    return "port"


# what a cell's inputs come from and what its output reaches, through logic,
# stopping at ports, flops, latches, clock gates and SRAMs
def cone_kinds(netlist, ports):
    sources = {}
    ends = {}

    def source_of(bit):
        if bit in ports and netlist.ports[ports[bit].split("[")[0]]["direction"] == "input":
            return {port_kind(ports[bit])}, None
        if bit not in netlist.driver:
            return {"nowhere"}, None
        cell, pin = netlist.driver[bit]
        if kind(netlist.types[cell]) != "logic":
            return {"register"}, None
        if not netlist.inputs[cell]:
            return {"constant"}, None
        return None, cell

    def end_of(cell, pin):
        cell_kind = kind(netlist.types[cell])
        if cell_kind == "macro":
            return {"SRAM"}
        if cell_kind in ("flop", "gate"):
            return {"scan pin" if pin in ("SCD", "SCE") else "register"}
        return None

    def fill(start, memo, step):
        stack = [start]
        while stack:
            cell = stack[-1]
            found, pending = step(cell, memo)
            if pending:
                memo.setdefault(cell, None)
                stack += pending
                continue
            memo[cell] = frozenset(found)
            stack.pop()
        return memo[start]

    def step_back(cell, memo):
        found = set()
        pending = []
        for pin, bit in netlist.inputs[cell]:
            direct, driver = source_of(bit)
            if direct:
                found |= direct
            elif memo.get(driver) is not None:
                found |= memo[driver]
            elif driver not in memo:
                pending.append(driver)
        return found, pending

    def step_forward(cell, memo):
        found = set()
        pending = []
        for _, bit in netlist.outputs[cell]:
            reached = bit in ports
            if reached:
                found.add("scan port" if port_kind(ports[bit]) == "scan port" else "port")
            for load, pin in netlist.loads[bit]:
                if netlist.types[load] == "sg13g2_antennanp":
                    continue
                reached = True
                direct = end_of(load, pin)
                if direct:
                    found |= direct
                elif memo.get(load) is not None:
                    found |= memo[load]
                elif load not in memo:
                    pending.append(load)
            if not reached:
                found.add("nowhere")
        return found, pending

    def cones(cell):
        return fill(cell, sources, step_back), fill(cell, ends, step_forward)

    return cones


# The classes are tried in the order of DELAY_CLASSES. A port in the fan-in decides
# first, because the cell then toggles with the port whatever the load. A scan pin
# in the fan-out outranks only register to register, since a scan link often shares
# the first net after its flop with functional paths.
def delay_classes(netlist):
    ports = port_bits(netlist)
    cones = cone_kinds(netlist, ports)
    classes = {}
    for cell in sorted(cell for cell, cell_type in netlist.types.items() if is_delay_cell(cell_type)):
        sources, ends = cones(cell)
        if not sources or not ends or "nowhere" in sources | ends:
            side = "fan-in" if not sources or "nowhere" in sources else "fan-out"
            raise GroupsFailed(f"delay cell {cell}: a path through its {side} ends nowhere")
        if "carrier port" in sources:
            classes[cell] = "carrier ports"
        elif "port" in sources:
            classes[cell] = "other ports"
        elif "SRAM" in ends:
            classes[cell] = "SRAM inputs"
        elif "scan pin" in ends or "scan port" in sources | ends:
            classes[cell] = "scan links"
        else:
            classes[cell] = "register to register"
    return classes


# the port bit ahead of a chain of buffers and delay cells, or None behind logic
def chain_port(netlist, ports, cell):
    bit = netlist.inputs[cell][0][1]
    while bit not in ports:
        if bit not in netlist.driver:
            return None
        driver, _ = netlist.driver[bit]
        if not is_chain_cell(netlist.types[driver]):
            return None
        bit = netlist.inputs[driver][0][1]
    return ports[bit]


def read_types(path):
    return {fields[0].replace("\\", ""): fields[1]
            for fields in (line.split() for line in Path(path).read_text().splitlines()) if len(fields) == 6}


def delay_text(loads, netlist, classes, power, types):
    counts = defaultdict(int)
    sums = {load: defaultdict(float) for load in loads}
    for cell, name in classes.items():
        counts[name] += 1
        for load in loads:
            sums[load][name] += power[load][cell]
    for load in loads:
        listed = [cell for cell, cell_type in types[load].items() if is_delay_cell(cell_type)]
        whole = sum(power[load][cell] for cell in listed)
        total = sum(sums[load].values())
        if set(listed) != set(classes) or abs(total - whole) > 1e-6 * whole:
            raise GroupsFailed(f"{load} run: {len(classes)} delay cells classed, {total * 1e3:.3f} mW, against "
                               f"{len(listed)} delay cells, {whole * 1e3:.3f} mW in the power figures")

    width = max(len(name) for name in DELAY_CLASSES) + 2
    lines = ["hold delay cells by path (mW)", f"{'class':{width}}{'cells':>6}" + "".join(f"{load:>10}" for load in loads)]
    for name in DELAY_CLASSES + ("all delay cells",):
        count = len(classes) if name == "all delay cells" else counts[name]
        values = [sum(sums[load].values()) if name == "all delay cells" else sums[load][name] for load in loads]
        lines.append(f"{name:{width}}{count:6d}" + "".join(f"{value * 1e3:10.3f}" for value in values))
    ports = port_bits(netlist)
    carrier = [cell for cell, name in classes.items() if name == "carrier ports"]
    ahead = sum(1 for cell in carrier if chain_port(netlist, ports, cell))
    lines.append(f"carrier ports: {ahead} cells reached from the port through buffers and delay cells only, "
                 f"{len(carrier) - ahead} behind logic")
    return "\n".join(lines) + "\n"
