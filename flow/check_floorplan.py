#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets of a level."""

import argparse
import fnmatch
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Targets by level: pin edges as (patterns, edge), the blocks, utilization in percent
TARGETS = {
    "vsc_top": {
        "limits": "signoff/vsc_top.limits.toml",
        "aspect": (1.2, 1.4),
        "west_strip_um": (40.0, 50.0),
        "east_strip_um": (20.0, 30.0),
        "channel_um": (4.0, 12.0),
        "partitions": 4,
        "queues": 8,
        "utilization_pct": (5.0, 70.0),
        "edges": [
            (["s_axis_*"], "west"),
            (["m?_axis_*"], "east"),
            (["reg_*"], "north"),
            (["clk", "rst_n", "scan_en", "test_mode", "scan_in*", "scan_out*"], "south"),
        ],
        "chains": {"clk": 3, "reg_clk": 1},
        "block_chains": 4,
        "design": "design.json",
    },
    "vsc_slice": {
        "limits": "signoff/vsc_slice.limits.toml",
        "utilization_pct": (55.0, 72.0),
        "edges": [
            (["clk"], "north"),
            (["vox_*"], "east"),
            (["rst_n", "smp_*", "hdr_*", "lane_*", "scan_en", "test_mode", "scan_in*", "scan_out*"], "west"),
        ],
        "chains": {"clk": 4},
        "block_chains": 0,
        "design": "designs/vsc_slice.json",
    },
}
ORIENTATIONS = {"N", "FN"}  # R0 and MY
FIRST_STAGE = "DFFASRHQN"
RESET_SYNCHRONIZER = "vsc_sync_reset"
LEVEL_SYNCHRONIZER = "vsc_sync"


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    """Sizes, classes and pin directions of every macro."""
    macros = {}
    for path in paths:
        current = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    current = {"class": "", "size": (0.0, 0.0), "pins": {}}
                    macros[words[1]] = current
                elif current is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    current["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    current["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    current["pins"][pin] = "INOUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    current["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] in macros:
                    current = None
    return macros


