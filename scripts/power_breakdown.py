#!/usr/bin/env python3
# Power breakdown of a signed-off level

import argparse
import json
import math
import random
import re
import sys
from collections import Counter, defaultdict

UNITS = ("u_stage1", "u_stage2", "u_stage3", "u_frame", "u_ring", "u_cfg_sync")
TOP = "top level"
MACRO_PREFIX = "RM_"

# Difference to the sign-off's power_mw that the sum may show
TOLERANCE_MW = 0.05

# Sinks that one clock gate drives without a buffer below it (Liberty fanout)
GATE_FANOUT = 8

# Size of the logic cone searched for a register's load enable
CONE_DEPTH = 10
CONE_CELLS = 150
EXHAUSTIVE_LEAVES = 12
RANDOM_PATTERNS = 2048

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}", flush=True)


def stop(text):
    print(f"FAIL {text}", flush=True)
    sys.exit(1)


def milliwatts(watts):
    return 1000.0 * watts


# Liberty reading

TOKEN = re.compile(r'/\*.*?\*/|\\\r?\n|"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]', re.S)


def liberty_tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("/*") or token.startswith("\\"):
            continue
        yield token


def parse_group(tokens, position, path):
    group = {"attributes": {}, "complex": {}, "groups": []}
    while position < len(tokens) and tokens[position] != "}":
        name = tokens[position]
        position += 1
        if position >= len(tokens):
            break
        if tokens[position] == ":":
            group["attributes"][name] = tokens[position + 1].strip('"')
            position += 2
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            continue
        if tokens[position] != "(":
            stop(f"{path}: unexpected '{tokens[position]}' after {name}")
        arguments = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            child, position = parse_group(tokens, position + 1, path)
            child["type"] = name
            child["arguments"] = arguments
            group["groups"].append(child)
            position += 1
        else:
            group["complex"][name] = arguments
            if position < len(tokens) and tokens[position] == ";":
                position += 1
    return group, position


def numbers(text):
    return [float(value) for value in text.replace(" ", "").split(",") if value]


class Table:
    def __init__(self, group):
        self.slews = numbers(group["complex"]["index_1"][0])
        self.loads = numbers(group["complex"]["index_2"][0])
        self.values = [numbers(row) for row in group["complex"]["values"]]

    # Bilinear interpolation, extrapolated past the last index
    def at(self, slew, load):
        def bracket(axis, value):
            index = 0
            while index < len(axis) - 2 and value > axis[index + 1]:
                index += 1
            span = axis[index + 1] - axis[index]
            return index, (value - axis[index]) / span if span else 0.0
        row, row_part = bracket(self.slews, slew)
        column, column_part = bracket(self.loads, load)
        values = self.values
        low = values[row][column] + column_part * (values[row][column + 1] - values[row][column])
        high = values[row + 1][column] + column_part * (values[row + 1][column + 1] - values[row + 1][column])
        return low + row_part * (high - low)


class Cell:
    def __init__(self, name, group):
        self.name = name
        self.kind = "logic"
        if group["attributes"].get("clock_gating_integrated_cell"):
            self.kind = "gate"
        self.inputs = {}
        self.outputs = {}
        self.energy = []
        self.transition = []
        for child in group["groups"]:
            if child["type"] in ("ff", "ff_bank"):
                self.kind = "register"
            elif child["type"] in ("latch", "latch_bank") and self.kind == "logic":
                self.kind = "latch"
            elif child["type"] == "pin":
                self.read_pin(child)
            elif child["type"] == "bus":
                self.read_pin(child)

    def read_pin(self, group):
        attributes = group["attributes"]
        for name in group["arguments"]:
            if attributes.get("direction") == "output":
                self.outputs[name] = attributes.get("function", "")
                for power in group["groups"]:
                    if power["type"] != "internal_power":
                        continue
                    tables = {table["type"]: Table(table) for table in power["groups"]
                              if table["type"] in ("rise_power", "fall_power") and "index_2" in table["complex"]}
                    if len(tables) == 2:
                        self.energy.append((tables["rise_power"], tables["fall_power"]))
                for timing in group["groups"]:
                    if timing["type"] != "timing":
                        continue
                    self.transition.extend(Table(table) for table in timing["groups"]
                                           if table["type"] in ("rise_transition", "fall_transition")
                                           and "index_2" in table["complex"])
            else:
                self.inputs[name] = float(attributes.get("capacitance", 0.0))

    # Internal energy of one output transition, the mean of rise and fall
    def transition_energy(self, slew, load):
        if not self.energy:
            return float("nan")
        rise, fall = self.energy[0]
        return (rise.at(slew, load) + fall.at(slew, load)) / 2.0

    # Slowest output transition of any arc
    def output_transition(self, slew, load):
        if not self.transition:
            return float("nan")
        return max(table.at(slew, load) for table in self.transition)


