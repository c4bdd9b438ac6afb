#!/usr/bin/env python3
"""Power of one level by unit and by group, from the sign-off power check's instance table."""

import argparse
import collections
import gzip
import json
import pathlib
import re
import sys
import tomllib

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class Failure(Exception):
    pass


# Unit of a named instance, first match wins. A lane unit carries the lane index in
# its first group.
LANE = r"^g_lane\[(\d+)\]\."
SLICE_UNITS = [
    (LANE + r"u_clkgate\.", "lane clock gate and trunk"),
    (r"^g_lane\[(\d+)\]\.lane_(smp|hdr)_", "far lane input register"),
    (LANE + r"u_lane\.u_pyramid\.", "pyramid builder"),
    (LANE + r"u_lane\.u_banks\.level2", "level-2 flops"),
    (LANE + r"u_lane\.u_banks\.", "bank address and tap registers"),
    (LANE + r"u_lane\.u_coord\.header", "coordinate unit, preloaded header"),
    (LANE + r"u_lane\.u_coord\.", "coordinate unit, stepper and stages"),
    (LANE + r"u_lane\.u_interp\.", "interpolator"),
    (LANE + r"u_lane\.(u_fifo|push_)", "output FIFO and push register"),
    (LANE + r"u_lane\.", "lane control"),
    (r"^(?:hdr_credit|lane_free|lane_busy)\[(\d+)\]", "lane control"),
    (r"^(smp_data_q|smp_last_q|smp_valid_q|hdr_data_q|hdr_valid_q|vox_credit_q|reset_q|lane_reset_n)\b", "partition input registers"),
    (r"^u_outpack\.", "output packer"),
]
SLICE_ORDER = [
    "partition input registers", "far lane input register",
    "pyramid builder", "level-2 flops", "bank address and tap registers",
    "coordinate unit, preloaded header", "coordinate unit, stepper and stages",
    "interpolator", "output FIFO and push register", "lane control", "lane clock gate and trunk",
    "output packer", "partition clock tree", "other", "SRAMs",
]
LANE_UNITS = set(SLICE_ORDER[2:11])

TOP_UNITS = [
    (r"^u_deframer\.", "deframer"),
    (r"^u_router\.smp_", "sample-bus copies"),
    (r"^u_router\.", "router"),
    (r"^g_hdrq\[\d+\]\.u_hdrq\.u_sram\.", "header-queue SRAMs"),
    (r"^g_hdrq\[\d+\]\.u_hdrq\.", "header queue logic"),
    (r"^g_part\[\d+\]\.u_collector\.", "collectors"),
    (r"^u_regs\.", "register block"),
    (r"^(reset_|u_core_reset\.|u_east_reset\.|u_reg_reset\.)", "reset distribution"),
    (r"^u_slice\d+$", "partitions"),
]
TOP_ORDER = [
    "deframer", "router", "sample-bus copies", "header queue logic", "collectors", "register block",
    "reset distribution", "clock tree", "other", "partitions", "header-queue SRAMs",
]

# Logic that feeds an SRAM goes with the SRAM's own logic
ENDPOINT_UNITS = {"header-queue SRAMs": "header queue logic"}

# Rules, table order, the unit of clock buffers shared by several units, and that
# of buffers shared by several units of one lane
LEVELS = {
    "vsc_slice": (SLICE_UNITS, SLICE_ORDER, "partition clock tree", "lane clock gate and trunk"),
    "vsc_top": (TOP_UNITS, TOP_ORDER, "clock tree", None),
}

GROUPS = [
    "clock tree buffers and clock gates",
    "register clock pins",
    "register data",
    "registers (clock and data)",
    "combinational",
    "leakage",
    "macros",
]


def fail(message):
    raise Failure(message)


