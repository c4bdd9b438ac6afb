#!/usr/bin/env python3
"""Copy of a block abstract with its obstructions clipped to the block's outline."""

import argparse
import re
import sys
from pathlib import Path

# The abstract's bloated obstructions stand a few nanometres past the outline, over the
# pins on its edges, so the router sees the top's wires to those pins as shorts.

NUMBER = r"(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)"
RECT = re.compile(rf"^(\s*RECT\s+(?:MASK\s+\d+\s+)?){NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}(\s*;.*)$")


def clip(lines, macro):
    size = None
    inside = False
    obstruction = False
    layer_line = None
    clipped = 0
    dropped = 0
    out = []
    for line in lines:
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:2] == ["END", macro]:
            inside = False
        elif inside and words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
        elif inside and words[:1] == ["OBS"]:
            obstruction = True
        elif obstruction and words == ["END"]:
            obstruction = False

        if not obstruction or not words:
            out.append(line)
            continue
        if words[0] == "POLYGON":
            sys.exit(f"clip_abstract: {macro} has polygon obstructions, which this script does not clip")
        match = RECT.match(line)
        if not match:
            out.append(line)
            continue
        if size is None:
            sys.exit(f"clip_abstract: {macro} has obstructions before its SIZE")
        head, x0, y0, x1, y1, tail = match.groups()
        box = [float(x0), float(y0), float(x1), float(y1)]
        new = [max(box[0], 0.0), max(box[1], 0.0), min(box[2], size[0]), min(box[3], size[1])]
        if new[0] >= new[2] or new[1] >= new[3]:
            dropped += 1
            continue
        if new != box:
            clipped += 1
            out.append(f"{head}{new[0]:g} {new[1]:g} {new[2]:g} {new[3]:g}{tail}\n")
        else:
            out.append(line)
    if size is None:
        sys.exit(f"clip_abstract: no macro {macro} with a SIZE")
    return out, size, clipped, dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--macro", required=True)
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    lines = Path(options.lef).read_text().splitlines(keepends=True)
    out, size, clipped, dropped = clip(lines, options.macro)
    note = f"# {options.lef} with the obstructions of {options.macro} clipped to its outline by flow/top/clip_abstract.py\n"
    output = Path(options.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(note + "".join(out))
    print(f"clip_abstract: {options.macro} {size[0]:g} x {size[1]:g} um, "
          f"{clipped} obstructions clipped, {dropped} dropped, wrote {output}")


if __name__ == "__main__":
    main()
