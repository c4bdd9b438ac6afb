#!/usr/bin/env python3
"""Figures of the hand-off views: the abstracts' pins by side and layer, and the timing views' arcs at each corner."""

import argparse
import re
import sys
from bisect import bisect_left
from pathlib import Path

# Timing figures are read at a 20 ps slew on clock and data pins and a 4 fF load,
# the constraints' port load
SLEW_PS = 20.0
LOAD_FF = 4.0


# Abstract

def read_abstract(path):
    macro = None
    size = None
    pins = {}
    obstructions = {}
    pin = None
    use = None
    layer = None
    in_obstruction = False
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "direction": None, "shapes": []}
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
        elif words[0] == "USE" and pin:
            pins[pin]["use"] = words[1]
        elif words[0] == "DIRECTION" and pin:
            pins[pin]["direction"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(value) for value in words[-4:])
            if pin:
                pins[pin]["shapes"].append((layer, box))
            elif in_obstruction:
                obstructions.setdefault(layer, []).append(box)
    if macro is None or size is None:
        sys.exit(f"summary: {path} has no macro or size")
    return macro, size, pins, obstructions


def side(box, size):
    width, height = size
    x0, y0, x1, y1 = box
    edges = []
    if x0 <= 0.001:
        edges.append("west")
    if x1 >= width - 0.001:
        edges.append("east")
    if y0 <= 0.001:
        edges.append("south")
    if y1 >= height - 0.001:
        edges.append("north")
    return edges[0] if len(edges) == 1 else "inside" if not edges else "+".join(edges)


