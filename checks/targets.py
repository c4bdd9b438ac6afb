#!/usr/bin/env python3
"""Targets that sign-off does not measure, read from the layouts and the flow's reports."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SLVT_LIMIT_PCT = 32.0
UTILIZATION_PCT = 62.0
UTILIZATION_TOLERANCE_PCT = 0.5
ASPECT_RANGE = (1.25, 1.35)
CHANNEL_MAX_UM = 12.0
SLICE_MACROS = {"fakeregfile_64x64": 32, "fakeregfile_32x46": 16}
TOP_MACROS = {"fakeram7_256x32": 8}
PARTITIONS = 4
LANES = 2
ALL_MACROS = 200

# Clock budgets at SS, in ps, from the clock tree section of the specification
PARTITION_LATENCY_PS = 400.0
PARTITION_PIN_LATENCY_PS = 250.0
ARRIVALS = re.compile(r"^(registers|register files|port registers)\s+\d+\s+early\s+([\d.]+)\s+mean\s+([\d.]+)\s+late\s+([\d.]+)", re.M)

results = []
pending = {}
listed_misses = []


def item_key(name):
    """The item's key in signoff/pending: its name in lower case, words joined by underscores."""
    return re.sub(r"[^a-z0-9]+", "_", name.lower()).strip("_")


def verdict(name, passed, text):
    key = item_key(name)
    if key in pending:
        listed = pending.pop(key)
        if passed:
            results.append(False)
            print(f"targets: FAIL {name}: {text}; passes, but signoff/pending lists it ({listed})")
        else:
            results.append(True)
            listed_misses.append(key)
            print(f"targets: pending {name}: {text} (signoff/pending: {listed})")
        return
    results.append(passed)
    print(f"targets: {'pass' if passed else 'FAIL'} {name}: {text}")


def read_pending(path):
    """Rows of signoff/pending whose key has no colon, the project's own checks."""
    rows = {}
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if not words or words[0].startswith("#") or ":" in words[0]:
                continue
            rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


class Unreadable(Exception):
    pass


def read_def(path):
    """Die in um, and the components as (name, master, x, y, orientation) in um."""
    if not Path(path).is_file():
        raise Unreadable(f"no layout {path}")
    units = None
    die = None
    components = []
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise Unreadable(f"{path}: a die that is not a rectangle: {line.strip()}")
                die = numbers
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*);\s*$", statement)
                statement = ""
                if not match:
                    raise Unreadable(f"{path}: cannot read a component near {line.strip()}")
                place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
                if place:
                    x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
                else:
                    x = y = None
                    orientation = None
                components.append((match.group(1), match.group(2), x, y, orientation))
    if units is None or die is None or not inside:
        raise Unreadable(f"{path}: no units, die area or components")
    scale = 1.0 / units
    die_um = [value * scale for value in die]
    placed = [(name, master, None if x is None else x * scale, None if y is None else y * scale, orientation)
              for name, master, x, y, orientation in components]
    return die_um, placed


def lef_size(path, macro):
    if not Path(path).is_file():
        raise Unreadable(f"no abstract {path}")
    text = Path(path).read_text()
    match = re.search(rf"MACRO\s+{macro}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        raise Unreadable(f"{path}: no SIZE for {macro}")
    return float(match.group(1)), float(match.group(2))


def key_values(path):
    if not Path(path).is_file():
        raise Unreadable(f"no report {path}")
    values = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or line.startswith("#"):
            continue
        values[words[0]] = words[1:]
    return values


def number(values, key, path):
    try:
        return float(values[key][0])
    except (KeyError, IndexError, ValueError):
        raise Unreadable(f"{path}: no number for {key}")


def check(name, function, *arguments):
    try:
        function(*arguments)
    except Unreadable as error:
        pending.pop(item_key(name), None)
        results.append(False)
        print(f"targets: FAIL {name}: cannot check: {error}")


def slvt_share(level, layout, work):
    out = Path(work) / f"{level}_cells.json"
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "common" / "cell_mix.py"), layout,
                             "--json", str(out)], capture_output=True, text=True, timeout=300)
    if result.returncode != 0 or not out.is_file():
        raise Unreadable(f"cell count of {layout} failed: {result.stderr.strip()[-300:]}")
    cells = json.loads(out.read_text())
    share = cells["slvt_share_pct"]
    if not cells["standard_cells"]:
        raise Unreadable(f"{layout} holds no standard cells")
    verdict(f"SLVT share, {level}", share <= SLVT_LIMIT_PCT,
            f"{share:.2f}% of {cells['standard_cells']} cells (at most {SLVT_LIMIT_PCT:.0f}%)")