def read_liberty(paths):
    cells = {}
    voltage = None
    for path in paths:
        with open(path) as stream:
            tokens = list(liberty_tokens(stream.read()))
        if len(tokens) < 4 or tokens[0] != "library":
            stop(f"{path} is not a Liberty library")
        library, _ = parse_group(tokens, tokens.index("{") + 1, path)
        if voltage is None and "nom_voltage" in library["attributes"]:
            voltage = float(library["attributes"]["nom_voltage"])
        for group in library["groups"]:
            if group["type"] == "cell":
                cells[group["arguments"][0]] = Cell(group["arguments"][0], group)
        print(f"read {path}", flush=True)
    if voltage is None:
        stop("no Liberty library gives nom_voltage")
    return cells, voltage


# Turn a Liberty function into one on bit vectors, one pattern a bit
def compile_function(text, inputs):
    if not text:
        return None
    source = []
    for token in re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^&|()']|\s+", text):
        if token.isspace():
            continue
        if token in inputs:
            source.append(f"values[{token!r}]")
        elif token == "1":
            source.append("mask")
        elif token == "0":
            source.append("0")
        elif token in "!*+^&|()":
            source.append({"!": "~", "*": "&", "+": "|"}.get(token, token))
        else:
            return None
    try:
        return eval(f"lambda values, mask: ({' '.join(source)}) & mask")
    except SyntaxError:
        return None


# Sign-off inputs

def read_report(path):
    with open(path) as stream:
        figures = json.load(stream).get("figures", {})
    for key in ("power_mw", "macro_power_mw"):
        if key not in figures:
            stop(f"{path} has no figure {key}")
    return figures


