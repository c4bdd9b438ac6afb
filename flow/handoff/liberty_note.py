#!/usr/bin/env python3
"""Hand-off copy of a timing view: a header on its corner and its typical-only SRAMs, and each pin's supplies."""

import argparse
import re
import sys
from pathlib import Path

PIN = re.compile(r'^(\s*)pin\("[^"]+"\)\s*\{\s*$')


def attribute(text, name):
    found = re.search(rf"^\s*{name}\s*:\s*([-\d.]+)\s*;", text, re.M)
    if not found:
        sys.exit(f"liberty_note: no {name} in the view")
    return float(found.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view")
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--srams", nargs="+", required=True, help="macros that have a typical view only")
    parser.add_argument("--made", required=True, help="how the view was written")
    options = parser.parse_args()

    text = Path(options.view).read_text()
    if f'cell ("{options.design}")' not in text:
        sys.exit(f"liberty_note: {options.view} has no cell {options.design}")
    voltage = attribute(text, "nom_voltage")
    temperature = attribute(text, "nom_temperature")
    supplies = [name for name in ("VDD", "VSS") if f'pg_pin("{name}")' in text]
    if supplies != ["VDD", "VSS"]:
        sys.exit(f"liberty_note: {options.view} lacks the VDD and VSS supply pins")

    header = [
        f"/* {options.design} at {options.corner} ({voltage:g} V, {temperature:g} C).",
        f"   {options.made}",
        "   The SRAMs (" + ", ".join(options.srams) + ") have a typical view only, which every corner",
        "   uses with a 10% derate. Wherever a path runs through one of them, its timing here",
        "   rests on that view and is an estimate.",
        "   Setup, hold, pulse width and period checks hold the constraints' derates (5% on cells",
        "   and nets, 10% on the SRAMs), so a timer that derates this cell again counts them twice.",
        "   Clock-to-output arcs and the clock tree path hold none.",
        "   Each pin names VDD and VSS as its supplies (related_power_pin, related_ground_pin). */",
    ]

    lines = text.splitlines()
    out = []
    pins = 0
    for line in lines:
        out.append(line)
        match = PIN.match(line)
        if match:
            indent = match.group(1) + "  "
            out.append(f'{indent}related_power_pin : "VDD";')
            out.append(f'{indent}related_ground_pin : "VSS";')
            pins += 1
    if not pins:
        sys.exit(f"liberty_note: no pins in {options.view}")

    Path(options.out).write_text("\n".join(header + out) + "\n")
    print(f"liberty_note: {options.out}, {pins} pins, {voltage:g} V, {temperature:g} C")


if __name__ == "__main__":
    main()