# Instance tables
def read_table(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"{path}: no such file")
    lines = path.read_text().splitlines()
    if not lines:
        fail(f"{path}: empty")
    if lines[0].split("\t") != COLUMNS:
        fail(f"{path}:1: header is not {' '.join(COLUMNS)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(COLUMNS):
                raise ValueError
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            fail(f"{path}:{number}: cannot parse {line[:80]!r}")
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            fail(f"{path}:{number}: total is not the sum of its parts")
        rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        fail(f"{path}: no instance rows")
    return rows


# Liberty: pin directions and the cells' kinds
GROUP_START = re.compile(r'([A-Za-z_]\w*)\s*\(([^(){};]*)\)\s*\{')
ATTRIBUTE = re.compile(r'([A-Za-z_]\w*)[ \t]*:[ \t]*"?([^;"\n{}]*)"?[ \t]*;?')
TOKEN = re.compile(GROUP_START.pattern + "|" + ATTRIBUTE.pattern + r"|(\})")


def read_liberty(paths):
    cells = {}
    for path in paths:
        path = pathlib.Path(path)
        if not path.is_file():
            fail(f"{path}: no such Liberty file")
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S).replace("\\\n", " ")
        stack = []
        cell = pin = None
        for match in TOKEN.finditer(text):
            group, name, attribute, value, close = match.group(1, 2, 3, 4, 5)
            if group:
                name = name.strip().strip('"')
                stack.append(group)
                if group == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, {"pins": {}, "clock_pins": set(), "sequential": False, "gate": False})
                elif group in ("pin", "bus") and cell is not None and len(stack) == 3:
                    pin = name
                elif group in ("ff", "latch", "statetable") and cell is not None and len(stack) == 3:
                    cell["sequential"] = True
            elif close:
                if stack:
                    ended = stack.pop()
                    if ended == "cell":
                        cell = None
                    elif ended in ("pin", "bus") and len(stack) == 2:
                        pin = None
            elif cell is not None:
                if attribute == "clock_gating_integrated_cell" and len(stack) == 2:
                    cell["gate"] = True
                elif pin is not None and attribute == "direction" and len(stack) == 3:
                    cell["pins"][pin] = value.strip()
                elif pin is not None and len(stack) == 3 and (
                        (attribute == "clock" and value.strip() == "true") or
                        (attribute == "clock_gate_clock_pin" and value.strip() == "true")):
                    cell["clock_pins"].add(pin)
    if not cells:
        fail("no cell in the Liberty files")
    return cells


