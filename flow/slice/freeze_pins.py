#!/usr/bin/env python3
"""Writes the partition's signal pins, as a routed DEF places them, as place_pin commands."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--source", required=True, help="what the DEF is, for the file's first line")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    text = open(options.def_file).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    if not units or not section:
        sys.exit(f"freeze_pins: {options.def_file} has no units or no PINS section")
    scale = float(units.group(1))

    lines = []
    for statement in section.group(2).split(";"):
        if not statement.strip() or "+ SPECIAL" in statement:
            continue
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", statement)
        layer = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\b", statement)
        if not name or len(layer) != 1 or not place:
            sys.exit(f"freeze_pins: cannot read the pin statement {' '.join(statement.split())[:120]}")
        layer_name, x_low, y_low, x_high, y_high = layer[0]
        x = int(place.group(1)) + (int(x_low) + int(x_high)) / 2
        y = int(place.group(2)) + (int(y_low) + int(y_high)) / 2
        width = int(x_high) - int(x_low)
        height = int(y_high) - int(y_low)
        lines.append(f"place_pin -pin_name {{{name.group(1)}}} -layer {layer_name} "
                     f"-location {{{x / scale:.3f} {y / scale:.3f}}} -pin_size {{{width / scale:.3f} {height / scale:.3f}}}")

    if not lines:
        sys.exit("freeze_pins: no signal pin found")
    with open(options.output, "w") as handle:
        handle.write(f"# Written by flow/slice/freeze_pins.py from {options.source}; {len(lines)} signal pins\n")
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