def bus_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def abstract_lines(path):
    macro, size, pins, obstructions = read_abstract(path)
    lines = [f"{macro} abstract {Path(path).name}: {size[0]:g} x {size[1]:g} um"]
    groups = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        where = sorted({(side(box, size), layer) for layer, box in pin["shapes"]})
        key = (bus_name(name), pin["direction"], tuple(where))
        groups[key] = groups.get(key, 0) + 1
    signal = sum(1 for pin in pins.values() if pin["use"] not in ("POWER", "GROUND"))
    lines.append(f"  signal pins: {signal}")
    by_side = {}
    for (bus, direction, where), count in groups.items():
        for edge, layer in where:
            by_side.setdefault((edge, layer), []).append(f"{bus}{'' if count == 1 else f'[{count}]'} {direction.lower()}")
    for (edge, layer), names in sorted(by_side.items()):
        lines.append(f"  {edge:6s} {layer}: {', '.join(sorted(names))}")
    for name, pin in pins.items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = {}
        for layer, box in pin["shapes"]:
            layers[layer] = layers.get(layer, 0) + 1
        lines.append(f"  supply {name} ({pin['use'].lower()}): "
                     + ", ".join(f"{count} shapes on {layer}" for layer, count in sorted(layers.items())))
    outside = 0
    for boxes in obstructions.values():
        for x0, y0, x1, y1 in boxes:
            if x0 < -0.0005 or y0 < -0.0005 or x1 > size[0] + 0.0005 or y1 > size[1] + 0.0005:
                outside += 1
    lines.append(f"  obstructions on {', '.join(sorted(obstructions))}; {outside} shapes past the outline")
    return lines


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def statements(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    start = 0
    quoted = False
    for position, char in enumerate(text):
        if char == '"':
            quoted = not quoted
        elif not quoted and char in "{};":
            yield text[start:position].strip(), char
            start = position + 1


def read_liberty(path):
    root = Group("root", "")
    stack = [root]
    for head, end in statements(Path(path).read_text()):
        if end == "{":
            match = re.match(r"([\w]+)\s*\((.*)\)$", head, re.S)
            if not match:
                sys.exit(f"summary: {path}: can't read group {head[:60]}")
            group = Group(match.group(1), match.group(2).strip().strip('"'))
            stack[-1].groups.append(group)
            stack.append(group)
        elif end == "}":
            if head:
                sys.exit(f"summary: {path}: stray text {head[:60]}")
            stack.pop()
        elif head:
            if ":" in head and not re.match(r"^\w+\s*\(", head):
                name, value = head.split(":", 1)
                stack[-1].attributes[name.strip()] = value.strip().strip('"')
            else:
                match = re.match(r"(\w+)\s*\((.*)\)$", head, re.S)
                if not match:
                    sys.exit(f"summary: {path}: can't read {head[:60]}")
                stack[-1].complex[match.group(1)] = match.group(2)
    if len(stack) != 1:
        sys.exit(f"summary: {path}: groups left open")
    return root.groups[0]


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", text)]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    at = min(max(bisect_left(axis, point), 1), len(axis) - 1)
    low, high = axis[at - 1], axis[at]
    share = (point - low) / (high - low)
    return values[at - 1] + share * (values[at] - values[at - 1])


def table_value(table, templates, points):
    template = templates.get(table.args, {})
    variables = [template.get(f"variable_{index}") for index in (1, 2)]
    axes = [numbers(table.complex.get(f"index_{index}", template.get(f"index_{index}", ""))) for index in (1, 2)]
    values = numbers(table.complex["values"])
    if table.args == "scalar":
        return values[0]
    if not axes[1]:
        return interpolate(axes[0], values, points[variables[0]])
    rows = [values[row * len(axes[1]):(row + 1) * len(axes[1])] for row in range(len(axes[0]))]
    across = [interpolate(axes[1], row, points[variables[1]]) for row in rows]
    return interpolate(axes[0], across, points[variables[0]])


def liberty_figures(path):
    library = read_liberty(path)
    templates = {}
    for template in library.find("lu_table_template"):
        entry = dict(template.attributes)
        for index in (1, 2):
            if f"index_{index}" in template.complex:
                entry[f"index_{index}"] = template.complex[f"index_{index}"]
        templates[template.args] = entry
    points = {"input_net_transition": SLEW_PS, "related_pin_transition": SLEW_PS,
              "constrained_pin_transition": SLEW_PS, "total_output_net_capacitance": LOAD_FF}
    cell = library.find("cell")[0]
    pins = list(cell.find("pin"))
    for bus in cell.find("bus"):
        pins.extend(bus.find("pin"))
    figures = {"pins": len(pins), "supplies": [group.args for group in cell.find("pg_pin")],
               "related_supplies": sum(1 for pin in pins if "related_power_pin" in pin.attributes
                                       and "related_ground_pin" in pin.attributes),
               "arcs": {}, "insertion": {}, "period": {}, "output": {}, "setup": {}, "hold": {}}
    for pin in pins:
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin", pin.args)
            early = "sdf_cond" in timing.attributes
            figures["arcs"][kind] = figures["arcs"].get(kind, 0) + 1
            tables = {group.kind: group for group in timing.groups}
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                for edge in ("cell_rise", "cell_fall"):
                    figures["insertion"][(pin.args, kind, edge)] = table_value(tables[edge], templates, points)
            elif kind == "minimum_period":
                figures["period"][pin.args] = table_value(tables["rise_constraint"], templates, points)
            elif kind == "rising_edge":
                value = [table_value(tables[edge], templates, points) for edge in ("cell_rise", "cell_fall") if edge in tables]
                key = (clock, "early" if early else "late")
                worst = min(value) if early else max(value)
                entry = figures["output"].setdefault(key, [])
                entry.append((worst, pin.args))
            elif kind in ("setup_rising", "hold_rising"):
                value = max(table_value(tables[edge], templates, points)
                            for edge in ("rise_constraint", "fall_constraint") if edge in tables)
                figures["setup" if kind == "setup_rising" else "hold"].setdefault(clock, []).append((value, pin.args))
    figures["voltage"] = library.attributes.get("nom_voltage")
    figures["temperature"] = library.attributes.get("nom_temperature")
    return figures


def liberty_lines(paths):
    lines = [f"timing views at {SLEW_PS:g} ps slew and {LOAD_FF:g} fF load, in ps"]
    by_corner = {}
    for path in paths:
        corner = re.search(r"_(SS|TT|FF)\.lib$", path).group(1)
        by_corner[corner] = liberty_figures(path)
    for corner, figures in by_corner.items():
        lines.append(f"  {corner} ({figures['voltage']} V, {figures['temperature']} C): {figures['pins']} pins, "
                     f"supplies {' '.join(figures['supplies'])}, {figures['related_supplies']} pins name them")
        lines.append("    arcs: " + ", ".join(f"{kind} {count}" for kind, count in sorted(figures["arcs"].items())))
        for (pin, kind, edge), value in sorted(figures["insertion"].items()):
            lines.append(f"    clock insertion {pin} {kind.split('_')[0]} {edge.split('_')[1]}: {value:.1f}")
        for pin, value in sorted(figures["period"].items()):
            lines.append(f"    minimum period {pin}: {value:.1f}")
        for (clock, when), entries in sorted(figures["output"].items()):
            entries.sort()
            low, high = entries[0], entries[-1]
            lines.append(f"    clock-to-output {clock} {when}: {low[0]:.1f} ({low[1]}) to {high[0]:.1f} ({high[1]}), "
                         f"{len(entries)} outputs")
        for name in ("setup", "hold"):
            for clock, entries in sorted(figures[name].items()):
                entries.sort()
                lines.append(f"    {name} to {clock}: {entries[0][0]:.1f} ({entries[0][1]}) to "
                             f"{entries[-1][0]:.1f} ({entries[-1][1]}), {len(entries)} inputs")
    if "SS" in by_corner and "FF" in by_corner:
        for key in sorted(by_corner["SS"]["output"]):
            slow = max(value for value, _ in by_corner["SS"]["output"][key])
            fast = max(value for value, _ in by_corner["FF"]["output"].get(key, [(float("nan"), "")]))
            lines.append(f"  latest clock-to-output {key[0]} {key[1]}: SS {slow:.1f}, FF {fast:.1f}, FF/SS {fast / slow:.2f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    lines = []
    for path in options.lef:
        lines.extend(abstract_lines(path))
        lines.append("")
    designs = {}
    for path in options.lib:
        designs.setdefault(re.sub(r"_(SS|TT|FF)\.lib$", "", Path(path).name), []).append(path)
    for design, paths in designs.items():
        lines.append(design)
        lines.extend(liberty_lines(sorted(paths, key=lambda path: "SS TT FF".index(path[-6:-4]))))
        lines.append("")
    Path(options.out).write_text("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