# Flat gate-level Verilog
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
NET = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s*(\[\d+\])?|(\d+'[bhd][0-9a-fA-FxzXZ]+)")
INSTANCE = re.compile(r"^(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.S)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def net_list(text):
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    nets = []
    for item in (part.strip() for part in text.split(",")):
        if not item:
            continue
        match = NET.fullmatch(item)
        if not match:
            fail(f"netlist: cannot read the connection {item!r}")
        if match.group(3):
            nets.append(None)
        else:
            nets.append(plain(match.group(1)) + (match.group(2) or ""))
    return nets


def read_netlist(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"{path}: no such netlist")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    modules = re.findall(r"\bmodule\s+(\S+)", text)
    if len(modules) != 1:
        fail(f"{path}: expected one module, found {len(modules)}")
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    ports = {}
    aliases = []
    instances = {}
    # A statement ends at a semicolon that ends its line, so that one inside an
    # escaped name does not split it.
    for statement in re.split(r";(?=\s*(?:$|\n))", body):
        statement = statement.strip()
        if not statement:
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, high, low, names = declaration.groups()
            if kind == "wire":
                continue
            for name in (plain(name.strip()) for name in names.split(",")):
                if high is None:
                    ports[name] = kind
                else:
                    step = 1 if int(low) <= int(high) else -1
                    for bit in range(int(low), int(high) + step, step):
                        ports[f"{name}[{bit}]"] = kind
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=")
            aliases.append((net_list(left)[0], net_list(right)[0]))
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"{path}: cannot read the statement {statement[:80]!r}")
        cell, name, connections = match.groups()
        pins = {pin: net_list(nets) for pin, nets in CONNECTION.findall(connections)}
        instances[plain(name)] = (cell, pins)
    return modules[0], ports, aliases, instances


# Connectivity
class Design:
    def __init__(self, ports, aliases, instances, cells, macros):
        self.cells = cells
        self.macros = macros
        self.instances = instances
        root = {}

        def find(net):
            while root.get(net, net) != net:
                net = root[net]
            return net

        for left, right in aliases:
            if left and right:
                root[find(left)] = find(right)
        self.find = find
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port, kind in ports.items():
            if kind == "input":
                self.driver[find(port)] = ("port", port)
            else:
                self.loads[find(port)].append(("port", port))
        for name, (cell, pins) in instances.items():
            library = cells.get(cell)
            if library is None:
                fail(f"no Liberty for the cell {cell} of {name}")
            for pin, nets in pins.items():
                direction = library["pins"].get(pin)
                if direction is None:
                    fail(f"the cell {cell} has no pin {pin} ({name})")
                for net in nets:
                    if net is None:
                        continue
                    net = find(net)
                    if direction == "output":
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def kind(self, name):
        if self.instances[name][0] in self.macros:
            return "macro"
        library = self.cells[self.instances[name][0]]
        if library["gate"]:
            return "gate"
        if library["sequential"]:
            return "register"
        return "logic"

    def outputs(self, name):
        cell, pins = self.instances[name]
        directions = self.cells[cell]["pins"]
        return [self.find(net) for pin, nets in pins.items() if directions[pin] == "output" for net in nets if net]

    def inputs(self, name, only=None):
        cell, pins = self.instances[name]
        directions = self.cells[cell]["pins"]
        return [self.find(net) for pin, nets in pins.items()
                if directions[pin] != "output" and (only is None or pin in only) for net in nets if net]

    def clock_pins(self, name):
        return self.cells[self.instances[name][0]]["clock_pins"]


def clock_cells(design):
    """Cells whose output carries a clock: forward from every port that reaches a clock pin."""
    clock_ports = set()
    seen = set()
    stack = []
    for name in design.instances:
        if design.kind(name) in ("register", "gate", "macro"):
            stack.extend(design.inputs(name, design.clock_pins(name)))
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source, pin = design.driver.get(net, (None, None))
        if source == "port":
            clock_ports.add(pin)
        elif source is not None and design.kind(source) == "logic":
            stack.extend(design.inputs(source))
        elif source is not None and design.kind(source) == "gate":
            stack.extend(design.inputs(source, design.clock_pins(source)))
    found = set()
    stack = [design.find(port) for port in clock_ports]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in design.loads.get(net, []):
            if name == "port" or name in found:
                continue
            kind = design.kind(name)
            if kind == "logic":
                found.add(name)
                stack.extend(design.outputs(name))
            elif kind == "gate" and pin in design.clock_pins(name):
                found.add(name)
                stack.extend(design.outputs(name))
    return clock_ports, found


def reach(design, start, through, endpoint, memo):
    """Endpoints reached forward from an instance's outputs, across the cells that pass."""
    pending = [(start, False)]
    while pending:
        name, expanded = pending.pop()
        if name in memo and not expanded:
            continue
        if expanded:
            found = set()
            for net in design.outputs(name):
                for load, pin in design.loads.get(net, []):
                    target = endpoint(load, pin)
                    if target is not None:
                        found.add(target)
                    elif load != "port" and through(load, pin):
                        found |= memo[load]
            memo[name] = frozenset(found)
            continue
        memo[name] = frozenset()
        pending.append((name, True))
        for net in design.outputs(name):
            for load, pin in design.loads.get(net, []):
                if load != "port" and endpoint(load, pin) is None and through(load, pin) and load not in memo:
                    pending.append((load, False))
    return memo[start]


def fan_in(design, start, through, endpoint):
    """Endpoints reached backward from an instance's inputs, across the cells that pass."""
    found = set()
    seen = set()
    stack = list(design.inputs(start))
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source, pin = design.driver.get(net, (None, None))
        if source is None or source == "port":
            continue
        target = endpoint(source, pin)
        if target is not None:
            found.add(target)
        elif through(source, pin):
            stack.extend(design.inputs(source))
    return found


def majority(names, unit_of, order, strict):
    counts = collections.Counter(unit_of[name] for name in names if unit_of.get(name))
    if not counts:
        return None
    # A tie goes to the unit listed first, then to the lower lane, so that every run agrees
    unit = min(counts, key=lambda key: (-counts[key], order.index(key[0]), key[1] or ""))
    if strict and 2 * counts[unit] <= sum(counts.values()):
        return None
    return unit


def named_unit(rules, name):
    for pattern, unit in rules:
        match = re.match(pattern, name)
        if match:
            lane = match.group(1) if match.groups() and match.group(1) and match.group(1).isdigit() else None
            return unit, lane
    return None, None


def attribute(design, rules, order, tree_unit, lane_tree_unit, clocks):
    """Unit and lane of every instance of the netlist."""
    unit = {}
    for name in design.instances:
        found, lane = named_unit(rules, name)
        if found:
            unit[name] = (found, lane)

    # Registers, gates and SRAMs are endpoints. A hardened partition is none, so
    # the logic between it and the top's registers goes with those registers.
    def is_endpoint(name):
        if name not in unit or unit[name][0] == "partitions":
            return False
        return design.kind(name) in ("register", "gate", "macro")

    def data_endpoint(name, pin):
        return name if name != "port" and is_endpoint(name) else None

    def data_through(name, pin):
        return design.kind(name) == "logic" and name not in clocks

    def clock_endpoint(name, pin):
        if name == "port" or name in clocks:
            return None
        return name if is_endpoint(name) else None

    def clock_through(name, pin):
        return name in clocks

    endpoint_unit = {name: (ENDPOINT_UNITS.get(unit[name][0], unit[name][0]), unit[name][1])
                     for name in unit if is_endpoint(name)}
    data_memo = {}
    clock_memo = {}
    for name in design.instances:
        if name in unit and (name not in clocks or design.kind(name) == "gate"):
            continue
        if name in clocks:
            sinks = reach(design, name, clock_through, clock_endpoint, clock_memo)
            found = majority(sinks, endpoint_unit, order, strict=True)
            if found is None:
                lanes = {endpoint_unit[sink][1] for sink in sinks}
                if lane_tree_unit and len(lanes) == 1 and None not in lanes:
                    found = (lane_tree_unit, lanes.pop())
                else:
                    found = (tree_unit, None)
            unit[name] = found
            continue
        sinks = reach(design, name, data_through, data_endpoint, data_memo)
        found = majority(sinks, endpoint_unit, order, strict=False)
        if found is None:
            found = majority(fan_in(design, name, data_through, data_endpoint), endpoint_unit, order, strict=False)
        unit[name] = found or ("other", None)
    return unit


# Optional inputs
def macro_power(limits, values):
    power = {}
    if limits:
        path = pathlib.Path(limits)
        if not path.is_file():
            fail(f"{path}: no such limits file")
        power.update(tomllib.loads(path.read_text()).get("power", {}).get("macro_mw", {}))
        if not power:
            fail(f"{path}: no [power] macro_mw")
    for value in values:
        cell, _, amount = value.partition("=")
        if not amount:
            fail(f"--macro {value}: expected CELL=MW or CELL=report.json")
        if amount.endswith(".json"):
            amount = read_report(amount)["power_mw"]
        try:
            power[cell] = float(amount)
        except ValueError:
            fail(f"--macro {value}: {amount} is not a power in mW")
    return power


def read_report(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"{path}: no such report")
    try:
        figures = json.loads(path.read_text())["figures"]
    except (ValueError, KeyError):
        fail(f"{path}: no figures")
    return figures


def read_activity(path, clock):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"{path}: no such activity file")
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in path.read_text().splitlines():
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if clock not in activity or activity[clock][0] <= 0:
        fail(f"{path}: no activity on the clock port {clock}")
    return activity


