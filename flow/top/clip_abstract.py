#!/usr/bin/env python3
"""Copy of a block abstract with its obstructions clipped to the block's outline."""

import argparse
import json
import re
import sys
from pathlib import Path

# The abstract's bloated obstructions stand a few nanometres past the outline, over the
# pins on its edges, so the router sees the top's wires to those pins as shorts. The block's
# own metal past its outline (the row rails and the grid's via stacks on them, on the north
# and south edges) goes back in as obstructions of its exact shape, so that the router keeps
# its spacing to them.

NUMBER = r"(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)"
RECT = re.compile(rf"^(\s*RECT\s+(?:MASK\s+\d+\s+)?){NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}(\s*;.*)$")


def clip(lines, macro, past=None):
    size = None
    inside = False
    obstruction = False
    pin = None
    layer = None
    pins = {}
    clipped = 0
    dropped = 0
    out = []
    for line in lines:
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:1] == ["PIN"]:
            pin = words[1]
        elif pin and words == ["END", pin]:
            pin = None
        elif pin and words[:2] in (["USE", "POWER"], ["USE", "GROUND"]):
            pin = None
        elif pin and words[:1] == ["LAYER"]:
            layer = words[1]
        elif pin and RECT.match(line):
            pins.setdefault(layer, []).append([float(value) for value in RECT.match(line).groups()[1:5]])
        elif inside and words[:2] == ["END", macro]:
            inside = False
        elif inside and words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
        elif inside and words[:1] == ["OBS"]:
            obstruction = True
        elif obstruction and words == ["END"]:
            obstruction = False
            if past is not None:
                out.extend(past_obstructions(past, size, pins))
                past = None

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
    if past is not None:
        sys.exit(f"clip_abstract: {macro} has no obstructions to add the shapes past its outline to")
    return out, size, clipped, dropped


def past_obstructions(past, size, pins):
    """Obstruction lines for the shapes past the outline, after checking the outline and pins."""
    if size is None or [round(value, 4) for value in past["outline_um"]] != [round(value, 4) for value in size]:
        sys.exit(f"clip_abstract: the shapes past the outline were read for an outline of "
                 f"{past['outline_um']} um, not {size}")

    # A shape past the outline that meets a signal pin on its layer would close the pin to the
    # router. The supply pins are the grid's own metal.
    for layer, boxes in past["layers"].items():
        for x0, y0, x1, y1 in boxes:
            for px0, py0, px1, py1 in pins.get(layer, []):
                if x0 <= px1 and px0 <= x1 and y0 <= py1 and py0 <= y1:
                    sys.exit(f"clip_abstract: a {layer} shape past the outline at ({x0:g}, {y0:g}) meets a pin")

    lines = []
    for layer, boxes in sorted(past["layers"].items()):
        lines.append(f"    LAYER {layer} ;\n")
        lines.extend(f"      RECT {x0:g} {y0:g} {x1:g} {y1:g} ;\n" for x0, y0, x1, y1 in boxes)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--past-outline", help="JSON of the block's shapes past its outline, by layer")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    past = json.loads(Path(options.past_outline).read_text()) if options.past_outline else None
    lines = Path(options.lef).read_text().splitlines(keepends=True)
    out, size, clipped, dropped = clip(lines, options.macro, past)
    note = f"# {options.lef} with the obstructions of {options.macro} clipped to its outline by flow/top/clip_abstract.py\n"
    output = Path(options.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(note + "".join(out))
    added = sum(len(boxes) for boxes in past["layers"].values()) if past else 0
    print(f"clip_abstract: {options.macro} {size[0]:g} x {size[1]:g} um, "
          f"{clipped} obstructions clipped, {dropped} dropped, {added} added past the outline, wrote {output}")


if __name__ == "__main__":
    main()