def utilization(floorplan, slice_layout):
    values = key_values(floorplan)
    reported = number(values, "utilization_pct", floorplan)
    cells = number(values, "cell_area_um2", floorplan)
    macros = number(values, "macro_area_um2", floorplan)
    die, _ = read_def(slice_layout)
    area = (die[2] - die[0]) * (die[3] - die[1])
    computed = 100.0 * (cells + macros) / area
    passed = (abs(reported - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT
              and abs(computed - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT)
    verdict("partition starting utilization", passed,
            f"{reported:.1f}% reported, {computed:.2f}% from {cells + macros:.0f} um2 of cells and macros "
            f"in the {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um partition "
            f"({UTILIZATION_PCT:.0f}% +- {UTILIZATION_TOLERANCE_PCT})")


def aspect(top_layout):
    die, _ = read_def(top_layout)
    width = die[2] - die[0]
    height = die[3] - die[1]
    ratio = width / height
    low, high = ASPECT_RANGE
    verdict("die aspect", low <= ratio <= high and width > height,
            f"{width:.3f} x {height:.3f} um, {ratio:.3f}:1, long side west to east ({low} to {high})")


def channels(top_layout, slice_lef):
    _, components = read_def(top_layout)
    width, height = lef_size(slice_lef, "vsc_slice")
    blocks = []
    for name, master, x, y, orientation in components:
        if master != "vsc_slice":
            continue
        if x is None:
            raise Unreadable(f"{top_layout}: {name} is not placed")
        if orientation not in ("N", "S", "FN", "FS"):
            raise Unreadable(f"{top_layout}: {name} is turned ({orientation})")
        blocks.append((y, y + height, x, x + width, name))
    if len(blocks) != PARTITIONS:
        raise Unreadable(f"{top_layout} places {len(blocks)} partitions, not {PARTITIONS}")
    blocks.sort()
    gaps = []
    for lower, upper in zip(blocks, blocks[1:]):
        if lower[2] != upper[2] or lower[3] != upper[3]:
            raise Unreadable(f"{lower[4]} and {upper[4]} do not stand in one column")
        gaps.append((upper[0] - lower[1], lower[4], upper[4]))
    passed = all(0 < gap <= CHANNEL_MAX_UM for gap, _, _ in gaps)
    verdict("channels between partitions", passed,
            ", ".join(f"{gap:.3f} um between {a} and {b}" for gap, a, b in gaps) + f" (at most {CHANNEL_MAX_UM} um)")


def clock_sections(report):
    if not Path(report).is_file():
        raise Unreadable(f"no clock report {report}")
    text = Path(report).read_text()
    return re.split(r"^(?:== (\S+) at (\S+)|## (\S+))\s*$", text, flags=re.M)


def arrivals_at(text, report):
    arrivals = {kind: tuple(float(value) for value in values) for kind, *values in ARRIVALS.findall(text)}
    if "registers" not in arrivals or "register files" not in arrivals:
        raise Unreadable(f"{report} gives no register or register file arrivals at SS")
    return arrivals


def slice_clock(report):
    parts = clock_sections(report)
    slow = [(parts[index], parts[index + 3]) for index in range(1, len(parts) - 3, 4) if parts[index + 1] == "SS"]
    if not slow:
        raise Unreadable(f"{report} has no section at SS")
    stage, text = slow[-1]
    arrivals = arrivals_at(text, report)
    latency = max(arrivals["registers"][2], arrivals["register files"][2])
    verdict("clock pin to registers and macros, partition", latency <= PARTITION_LATENCY_PS,
            f"{latency:.1f} ps at the latest, {stage} at SS (at most {PARTITION_LATENCY_PS:.0f} ps)")


def top_clock(report):
    parts = clock_sections(report)
    slow = [parts[index + 3] for index in range(1, len(parts) - 3, 4) if parts[index + 2] == "slow"]
    if not slow:
        raise Unreadable(f"{report} has no slow section")
    text = slow[-1]
    pins = {}
    for line in text.splitlines():
        match = re.match(r"^\s*([\d.]+)\s+(?:([\d.]+)\s+)?network latency (u_slice\d+)/clk\s*$", line)
        if match:
            pins.setdefault(match.group(3), []).extend(float(value) for value in match.groups()[:2] if value)
    over = {pin: max(values) for pin, values in pins.items() if max(values) > PARTITION_PIN_LATENCY_PS}
    if over:
        verdict("die clock pin to partition clock pins, top", False,
                ", ".join(f"{pin}/clk {value:.1f} ps" for pin, value in sorted(over.items()))
                + f" (at most {PARTITION_PIN_LATENCY_PS:.0f} ps)")
    elif len(pins) < PARTITIONS:
        raise Unreadable(f"{report} gives the latency of {len(pins)} of the {PARTITIONS} partition clock pins")
    else:
        verdict("die clock pin to partition clock pins, top", True,
                ", ".join(f"{pin}/clk {max(values):.1f} ps" for pin, values in sorted(pins.items()))
                + f" (at most {PARTITION_PIN_LATENCY_PS:.0f} ps)")


def withdrawn(roots):
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "kit" / "check_withdrawn.py"), *roots],
                            capture_output=True, text=True, timeout=1200)
    lines = result.stdout.strip().splitlines() + result.stderr.strip().splitlines()
    if not any("files checked" in line for line in lines):
        raise Unreadable(f"check_withdrawn gave no count: {' '.join(lines)[-300:]}")
    verdict("withdrawn macro absent", result.returncode == 0, " / ".join(lines[-3:]))