# Tables
def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = [title, ""]
    for index, row in enumerate([header] + rows):
        cells = [str(cell).ljust(widths[0]) if column == 0 else str(cell).rjust(widths[column])
                 for column, cell in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines) + "\n"


def milliwatts(value):
    return f"{value * 1e3:.3f}" if value else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="instances.tsv of the power check")
    parser.add_argument("netlist", help="the level's final Verilog netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the power check")
    parser.add_argument("--split", help="register table with the data side held still")
    parser.add_argument("--limits", help="sign-off limits whose [power] macro_mw gives the macros' power")
    parser.add_argument("--macro", action="append", default=[], help="CELL=MW or CELL=report.json, added to each macro")
    parser.add_argument("--report", help="report.json of the same run, for its figures")
    parser.add_argument("--activity", help="activity.tcl of the same run, for the register groups")
    parser.add_argument("--clock", default="clk", help="clock port of the activity")
    arguments = parser.parse_args()

    rows = read_table(arguments.instances)
    split = read_table(arguments.split) if arguments.split else None
    macros = macro_power(arguments.limits, arguments.macro)
    report = read_report(arguments.report) if arguments.report else None
    module, ports, aliases, instances = read_netlist(arguments.netlist)
    if module not in LEVELS:
        fail(f"no units are defined for {module}")
    rules, order, tree_unit, lane_tree_unit = LEVELS[module]
    cells = read_liberty(arguments.liberty)
    design = Design(ports, aliases, instances, cells, macros)

    missing = sorted(set(instances) - set(rows))
    if missing:
        fail(f"{len(missing)} instances of the netlist are not in the table, such as {missing[0]}")
    unknown = [cell for cell in macros if not any(cell == instance[0] for instance in instances.values())]
    if unknown:
        fail(f"--macro {unknown[0]}: no instance of that cell")

    clock_ports, clocks = clock_cells(design)
    unit = attribute(design, rules, order, tree_unit, lane_tree_unit, clocks)

    # Unit of each table row, and its group
    by_unit = collections.defaultdict(float)
    registers = collections.Counter()
    group = collections.defaultdict(float)
    signoff = collections.defaultdict(float)
    for name, (cell, internal, switching, leakage, total) in rows.items():
        if name in instances:
            found, lane = unit[name]
            kind = design.kind(name)
        else:
            found, lane, kind = "other", None, "physical"
        if cell in macros:
            total += macros[cell] / 1e3
            group["macros"] += total
            signoff["macro_power_mw"] += total
            found = "SRAMs" if module == "vsc_slice" else found
        elif kind == "register":
            registers[found, lane] += 1
            if split is not None:
                if name not in split:
                    fail(f"{arguments.split}: no row for the register {name}")
                clock_part = split[name][1]
                group["register clock pins"] += clock_part
                group["register data"] += internal - clock_part + switching
            else:
                group["registers (clock and data)"] += internal + switching
            group["leakage"] += leakage
            signoff["sequential_power_mw"] += total
        elif name in clocks:
            group["clock tree buffers and clock gates"] += internal + switching
            group["leakage"] += leakage
            signoff["clock_power_mw"] += total
        else:
            group["combinational"] += internal + switching
            group["leakage"] += leakage
            signoff["combinational_power_mw"] += total
        signoff["leakage_power_mw"] += leakage
        signoff["power_mw"] += total
        by_unit[found, lane] += total

    table_total = sum(row[4] for row in rows.values()) + sum(
        macros[row[0]] / 1e3 for row in rows.values() if row[0] in macros)
    unit_total = sum(by_unit.values())
    group_total = sum(group.values())
    for label, value in (("units", unit_total), ("groups", group_total)):
        if abs(value - table_total) > 1e-9:
            fail(f"the {label} sum to {value * 1e3:.6f} mW, the table to {table_total * 1e3:.6f} mW")
    strays = sorted({key[0] for key in by_unit} - set(order))
    if strays:
        fail(f"unit {strays[0]} is not in the table's order")

    # By unit
    print(f"Level {module}, clock ports {', '.join(sorted(clock_ports))}, {len(clocks)} clock tree cells")
    print()
    lanes = sorted({lane for _, lane in by_unit if lane is not None})
    header = ["unit"] + [f"lane {lane}" for lane in lanes] + ["total (mW)", "share", "registers"]
    lines = []
    for name in order:
        values = [by_unit.get((name, lane), 0.0) for lane in lanes]
        whole = by_unit.get((name, None), 0.0) + sum(values)
        if not whole and name == "other":
            continue
        count = sum(count for (found, _), count in registers.items() if found == name)
        lane_cells = [milliwatts(value) if name in LANE_UNITS else "" for value in values]
        if name not in LANE_UNITS and any(values):
            lane_cells = [milliwatts(value) for value in values]
        lines.append([name] + lane_cells + [f"{whole * 1e3:.3f}", f"{100 * whole / table_total:.1f}%", count or ""])
    if lanes:
        lane_sums = [sum(value for (found, lane), value in by_unit.items() if lane == index and found in LANE_UNITS)
                     for index in lanes]
        lines.append(["lanes"] + [f"{value * 1e3:.3f}" for value in lane_sums] +
                     [f"{sum(lane_sums) * 1e3:.3f}", f"{100 * sum(lane_sums) / table_total:.1f}%",
                      sum(count for (found, _), count in registers.items() if found in LANE_UNITS)])
    lines.append(["total"] + [""] * len(lanes) + [f"{unit_total * 1e3:.3f}", "100.0%", sum(registers.values())])
    print(table("By unit", header, lines))

    # By group
    lines = []
    for name in GROUPS:
        if name in group or (name.startswith("register ") and split is not None):
            lines.append([name, f"{group[name] * 1e3:.3f}", f"{100 * group[name] / table_total:.1f}%"])
    lines.append(["total", f"{group_total * 1e3:.3f}", "100.0%"])
    print(table("By group", ["group", "mW", "share"], lines))

    # Sign-off figures
    if report is not None:
        lines = []
        worst = 0.0
        for figure in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                       "leakage_power_mw", "macro_power_mw"):
            if figure not in report:
                fail(f"{arguments.report}: no figure {figure}")
            ours = signoff[figure] * 1e3
            worst = max(worst, abs(ours - report[figure]))
            lines.append([figure, f"{report[figure]:.3f}", f"{ours:.3f}", f"{ours - report[figure]:+.4f}"])
        print(table("Against the sign-off figures", ["figure", "report (mW)", "here (mW)", "difference"], lines))
        if worst > 0.001:
            fail(f"a figure differs from {arguments.report} by {worst:.4f} mW")

    # Register groups and their activity
    if arguments.activity:
        activity = read_activity(arguments.activity, arguments.clock)
        cycles = activity[arguments.clock][0] / 2
        named = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        for name, (cell, internal, switching, leakage, total) in rows.items():
            if name not in instances or design.kind(name) != "register":
                continue
            outputs = [pin for pin in ("Q", "QN") if pin in instances[name][1]]
            if not outputs:
                continue
            pin = f"{name}.{outputs[0]}"
            if pin not in activity:
                fail(f"{arguments.activity}: no activity for {pin}")
            density, duty = activity[pin]
            base = re.sub(r"\[\d+\]", "[]", name.split("$")[0])
            entry = named[re.sub(r"^g_lane\[\]\.", "g_lane[*].", base)]
            entry[0] += 1
            entry[1] += total
            entry[2] += split[name][1] if split is not None else 0.0
            entry[3] += density / cycles
            entry[4] += duty if outputs[0] == "Q" else 1.0 - duty
        lines = []
        for base, (count, total, clock_part, toggles, high) in sorted(named.items(), key=lambda item: -item[1][1]):
            lines.append([base, count, f"{total * 1e3:.3f}", f"{clock_part * 1e3:.3f}" if split else "",
                          f"{toggles / count:.4f}", f"{high / count:.4f}"])
        print(table("Registers by name, with output toggles per clock cycle and the share of time at 1",
                    ["register", "flops", "mW", "clock pins (mW)", "toggles", "high"], lines))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"power_breakdown: {failure}", file=sys.stderr)
        sys.exit(1)