def read_instances(path):
    rows = {}
    with open(path) as lines:
        header = lines.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            stop(f"{path}: header {header}, expected {expected}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                stop(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{path}:{number}: {fields[0]} has parts that do not add up to its total")
            rows[fields[0]] = (fields[1], internal, switching, leakage)
    print(f"read {len(rows)} instances from {path}", flush=True)
    return rows


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            # The sign-off's own code that applies the table follows it
            if line.startswith("foreach "):
                break
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            if not match:
                stop(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            try:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                stop(f"{path}:{number}: activity is not a number")
    print(f"read the activity of {len(activity)} pins from {path}", flush=True)
    return activity


def read_table(path, columns):
    rows = []
    with open(path) as lines:
        header = lines.readline().rstrip("\n").split("\t")
        if header != columns:
            stop(f"{path}: header {header}, expected {columns}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                stop(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            rows.append(dict(zip(columns, fields)))
    return rows


class Netlist:
    def __init__(self, path, cells):
        self.master = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports = {}
        with open(path) as lines:
            for number, line in enumerate(lines, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) < 3 or any("=" not in field for field in fields[2:]):
                    stop(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
                name, master = fields[0], fields[1]
                pins = dict(field.split("=", 1) for field in fields[2:])
                if master.startswith("port:"):
                    self.ports[name] = master[5:]
                    if master == "port:input":
                        self.driver[pins["PAD"]] = (name, None)
                    else:
                        self.loads[pins["PAD"]].append((name, None))
                    continue
                if master not in cells:
                    stop(f"{path}:{number}: {name} is a {master}, which no Liberty library describes")
                self.master[name] = master
                self.pins[name] = pins
                for pin, net in pins.items():
                    if re.sub(r"\[\d+\]$", "", pin) in cells[master].outputs:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        print(f"read {len(self.master)} cells and {len(self.ports)} ports from {path}", flush=True)


def unit_of(name):
    head = name.split(".", 1)[0]
    return head if "." in name and head in UNITS else TOP


def base_name(name):
    register = name.split("$", 1)[0]
    return re.sub(r"\[\d+\]$", "", register)


# Load-enable search

# Find the net that, at one value, makes a register load its own output
# The register's D cone is simulated on every pattern of its leaves (or on
# random ones when there are many) with each net of the cone forced to 0 and
# to 1. A net qualifies when forcing it makes D equal Q on every pattern.
# Of the nets that qualify, the one whose value holds the register most of
# the time in the workload is returned as (net, value, hold fraction).
def find_enable(register, netlist, cells, functions, net_duty, generator):
    pins = netlist.pins[register]
    d_net = pins.get("D")
    q_net = pins.get("Q")
    if d_net is None or q_net is None:
        return None

    # Collect the cone breadth first, so that a cut falls at one depth
    cone = {}
    leaves = []
    frontier = [d_net]
    for depth in range(CONE_DEPTH + 1):
        following = []
        for net in frontier:
            driver = netlist.driver.get(net)
            if net in cone or net in leaves:
                continue
            if (driver is None or driver[1] is None or depth == CONE_DEPTH or len(cone) >= CONE_CELLS
                    or driver not in functions):
                leaves.append(net)
                continue
            cone[net] = driver
            inst = driver[0]
            following.extend(input_net for pin, input_net in netlist.pins[inst].items()
                             if pin in cells[netlist.master[inst]].inputs)
        frontier = following
    leaves.extend(net for net in frontier if net not in cone and net not in leaves)
    leaf_set = set(leaves)
    if q_net not in leaf_set or not cone:
        return None

    # Order the cone's cells so that each follows the cells that feed it
    order = []
    placed = set()
    for top in cone:
        stack = [(top, False)]
        while stack:
            net, ready = stack.pop()
            if net in placed:
                continue
            inst, pin = cone[net]
            if ready:
                placed.add(net)
                order.append((inst, pin, net))
                continue
            stack.append((net, True))
            for name, input_net in netlist.pins[inst].items():
                if name in cells[netlist.master[inst]].inputs and input_net in cone and input_net not in placed:
                    stack.append((input_net, False))

    if len(leaves) <= EXHAUSTIVE_LEAVES:
        width = 1 << len(leaves)
        patterns = {}
        for index, net in enumerate(leaves):
            block = 1 << index
            value = 0
            for start in range(block, width, 2 * block):
                value |= ((1 << block) - 1) << start
            patterns[net] = value
    else:
        width = RANDOM_PATTERNS
        patterns = {net: generator.getrandbits(width) for net in leaves}
    mask = (1 << width) - 1

    def inputs_of(inst, values):
        return {name: values[input_net] for name, input_net in netlist.pins[inst].items()
                if name in cells[netlist.master[inst]].inputs}

    free = dict(patterns)
    for inst, pin, net in order:
        free[net] = functions[(inst, pin)](inputs_of(inst, free), mask)
    fanout = defaultdict(list)
    for inst, pin, net in order:
        for name, input_net in netlist.pins[inst].items():
            if name in cells[netlist.master[inst]].inputs:
                fanout[input_net].append(net)
    position = {net: index for index, (_, _, net) in enumerate(order)}

    # Value of D with one net forced, recomputing only the cells that it reaches
    def simulate(forced_net, forced_value):
        values = dict(free)
        values[forced_net] = forced_value
        pending = sorted({position[net] for net in fanout[forced_net]})
        queued = set(pending)
        while pending:
            index = pending.pop(0)
            inst, pin, net = order[index]
            if net == forced_net:
                continue
            value = functions[(inst, pin)](inputs_of(inst, values), mask)
            if value == values[net]:
                continue
            values[net] = value
            for after in fanout[net]:
                if position[after] not in queued:
                    queued.add(position[after])
                    pending.append(position[after])
            pending.sort()
        return values[d_net]

    best = None
    candidates = [net for net in leaves if net != q_net] + [net for _, _, net in order if net != d_net]
    for net in candidates:
        if net not in net_duty:
            continue
        for value in (0, 1):
            if simulate(net, mask if value else 0) != patterns[q_net]:
                continue
            duty = net_duty[net]
            hold = duty if value else 1.0 - duty
            if best is None or hold > best[2]:
                best = (net, value, hold)
    return best


def table(title, header, rows, formats):
    print()
    print(title)
    widths = [max(len(header[column]), *(len(format_value(row[column], formats[column])) for row in rows))
              if rows else len(header[column]) for column in range(len(header))]
    print("  ".join(f"{text:<{widths[0]}}" if column == 0 else f"{text:>{widths[column]}}"
                    for column, text in enumerate(header)))
    for row in rows:
        print("  ".join(f"{format_value(value, formats[column]):<{widths[0]}}" if column == 0
                        else f"{format_value(value, formats[column]):>{widths[column]}}"
                        for column, value in enumerate(row)))


def format_value(value, style):
    if isinstance(value, str):
        return value
    return format(value, style)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir", help="folder of one level's sign-off run")
    parser.add_argument("work_dir", help="folder with the tables of the database and timer scripts")
    parser.add_argument("--liberty", action="append", required=True, help="typical Liberty library")
    args = parser.parse_args()
    signoff = args.signoff_dir
    work = args.work_dir

    # Read everything
    figures = read_report(f"{signoff}/report.json")
    rows = read_instances(f"{signoff}/power/instances.tsv")
    activity = read_activity(f"{signoff}/activity/activity.tcl")
    cells, voltage = read_liberty(args.liberty)
    netlist = Netlist(f"{work}/netlist.tsv", cells)
    clock_nets = read_table(f"{work}/clock_nets.tsv",
                            ["net", "clock", "level", "driver", "master", "rule", "length_um", "branches", "sinks", "gate"])
    clock_sinks = read_table(f"{work}/clock_sinks.tsv", ["instance", "master", "pin", "net", "clock", "gate"])
    caps = {row["net"]: (float(row["pin_f"]), float(row["wire_f"]))
            for row in read_table(f"{work}/clock_caps.tsv", ["net", "pin_f", "wire_f"])}
    held = {row["instance"]: row for row in read_table(
        f"{work}/held_registers.tsv",
        ["instance", "cell", "clock_density", "internal_w", "switching_w", "leakage_w", "total_w"])}
    print(f"read {len(clock_nets)} clock nets, {len(clock_sinks)} clock sinks and "
          f"{len(held)} registers with their data held", flush=True)

    # Every cell of the layout has its row and the same master
    missing = [name for name in netlist.master if name not in rows]
    if missing:
        fail(f"{len(missing)} of {len(netlist.master)} cells of the layout have no row in "
             f"{signoff}/power/instances.tsv, such as {', '.join(missing[:3])}")
    # Count them at zero, so that the totals below show what is missing
    for name in missing:
        rows[name] = (netlist.master[name], 0.0, 0.0, 0.0)
    for name, master in netlist.master.items():
        if name in rows and rows[name][0] != master:
            fail(f"{name} is a {master} in the layout and a {rows[name][0]} in the power rows")
    for name, row in rows.items():
        if row[0] not in cells:
            fail(f"{name} is a {row[0]}, which no Liberty library describes")

    # Activity of each net, from its driver
    net_activity = {}
    for net, (inst, pin) in netlist.driver.items():
        key = inst if pin is None else f"{inst}.{pin}"
        if key in activity:
            net_activity[net] = activity[key]
    net_duty = {net: value[1] for net, value in net_activity.items()}

    # Sort the cells
    tree_driver = {}
    for row in clock_nets:
        if row["master"] != "port":
            tree_driver[row["driver"]] = row
    kind = {}
    for name, row in rows.items():
        cell = cells.get(row[0])
        if name in tree_driver:
            kind[name] = "clock gate" if cell.kind == "gate" else "clock buffer"
        elif row[0].startswith(MACRO_PREFIX):
            kind[name] = "macro"
        elif cell is not None and cell.kind == "register":
            kind[name] = "register"
        elif cell is not None and cell.kind == "gate":
            kind[name] = "clock gate"
        else:
            kind[name] = "logic"
    print("cells by kind: " + ", ".join(f"{count} {name}" for name, count in sorted(Counter(kind.values()).items())))
    for name in kind:
        if kind[name] == "register" and name not in held:
            fail(f"register {name} is missing from {work}/held_registers.tsv")
            held[name] = {"internal_w": "0"}

    # Split each clock net's switching into its pins and its wire
    # The power rows give a driver the switching of the net that it drives,
    # 1/2 C V^2 times the net's transition density, with C the pins' and
    # the wire's capacitance together. The wire's share of C is its part.
    wire_w = {}
    direct_w = 0.0
    for row in clock_nets:
        if row["master"] == "port":
            continue
        pin_f, wire_f = caps[row["net"]]
        switching = rows[row["driver"]][2]
        wire_w[row["driver"]] = switching * wire_f / (pin_f + wire_f) if pin_f + wire_f > 0 else 0.0
        density = net_activity.get(row["net"], (0.0, 0.0))[0]
        direct_w += 0.5 * wire_f * voltage * voltage * density
    wire_total = sum(wire_w.values())
    print(f"clock wires: {milliwatts(wire_total):.4f} mW as shares of the drivers' switching, "
          f"{milliwatts(direct_w):.4f} mW as 1/2 C V^2 density of the wire alone")
    if abs(wire_total - direct_w) > 0.02 * max(wire_total, 1e-12):
        fail(f"the clock wire power differs by more than 2% between the two methods")

    # Each cell's power in the groups of the breakdown
    register_clock = {name: float(held[name]["internal_w"]) for name in held if kind.get(name) == "register"}
    groups = Counter()
    for name, (master, internal, switching, leakage) in rows.items():
        what = kind[name]
        groups["leakage"] += leakage
        if what == "clock buffer":
            groups["clock buffers and inverters"] += internal + switching - wire_w[name]
            groups["clock wires"] += wire_w[name]
        elif what == "clock gate":
            groups["clock gates"] += internal + switching - wire_w.get(name, 0.0)
            groups["clock wires"] += wire_w.get(name, 0.0)
        elif what == "register":
            groups["register clock pins"] += register_clock[name]
            groups["register data"] += internal + switching - register_clock[name]
        elif what == "macro":
            groups["SRAM macros"] += internal + switching
        else:
            groups["logic"] += internal + switching

    # SRAM access estimate that the sign-off adds to its macro power
    macros = [name for name in rows if kind[name] == "macro"]
    macro_rows_w = sum(rows[name][1] + rows[name][2] + rows[name][3] for name in macros)
    estimate_w = figures["macro_power_mw"] / 1000.0 - macro_rows_w
    if estimate_w < 0:
        fail(f"the sign-off's macro_power_mw {figures['macro_power_mw']:.4f} is below its macro rows' "
             f"{milliwatts(macro_rows_w):.4f} mW")
    print(f"SRAM access estimate: macro_power_mw {figures['macro_power_mw']:.4f} less the rows of "
          f"{len(macros)} macros {milliwatts(macro_rows_w):.4f} = {milliwatts(estimate_w):.4f} mW "
          f"({milliwatts(estimate_w) / max(len(macros), 1):.4f} mW a macro)")
    groups["SRAM access estimate"] = estimate_w

    # Book logic to units, by name or else by the registers that it feeds
    # Synthesis flattens the design, so most logic cells carry no unit in
    # their name. Such a cell is booked to the units whose register, macro
    # and gate inputs or output ports its outputs reach through other logic,
    # shared evenly where it reaches several.
    reach = {}

    def endpoint_units(inst):
        if inst in reach:
            return reach[inst]
        stack = [(inst, False)]
        while stack:
            current, expanded = stack.pop()
            if current in reach:
                continue
            followers = []
            for pin, net in netlist.pins[current].items():
                if pin in cells[netlist.master[current]].outputs:
                    followers.extend(netlist.loads.get(net, []))
            if not expanded:
                stack.append((current, True))
                for load, _ in followers:
                    if load in netlist.master and kind.get(load) == "logic" and load not in reach \
                            and unit_of(load) == TOP and "." not in load:
                        stack.append((load, False))
                continue
            found = set()
            for load, pin in followers:
                if load not in netlist.master:
                    found.add(TOP)
                elif kind.get(load) == "logic" and "." not in load:
                    found |= reach.get(load, set())
                else:
                    found.add(unit_of(load))
            reach[current] = found
        return reach[inst]

    logic_unit = defaultdict(float)
    logic_leak = defaultdict(float)
    named_w = 0.0
    shared_w = 0.0
    loose_w = 0.0
    for name, (master, internal, switching, leakage) in rows.items():
        if kind[name] != "logic":
            continue
        if "." in name or name not in netlist.master:
            share = {unit_of(name): 1.0}
            named_w += internal + switching
        else:
            units = endpoint_units(name)
            if not units:
                units = {TOP}
                loose_w += internal + switching
            elif len(units) > 1:
                shared_w += internal + switching
            share = {unit: 1.0 / len(units) for unit in units}
        for unit, part in share.items():
            logic_unit[unit] += part * (internal + switching)
            logic_leak[unit] += part * leakage
    print(f"logic booked by name {milliwatts(named_w):.3f} mW, by the units it feeds "
          f"{milliwatts(sum(logic_unit.values()) - named_w):.3f} mW, of which {milliwatts(shared_w):.3f} mW "
          f"shared between units and {milliwatts(loose_w):.3f} mW reaching none", flush=True)

    # Clock tree below each net, and the sinks of each unit that it serves
    nets_by_name = {row["net"]: row for row in clock_nets}
    children = defaultdict(list)
    for row in clock_nets:
        if row["master"] == "port":
            continue
        inst = row["driver"]
        for pin, net in netlist.pins[inst].items():
            if pin in ("A", "CLK") and net in nets_by_name:
                children[net].append(row["net"])
    direct_sinks = defaultdict(list)
    for sink in clock_sinks:
        direct_sinks[sink["net"]].append(sink["instance"])
    subtree_units = {}

    def units_below(net):
        if net not in subtree_units:
            found = Counter(unit_of(sink) for sink in direct_sinks[net])
            for child in children[net]:
                found.update(units_below(child))
            subtree_units[net] = found
        return subtree_units[net]

    for row in clock_nets:
        units_below(row["net"])

    # Power by unit
    by_unit = defaultdict(Counter)
    for name, (master, internal, switching, leakage) in rows.items():
        what = kind[name]
        if what == "clock buffer":
            below = subtree_units[tree_driver[name]["net"]] or Counter({TOP: 1})
            count = sum(below.values())
            for unit, sinks in below.items():
                by_unit[unit]["clock tree"] += (internal + switching) * sinks / count
                by_unit[unit]["leakage"] += leakage * sinks / count
        elif what == "register":
            by_unit[unit_of(name)]["register clock pins"] += register_clock[name]
            by_unit[unit_of(name)]["register data"] += internal + switching - register_clock[name]
            by_unit[unit_of(name)]["leakage"] += leakage
        elif what == "macro":
            by_unit[unit_of(name)]["macros"] += internal + switching + estimate_w / len(macros)
            by_unit[unit_of(name)]["leakage"] += leakage
        elif what == "clock gate":
            by_unit[unit_of(name)]["clock gates"] += internal + switching
            by_unit[unit_of(name)]["leakage"] += leakage
    for unit, watts in logic_unit.items():
        by_unit[unit]["logic"] += watts
        by_unit[unit]["leakage"] += logic_leak[unit]

    # Totals against the sign-off
    total_w = sum(groups.values())
    total_mw = milliwatts(total_w)
    difference = total_mw - figures["power_mw"]

    clock_cycles = {}
    for clock in sorted({row["clock"] for row in clock_nets}):
        density = activity.get(clock, (0.0, 0.0))[0]
        if density <= 0:
            fail(f"clock port {clock} has no activity")
            density = float("nan")
        clock_cycles[clock] = density / 2.0

    print()
    print(f"Power breakdown of {figures.get('name', signoff)} at the typical corner, workload activity")
    print(f"clock rates: " + ", ".join(f"{clock} {cycles / 1e6:.3f} MHz" for clock, cycles in clock_cycles.items()))
    group_rows = []
    for name in ("clock buffers and inverters", "clock gates", "clock wires", "register clock pins",
                 "register data"):
        group_rows.append([name, milliwatts(groups[name]), 100.0 * groups[name] / total_w])
    for unit in UNITS + (TOP,):
        group_rows.append([f"logic, {unit}", milliwatts(logic_unit[unit]), 100.0 * logic_unit[unit] / total_w])
    for name in ("SRAM macros", "SRAM access estimate", "leakage"):
        group_rows.append([name, milliwatts(groups[name]), 100.0 * groups[name] / total_w])
    group_rows.append(["total", total_mw, 100.0])
    table("Power by group", ["group", "mW", "%"], group_rows, ["", ".3f", ".1f"])
    print(f"sign-off's power_mw {figures['power_mw']:.3f}, difference {difference:+.4f} mW "
          f"(at most {TOLERANCE_MW} allowed)")
    clock_w = groups["clock buffers and inverters"] + groups["clock gates"] + groups["clock wires"]
    clock_leak = sum(rows[name][3] for name in rows if kind[name] in ("clock buffer", "clock gate"))
    if "clock_power_mw" in figures:
        print(f"clock buffers, gates and wires with their leakage: {milliwatts(clock_w + clock_leak):.3f} mW, "
              f"the sign-off's clock_power_mw {figures['clock_power_mw']:.3f}")
    if abs(difference) > TOLERANCE_MW:
        fail(f"the groups add up to {total_mw:.3f} mW, {difference:+.4f} mW off the sign-off's "
             f"power_mw {figures['power_mw']:.3f}")

    columns = ["clock tree", "clock gates", "register clock pins", "register data", "logic", "macros", "leakage"]
    unit_rows = []
    for unit in UNITS + (TOP,):
        registers = sum(1 for name in rows if kind[name] == "register" and unit_of(name) == unit)
        values = [milliwatts(by_unit[unit][column]) for column in columns]
        unit_rows.append([unit, registers] + values + [sum(values)])
    totals = [sum(row[column] for row in unit_rows) for column in range(1, len(columns) + 3)]
    unit_rows.append(["total"] + totals)
    table("Power by unit (mW; each clock net's buffer and wire shared by the sinks that it serves, "
          "gates with their output wire, macros with the access estimate)", ["unit", "registers"] + columns + ["total"], unit_rows,
          ["", "d"] + [".3f"] * (len(columns) + 1))

    # Clock wire by rule
    rule_rows = []
    for clock in sorted(clock_cycles):
        for rule in sorted({row["rule"] for row in clock_nets}):
            chosen = [row for row in clock_nets if row["clock"] == clock and row["rule"] == rule]
            if not chosen:
                continue
            length = sum(float(row["length_um"]) for row in chosen)
            wire_f = sum(caps[row["net"]][1] for row in chosen)
            watts = sum(wire_w.get(row["driver"], 0.0) for row in chosen)
            leaves = sum(1 for row in chosen if row["branches"] == "0")
            rule_rows.append([clock, rule, len(chosen), leaves, length, wire_f * 1e12, milliwatts(watts)])
    table("Clock wire by routing rule", ["clock", "rule", "nets", "leaf nets", "length um", "wire pF", "wire mW"],
          rule_rows, ["", "", "d", "d", ".0f", ".3f", ".3f"])
    print("The nets from the ports (clk, ring_clk) are driven from outside the block and have no power row, "
          "so their wire counts in no mW figure.")

    # Clock buffers by master
    slew = figures.get("clock_slew_ps", 50.0) / 1000.0
    buffer_rows = []
    for master in sorted({row["master"] for row in clock_nets if row["master"] != "port"},
                         key=lambda name: (re.sub(r"_\d+$", "", name), int(re.search(r"(\d+)$", name).group(1)))):
        for role in ("branch", "leaf"):
            chosen = [row for row in clock_nets if row["master"] == master
                      and (row["branches"] == "0") == (role == "leaf")]
            if not chosen:
                continue
            names = [row["driver"] for row in chosen]
            internal = sum(rows[name][1] for name in names)
            switching = sum(rows[name][2] for name in names)
            wire = sum(wire_w[name] for name in names)
            loads = [sum(caps[row["net"]]) * 1e15 for row in chosen]
            sinks = sum(int(row["sinks"]) + int(row["branches"]) for row in chosen)
            energy = 1e3 * cells[master].transition_energy(slew, sum(loads) / len(loads) / 1000.0)
            buffer_rows.append([master, role, len(chosen), sinks / len(chosen), sum(loads) / len(loads), max(loads),
                                milliwatts(internal), milliwatts(switching - wire), milliwatts(wire),
                                milliwatts(internal + switching), energy])
    table(f"Clock buffers and gates by master (Liberty energy at {1000 * slew:.0f} ps input slew and the mean load)",
          ["master", "role", "count", "fanout", "load fF", "max fF", "internal mW", "pins mW", "wire mW",
           "total mW", "fJ/edge"], buffer_rows,
          ["", "", "d", ".1f", ".1f", ".1f", ".3f", ".3f", ".3f", ".3f", ".1f"])

    # Liberty figures of the tree's buffer sizes for a resize estimate
    loads_ff = (10.0, 20.0, 40.0, 60.0, 80.0)
    liberty_rows = []
    for master in sorted((name for name in cells if re.match(r"sg13g2_(buf|inv)_\d+$", name)),
                         key=lambda name: (name.split("_")[1], int(name.split("_")[2]))):
        cell = cells[master]
        input_ff = 1e3 * max(cell.inputs.values()) if cell.inputs else float("nan")
        liberty_rows.append([master, input_ff] + [1e3 * cell.transition_energy(slew, load / 1000.0)
                                                  for load in loads_ff])
    table(f"Liberty at the typical corner: input capacitance, and internal energy of one output transition "
          f"at {1000 * slew:.0f} ps input slew", ["master", "input fF"]
          + [f"fJ at {load:.0f} fF" for load in loads_ff], liberty_rows,
          ["", ".2f"] + [".1f"] * len(loads_ff))

    # Leaf buffers moved to smaller sizes of their own kind
    # Each leaf keeps its load and its transition density. Its internal power
    # becomes the smaller cell's Liberty energy at that load times the
    # density, and the net that drives it loses the difference of the input
    # capacitances. The first row of each master is its own Liberty figure,
    # against which the measured internal power can be read.
    resize_rows = []
    for master in sorted({row["master"] for row in clock_nets if re.match(r"sg13g2_(buf|inv)_\d+$", row["master"])}):
        leaves = [row for row in clock_nets if row["master"] == master and row["branches"] == "0"]
        if not leaves:
            continue
        family, drive = master.rsplit("_", 1)
        measured_w = sum(rows[row["driver"]][1] for row in leaves)
        input_pins = [pin for pin in cells[master].inputs]
        sizes = sorted((name for name in cells if re.fullmatch(rf"{family}_\d+", name)
                        and int(name.rsplit("_", 1)[1]) <= int(drive)), key=lambda name: int(name.rsplit("_", 1)[1]))
        for candidate in reversed(sizes):
            internal_w = 0.0
            pins_w = 0.0
            worst = 0.0
            for row in leaves:
                load = sum(caps[row["net"]])
                density = net_activity.get(row["net"], (0.0, 0.0))[0]
                input_net = netlist.pins[row["driver"]].get(input_pins[0])
                input_density = net_activity.get(input_net, (0.0, 0.0))[0]
                internal_w += cells[candidate].transition_energy(slew, load * 1e12) * 1e-12 * density
                pins_w += 0.5 * (cells[master].inputs[input_pins[0]] - cells[candidate].inputs[input_pins[0]]) \
                    * 1e-12 * voltage * voltage * input_density
                worst = max(worst, cells[candidate].output_transition(slew, load * 1e12))
            resize_rows.append([master, len(leaves), milliwatts(measured_w), candidate, milliwatts(internal_w),
                                milliwatts(pins_w), 1000.0 * worst,
                                milliwatts(measured_w - internal_w + pins_w) if candidate != master else 0.0])
    table("Clock leaf buffers on smaller cells (Liberty at the typical corner, each leaf at its own load and density)",
          ["master", "leaves", "measured mW", "as", "internal mW", "input pins saved mW", "worst edge ps",
           "saving mW"], resize_rows, ["", "d", ".3f", "", ".3f", ".3f", ".0f", ".3f"])

    # Logic by cell type and drive
    logic_power = defaultdict(lambda: [0, 0.0, 0.0])
    for name, (master, internal, switching, leakage) in rows.items():
        match = re.fullmatch(r"sg13g2_(\w+?)_(\d+)", master)
        if kind[name] != "logic" or not match or internal + switching == 0.0:
            continue
        family = {"buf": "buffers", "inv": "inverters"}.get(match.group(1), "other logic")
        drive = int(match.group(2))
        entry = logic_power[(family, "4 and more" if drive >= 4 else str(drive))]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
    logic_rows = [[family, drive, count, milliwatts(internal), milliwatts(switching)]
                  for (family, drive), (count, internal, switching) in sorted(logic_power.items())]
    table("Logic by cell type and drive (cells that draw dynamic power)",
          ["cells", "drive", "count", "internal mW", "switching mW"], logic_rows, ["", "", "d", ".3f", ".3f"])

    # Clock gates and their subtrees
    gate_rows = []
    register_sink = {sink["instance"]: sink for sink in clock_sinks}
    for row in clock_nets:
        if row["master"] not in cells or cells[row["master"]].kind != "gate":
            continue
        gate = row["driver"]
        registers = [sink["instance"] for sink in clock_sinks if sink["gate"] == gate and kind.get(sink["instance"]) == "register"]
        buffers = [other["driver"] for other in clock_nets if other["gate"] == gate and other["driver"] != gate]
        gate_activity = activity.get(f"{gate}.GATE")
        output_activity = activity.get(f"{gate}.GCLK")
        if gate_activity is None or output_activity is None:
            fail(f"clock gate {gate} has no activity on GATE or GCLK")
            continue
        gate_w = sum(rows[gate][1:])
        tree_w = sum(sum(rows[name][1:]) for name in buffers)
        clock_pins_w = sum(register_clock[name] for name in registers)
        register_w = sum(sum(rows[name][1:]) for name in registers)
        gate_rows.append([gate.removesuffix(".u_cell"), len(registers), len(buffers), gate_activity[1],
                          output_activity[0] / 2.0 / clock_cycles[row["clock"]], milliwatts(gate_w),
                          milliwatts(tree_w), milliwatts(clock_pins_w), milliwatts(register_w),
                          milliwatts(gate_w + tree_w + register_w)])
    gate_rows.sort(key=lambda item: item[0])
    table("Clock gates and their subtrees (buffers with their wire; registers in total, of which clock pins)",
          ["gate", "registers", "buffers", "GATE duty", "pulses/cycle", "gate mW", "buffers mW",
           "clock pins mW", "registers mW", "subtree mW"], gate_rows,
          ["", "d", "d", ".4f", ".4f", ".4f", ".4f", ".4f", ".4f", ".4f"])

    # Cost of one more gate, from the gates that the tree already has
    gate_names = [row["driver"] for row in clock_nets if kind.get(row["driver"]) == "clock gate"]
    if gate_names:
        gate_cost_w = sum(rows[name][1] + rows[name][3] for name in gate_names) / len(gate_names)
    else:
        gate_cost_w = float("nan")
        fail("the clock tree has no clock gate to take the cost of a new one from")

    # Enable registers
    print()
    print("searching the load enable of every enable register", flush=True)
    functions = {}
    for inst, master in netlist.master.items():
        cell = cells[master]
        if cell.kind != "logic":
            continue
        for pin, text in cell.outputs.items():
            function = compile_function(text, cell.inputs)
            if function is not None:
                functions[(inst, pin)] = function
    generator = random.Random(1)
    enable_groups = defaultdict(list)
    for name in rows:
        if kind[name] == "register" and "$_DFFE_" in name:
            enable_groups[base_name(name)].append(name)
    enable_rows = []
    for group, members in enable_groups.items():
        found = []
        for member in members:
            result = find_enable(member, netlist, cells, functions, net_duty, generator)
            if result is not None:
                found.append(result)
        clocks = Counter()
        for member in members:
            sink = register_sink.get(member)
            if sink is None:
                clocks["no clock"] += 1
            elif sink["gate"] == "-":
                clocks[f"{sink['clock']}, free"] += 1
            else:
                clocks[sink["gate"].removesuffix(".u_cell")] += 1
        clock = register_sink[members[0]]["clock"] if members[0] in register_sink else "clk"
        toggles = [net_activity.get(netlist.pins[member].get("Q"), (0.0, 0.0))[0] / clock_cycles[clock]
                   for member in members]
        gates = math.ceil(len(members) / GATE_FANOUT)
        clock_pins_w = sum(register_clock[member] for member in members)
        if found:
            hold = sum(item[2] for item in found) / len(found)
            net, value, _ = found[0]
            enable = f"{net}={value}"
        else:
            hold = max(0.0, 1.0 - max(toggles))
            enable = "none found"
        enable_rows.append({
            "group": group, "bits": len(members), "found": len(found),
            "clock": "; ".join(name if len(clocks) == 1 else f"{name} ({count})" for name, count in clocks.items()),
            "toggles": sum(toggles) / len(toggles),
            "power": milliwatts(sum(sum(rows[member][1:]) for member in members)),
            "clock pins": milliwatts(clock_pins_w), "enable": enable, "hold": hold, "gates": gates,
            "saving": milliwatts(clock_pins_w * hold - gates * gate_cost_w)})
    enable_rows.sort(key=lambda item: -item["saving"])
    table(f"Enable registers, ranked by the saving of clock gates on their enable "
          f"(one gate for every {GATE_FANOUT} registers at {1e6 * gate_cost_w:.2f} uW, the mean internal and "
          f"leakage power of the tree's gates)",
          ["rank", "register", "bits", "clock", "Q toggles/cycle", "power mW", "clock pins mW", "hold net=value",
           "found", "hold", "gates", "saving mW"],
          [[str(rank), item["group"], item["bits"], item["clock"], item["toggles"], item["power"],
            item["clock pins"], item["enable"], f"{item['found']}/{item['bits']}", item["hold"], item["gates"],
            item["saving"]] for rank, item in enumerate(enable_rows, 1)],
          ["", "", "d", "", ".4f", ".4f", ".4f", "", "", ".3f", "d", ".4f"])
    gaining = [item for item in enable_rows if item["saving"] > 0]
    print(f"enable registers: {sum(item['bits'] for item in enable_rows)} in {len(enable_rows)} groups; "
          f"hold net found for every bit in {sum(1 for item in enable_rows if item['found'] == item['bits'])} "
          f"groups, for some in {sum(1 for item in enable_rows if 0 < item['found'] < item['bits'])}, "
          f"for none in {sum(1 for item in enable_rows if not item['found'])}")
    print(f"saving of the {len(gaining)} groups that gain: {sum(item['saving'] for item in gaining):.3f} mW "
          f"with {sum(item['gates'] for item in gaining)} gates")
    print("The hold fraction is the share of time at which the hold net has the value that holds the register, "
          "from its duty, averaged over the bits where it was found. Where none was found it is bounded by "
          "1 less the busiest bit's Q toggles per cycle. The leaf wire and buffer that a gate would also "
          "spare are left out of the saving.")

    print()
    if failures:
        print(f"power breakdown failed: {len(failures)} faults")
        sys.exit(1)
    print(f"PASS power breakdown adds up to {total_mw:.3f} mW, {difference:+.4f} mW off the sign-off's power_mw")


if __name__ == "__main__":
    try:
        main()
    except OSError as error:
        stop(f"cannot read {error.filename}: {error.strerror}")