def macros(slice_layout, top_layout):
    _, slice_components = read_def(slice_layout)
    _, top_components = read_def(top_layout)
    counts = {}
    for _, master, _, _, _ in slice_components + top_components:
        counts[master] = counts.get(master, 0) + 1
    in_slice = {name: sum(1 for _, master, _, _, _ in slice_components if master == name) for name in SLICE_MACROS}
    in_top = {name: sum(1 for _, master, _, _, _ in top_components if master == name) for name in TOP_MACROS}
    partitions = sum(1 for _, master, _, _, _ in top_components if master == "vsc_slice")
    total = partitions * sum(in_slice.values()) + sum(in_top.values())
    passed = in_slice == SLICE_MACROS and in_top == TOP_MACROS and partitions == PARTITIONS and total == ALL_MACROS
    verdict("macros", passed,
            f"{sum(in_slice.values())} a partition {in_slice}, {sum(in_top.values())} in the top {in_top}, "
            f"{partitions} partitions, {total} in all ({ALL_MACROS})")


def lane_gates(slice_layout):
    """One clock gate for each lane of the partition, and none shared."""
    _, components = read_def(slice_layout)
    gates = [name for name, master, _, _, _ in components if master.startswith("ICG")]
    lanes = {}
    for name in gates:
        match = re.match(r"g_lane\\?\[(\d+)\\?\]\.u_clkgate\.", name)
        if match:
            lanes.setdefault(int(match.group(1)), []).append(name)
    passed = sorted(lanes) == list(range(LANES)) and all(len(names) == 1 for names in lanes.values())
    verdict("clock gates per lane, partition", passed,
            f"{len(gates)} clock gates, lanes {dict(sorted((lane, len(names)) for lane, names in lanes.items()))}"
            f" (one for each of {LANES} lanes)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--floorplan", required=True, help="the partition's floorplan report")
    parser.add_argument("--slice-clock", help="the partition's clock tree report")
    parser.add_argument("--top-clock", help="the top's clock tree report")
    parser.add_argument("--withdrawn", nargs="+", required=True, help="folders that check_withdrawn.py reads")
    parser.add_argument("--work", required=True)
    parser.add_argument("--pending", default=str(ROOT / "signoff" / "pending"),
                        help="items listed here by key may fail, and must")
    options = parser.parse_args()

    Path(options.work).mkdir(parents=True, exist_ok=True)
    pending.update(read_pending(options.pending))
    check("SLVT share, partition", slvt_share, "partition", options.slice_def, options.work)
    check("SLVT share, top", slvt_share, "top", options.top_def, options.work)
    check("partition starting utilization", utilization, options.floorplan, options.slice_def)
    check("die aspect", aspect, options.top_def)
    check("channels between partitions", channels, options.top_def, options.slice_lef)
    if options.slice_clock:
        check("clock, partition", slice_clock, options.slice_clock)
    if options.top_clock:
        check("clock, top", top_clock, options.top_clock)
    check("withdrawn macro absent", withdrawn, options.withdrawn)
    check("macros", macros, options.slice_def, options.top_def)
    check("clock gates per lane, partition", lane_gates, options.slice_def)

    for key in pending:
        results.append(False)
        print(f"targets: FAIL signoff/pending lists {key}, which is no item of this check")
    failed = results.count(False)
    print(f"targets: {len(results) - failed - len(listed_misses)} passed, {len(listed_misses)} pending, {failed} failed")
    sys.exit(1 if failed or not results else 0)


if __name__ == "__main__":
    main()