def statements(text, section):
    """The '- ...;' statements of one DEF section."""
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in re.split(r";\s*\n", match.group(1)) if part.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    design["components"] = {}
    for entry in statements(text, "COMPONENTS"):
        words = entry.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        design["components"][unescape(words[1])] = {
            "master": words[2],
            "placed": bool(placed),
            "x": int(placed.group(2)) / units if placed else None,
            "y": int(placed.group(3)) / units if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    design["pins"] = {}
    for entry in statements(text, "PINS"):
        words = entry.split()
        name = unescape(words[1])
        if "+ SPECIAL" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        net = re.search(r"\+ NET (\S+)", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        design["pins"][name] = {
            "direction": direction.group(1) if direction else "INOUT",
            "layer": layer.group(1) if layer else None,
            "x": int(placed.group(2)) / units if placed else None,
            "y": int(placed.group(3)) / units if placed else None,
            "net": unescape(net.group(1)) if net else None,
        }
    design["nets"] = {}
    for entry in statements(text, "NETS"):
        name = unescape(entry.split()[1])
        # Only the connections, which come before the first '+': a routed net's wiring
        # follows with points of its own in parentheses.
        connections = re.split(r"\s\+\s", entry, maxsplit=1)[0]
        design["nets"][name] = [(unescape(inst), unescape(pin)) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]
    design["soft_blockages"] = [
        tuple(int(v) / units for v in box)
        for box in re.findall(r"- PLACEMENT \+ SOFT\s+RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
    design["routed_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d|Pad) ", text.split("\nNETS", 1)[-1])) if "\nNETS" in text else set()
    return design


def instances_and_body(root, design_file, module):
    """Instance names of a module in the level's RTL, and the module's own source."""
    with open(f"{root}/{design_file}") as handle:
        files = json.load(handle)["files"]
    instances = []
    for path in files:
        if path.startswith("rtl/"):
            with open(f"{root}/{path}") as handle:
                instances += re.findall(rf"^\s*{module}\s+(\w+)\s*\(", handle.read(), re.M)
    with open(f"{root}/rtl/{module}.sv") as handle:
        return instances, handle.read()


def reset_synchronizer_stages(root, design_file):
    """Names of the two stages of every reset synchronizer that the level's RTL instantiates."""
    instances, body = instances_and_body(root, design_file, RESET_SYNCHRONIZER)
    stages = sorted(set(re.findall(r"^\s*(\w+)\s*<=", body, re.M)))
    if len(stages) != 2:
        raise SystemExit(f"check: {RESET_SYNCHRONIZER} assigns {stages}, not two stages")
    return [f"{instance}.{stage}" for instance in instances for stage in stages]


def level_synchronizer_first_stages(root, design_file):
    """Names of the first stage of every level synchronizer that the level's RTL instantiates."""
    instances, body = instances_and_body(root, design_file, LEVEL_SYNCHRONIZER)
    stages = re.findall(r"^\s*(\w+)\s*<=\s*data_in\s*;", body, re.M)
    if len(stages) != 1:
        raise SystemExit(f"check: {LEVEL_SYNCHRONIZER} takes data_in into {stages}, not one first stage")
    return [f"{instance}.{stages[0]}" for instance in instances]


def read_settings(path):
    """Plain 'set name value' lines of a settings file, with braces or brackets kept as text."""
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^set (\w+) (.+?)$(?=\n(?:set |#|\n|\Z))", text, re.S | re.M):
        settings[match.group(1)] = match.group(2).strip()
    return settings


class Checker:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def check(self, condition, what):
        if condition:
            self.passes += 1
        else:
            self.failures.append(what)
        return condition


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--level", choices=sorted(TARGETS), required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True, help="the level's layout settings (Tcl)")
    parser.add_argument("--root", default=".", help="the project's root")
    options = parser.parse_args()

    target = TARGETS[options.level]
    macros = read_lef(options.lef)
    design = read_def(options.def_file)
    settings = read_settings(options.settings)
    with open(f"{options.root}/{target['limits']}", "rb") as handle:
        limits = tomllib.load(handle)
    result = Checker()
    comps = design["components"]
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    print(f"check: {options.level} die {width:.3f} x {height:.3f} um, aspect {width / height:.3f}")

    def size(master):
        return macros[master]["size"] if master in macros else (0.0, 0.0)

    def box(name):
        comp = comps[name]
        w, h = size(comp["master"])
        return (comp["x"], comp["y"], comp["x"] + w, comp["y"] + h)

    # Placement and orientation
    unplaced = [name for name, comp in comps.items() if not comp["placed"]]
    result.check(not unplaced, f"{len(unplaced)} instances unplaced, such as {unplaced[:3]}")
    unknown = sorted({comp["master"] for comp in comps.values() if comp["master"] not in macros})
    result.check(not unknown, f"masters missing from the LEFs: {unknown[:5]}")
    blocks = [name for name, comp in comps.items() if macros.get(comp["master"], {}).get("class", "").startswith("BLOCK")]
    for name in blocks:
        result.check(comps[name]["orient"] in ORIENTATIONS, f"block {name} faces {comps[name]['orient']}, not R0 or MY")
        bx0, by0, bx1, by1 = box(name)
        result.check(bx0 >= x0 and by0 >= y0 and bx1 <= x1 + 1e-6 and by1 <= y1 + 1e-6, f"block {name} leaves the die")

    # Column of partitions between the strips
    if options.level == "vsc_top":
        aspect = width / height
        result.check(target["aspect"][0] <= aspect <= target["aspect"][1], f"aspect {aspect:.3f} outside {target['aspect']}")
        result.check(width > height, "the long side does not run west to east")
        slices = sorted((name for name in blocks if comps[name]["master"] == "vsc_slice"),
                        key=lambda name: int(re.search(r"(\d+)", name).group(1)))
        queues = [name for name in blocks if comps[name]["master"] == "fakeram7_256x32"]
        result.check(len(slices) == target["partitions"], f"{len(slices)} partitions, not {target['partitions']}")
        result.check(len(queues) == target["queues"], f"{len(queues)} header queues, not {target['queues']}")
        if slices:
            boxes = [box(name) for name in slices]
            result.check(len({round(b[0], 3) for b in boxes}) == 1, "partitions are not in one column")
            result.check(all(comps[name]["orient"] == "N" for name in slices), "a partition is not at R0")
            west = boxes[0][0] - x0
            east = x1 - boxes[0][2]
            print(f"check: west strip {west:.3f} um, east strip {east:.3f} um")
            result.check(target["west_strip_um"][0] <= west <= target["west_strip_um"][1], f"west strip {west:.3f} um")
            result.check(target["east_strip_um"][0] <= east <= target["east_strip_um"][1], f"east strip {east:.3f} um")
            for upper, lower, name in zip(boxes, boxes[1:], slices[1:]):
                gap = upper[1] - lower[3]
                print(f"check: channel above {name} {gap:.3f} um")
                result.check(target["channel_um"][0] <= gap <= target["channel_um"][1], f"channel above {name} is {gap:.3f} um")
            north = y1 - boxes[0][3]
            result.check(target["channel_um"][0] <= north <= target["channel_um"][1], f"north channel is {north:.3f} um")
            for queue in queues:
                result.check(box(queue)[2] <= boxes[0][0], f"header queue {queue} is not in the west strip")

            # Room for the clock buffer in the channel above each partition, at the centre line
            centre = (boxes[0][0] + boxes[0][2]) / 2
            for name, sb in zip(slices, boxes):
                room = [b for b in design["soft_blockages"]
                        if b[0] < centre < b[2] and abs(b[1] - sb[3]) < 0.01 and b[3] > b[1]]
                result.check(bool(room), f"no room kept for the clock buffer above {name}")
                clock = design["pins"].get("clk", {}).get("x")
                if room and clock is not None:
                    result.check(room[0][0] <= clock <= room[0][2], f"clock pin at x {clock:.3f} is off the trunk above {name}")

    # Keep-outs: no cell over a block or within the rows' halo around it
    halo = [float(v) for v in settings.get("row_halo", settings.get("macro_halo", "{0 0}")).strip("{}").split()]
    block_boxes = [box(name) for name in blocks]
    cells = [name for name, comp in comps.items()
             if comp["placed"] and macros.get(comp["master"], {}).get("class", "").startswith("CORE")]
    grid = defaultdict(list)
    for bx0, by0, bx1, by1 in block_boxes:
        for gx in range(int((bx0 - halo[0]) // 20), int((bx1 + halo[0]) // 20) + 1):
            for gy in range(int((by0 - halo[1]) // 20), int((by1 + halo[1]) // 20) + 1):
                grid[(gx, gy)].append((bx0 - halo[0], by0 - halo[1], bx1 + halo[0], by1 + halo[1]))
    intruders = []
    cell_area = 0.0
    for name in cells:
        cx0, cy0, cx1, cy1 = box(name)
        # Fill and decap of a finished layout take no share of the utilization
        if macros.get(comps[name]["master"], {}).get("class") != "CORE SPACER":
            cell_area += (cx1 - cx0) * (cy1 - cy0)
        for kx0, ky0, kx1, ky1 in grid.get((int(cx0 // 20), int(cy0 // 20)), []):
            if cx0 < kx1 - 1e-6 and cx1 > kx0 + 1e-6 and cy0 < ky1 - 1e-6 and cy1 > ky0 + 1e-6:
                intruders.append(name)
                break
    result.check(not intruders, f"{len(intruders)} cells inside a block's keep-out, such as {intruders[:3]}")

    # Utilization of the area left to cells, and of the whole core where the macros stand inside it
    block_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in block_boxes)
    if options.level == "vsc_top":
        utilization = 100.0 * cell_area / (width * height - block_area)
    else:
        utilization = 100.0 * (cell_area + block_area) / (width * height)
    print(f"check: utilization {utilization:.1f}%")
    low, high = target["utilization_pct"]
    result.check(low <= utilization <= high, f"utilization {utilization:.1f}% outside {low} to {high}")

    # Pins by edge and layer
    top_layer = limits["routing"]["top_layer"]
    margin = 0.5
    for name, pin in design["pins"].items():
        result.check(pin["x"] is not None, f"pin {name} is not placed")
        if pin["x"] is None:
            continue
        result.check(pin["layer"] in LAYERS and LAYERS.index(pin["layer"]) <= LAYERS.index(top_layer),
                     f"pin {name} on {pin['layer']}, above {top_layer}")
        edge = {"west": pin["x"] - x0 < margin, "east": x1 - pin["x"] < margin,
                "south": pin["y"] - y0 < margin, "north": y1 - pin["y"] < margin}
        wanted = [side for patterns, side in target["edges"] if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        result.check(bool(wanted), f"pin {name} has no edge in the targets")
        if wanted:
            result.check(edge[wanted[0]], f"pin {name} is not on the {wanted[0]} edge")
    if options.level == "vsc_top" and slices:
        for index, name in enumerate(slices):
            sb = box(name)
            for pin_name, pin in design["pins"].items():
                if pin_name.startswith(f"m{index}_axis_") and pin["y"] is not None:
                    result.check(sb[1] <= pin["y"] <= sb[3], f"pin {pin_name} is not beside partition {index}")
    if options.level == "vsc_slice" and "clk" in design["pins"]:
        offset = abs(design["pins"]["clk"]["x"] - (x0 + x1) / 2)
        result.check(offset < 0.1 * width, f"clock pin {offset:.1f} um from the middle of the north edge")

    # Routing layers of the flow and of any routed wire
    signal_top = settings.get("signal_layers", "").split("-")[-1]
    clock_top = settings.get("clock_layers", "").split("-")[-1]
    for what, layer in (("signal", signal_top), ("clock", clock_top)):
        result.check(layer in LAYERS and LAYERS.index(layer) <= LAYERS.index(top_layer),
                     f"{what} routing reaches {layer}, above {top_layer}")
    high_wires = [layer for layer in design["routed_layers"] if LAYERS.index(layer) > LAYERS.index(top_layer)]
    result.check(not high_wires, f"signal wires on {sorted(high_wires)}, above {top_layer}")

    # Scan chains, traced through the netlist from each scan_in port
    def master(inst):
        return comps[inst]["master"] if inst in comps else ""

    drivers = {}
    loads = defaultdict(list)
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                drives = design["pins"].get(pin, {}).get("direction") == "INPUT"
            else:
                drives = macros.get(master(inst), {}).get("pins", {}).get(pin) == "OUTPUT"
            if drives:
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    net_of = {}
    for net, terms in design["nets"].items():
        for term in terms:
            net_of[term] = net

    def through_buffers(net, seen):
        """Loads of a net, looking through buffers and inverters."""
        found = []
        for inst, pin in loads.get(net, []):
            if re.match(r"(BUF|INV|CKINV|HB)", master(inst)) and pin == "A":
                out = net_of.get((inst, "Y"))
                if out and out not in seen:
                    seen.add(out)
                    found.extend(through_buffers(out, seen))
            else:
                found.append((inst, pin))
        return found

    clock_root_cache = {}

    def clock_root(net):
        start = net
        for _ in range(64):
            if net in clock_root_cache:
                clock_root_cache[start] = clock_root_cache[net]
                return clock_root_cache[net]
            driver = drivers.get(net)
            if driver is None:
                return "undriven"
            inst, pin = driver
            if inst == "PIN":
                clock_root_cache[start] = pin
                return pin
            cell = master(inst)
            if cell.startswith("ICG"):
                net = net_of.get((inst, "CLK"))
            elif re.match(r"(BUF|INV|CKINV|HB)", cell):
                net = net_of.get((inst, "A"))
            else:
                return cell
            if net is None:
                return "undriven"
        return "loop"

    flops = [name for name, comp in comps.items() if comp["master"].startswith("SDFH")]
    plain = [name for name, comp in comps.items() if re.match(r"(DFF|DHL|DLL)", comp["master"])]
    # Full scan: every flop is on a chain but the two stages of each reset synchronizer
    exempt = reset_synchronizer_stages(options.root, target["design"])
    strays = [name for name in plain if re.sub(r"\$.*", "", name) not in exempt]
    result.check(not strays, f"{len(strays)} flops outside scan that are no reset synchronizer stage, such as {strays[:3]}")
    print(f"check: {len(plain)} flops outside scan, {len(exempt)} reset synchronizer stages in the RTL")

    # First stages that no chain may end on, besides the reset synchronizers' cells
    first_stages = level_synchronizer_first_stages(options.root, target["design"])
    print(f"check: {len(first_stages)} level synchronizer first stages in the RTL")

    on_chain = Counter()
    chains_by_clock = Counter()
    lengths = []
    scan_ports = sorted((name for name in design["pins"] if name.startswith("scan_in[")),
                        key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1)))
    for port in scan_ports:
        bit = re.search(r"\[(\d+)\]", port).group(1)
        out_port = f"scan_out[{bit}]"
        net = design["pins"][port]["net"]
        length = 0
        clocks = set()
        through_block = None
        ending = None
        seen = {net}
        while net is not None:
            followers = [term for term in through_buffers(net, seen)
                         if term[1] == "SI" or term[1].startswith("scan_in[") or term == ("PIN", out_port)]
            if ("PIN", out_port) in followers:
                ending = net
                break
            if len(followers) != 1:
                break
            inst, pin = followers[0]
            if pin == "SI":
                on_chain[inst] += 1
                length += 1
                clocks.add(clock_root(net_of.get((inst, "CLK"))))
                net = net_of.get((inst, "QN"))
            else:
                through_block = inst
                net = net_of.get((inst, pin.replace("scan_in", "scan_out")))
            if net in seen:
                break
            seen.add(net)
        complete = ending is not None
        result.check(complete, f"chain from {port} does not reach {out_port}")
        if not complete:
            continue
        end_driver = drivers.get(ending)
        end_name = re.sub(r"\$.*", "", end_driver[0]) if end_driver else ""
        level_first = any(end_name == stage or end_name.endswith("." + stage) for stage in first_stages)
        result.check(end_driver is None or not (master(end_driver[0]).startswith(FIRST_STAGE) or level_first),
                     f"chain {port} ends on a synchronizer's first stage")
        if through_block:
            print(f"check: chain {port} to {out_port} through {through_block}")
            continue
        result.check(len(clocks) == 1, f"chain {port} mixes clocks {sorted(clocks)}")
        clock = next(iter(clocks)) if clocks else "none"
        chains_by_clock[clock] += 1
        lengths.append(length)
        print(f"check: chain {port} to {out_port} on {clock}, {length} flops")
    for clock, count in target["chains"].items():
        result.check(chains_by_clock[clock] == count, f"{chains_by_clock[clock]} chains on {clock}, not {count}")
    missing = [name for name in flops if on_chain[name] != 1]
    result.check(not missing, f"{len(missing)} scan flops on no chain or on two, such as {missing[:3]}")
    if target["block_chains"]:
        expected = target["partitions"] * target["block_chains"]
        through = sum(1 for port in scan_ports if int(re.search(r"\[(\d+)\]", port).group(1)) < expected)
        result.check(through == expected, f"{through} partition chains at the top, not {expected}")

    # Scan enable tree
    enable_net = design["pins"].get("scan_en", {}).get("net")
    fanouts = []
    pending = [enable_net] if enable_net else []
    while pending:
        net = pending.pop()
        fanouts.append(len(loads.get(net, [])))
        for inst, pin in loads.get(net, []):
            if re.match(r"(BUF|INV|CKINV|HB)", master(inst)):
                out = net_of.get((inst, "Y"))
                if out:
                    pending.append(out)
    result.check(bool(fanouts) and max(fanouts) <= 32, f"scan enable nets reach a fanout of {max(fanouts or [0])}")
    print(f"check: scan enable tree of {len(fanouts)} nets, largest fanout {max(fanouts or [0])}")

    for failure in result.failures:
        print(f"check: FAIL {failure}")
    print(f"check: {result.passes} passed, {len(result.failures)} failed")
    return 1 if result.failures else 0


if __name__ == "__main__":
    sys.exit(main())
