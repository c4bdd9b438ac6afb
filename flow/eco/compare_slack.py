#!/usr/bin/env python3
"""Slack before and after the ECO, endpoint by endpoint, in one mode at one corner."""

import argparse
import math
import sys


def read(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"compare_slack: {path}: unreadable line {line!r}")
            slacks[fields[0]] = tuple(float(value) for value in fields[1:])
    if not slacks:
        sys.exit(f"compare_slack: {path} holds no endpoint")
    return slacks


def worst(slacks, column):
    values = [pair[column] for pair in slacks.values() if math.isfinite(pair[column])]
    return min(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--label", required=True)
    parser.add_argument("--edited", nargs="*", default=[], help="registers whose D input the ECO edited")
    parser.add_argument("--moved-ps", type=float, default=1.0)
    options = parser.parse_args()

    before = read(options.before)
    after = read(options.after)
    missing = sorted(set(before) ^ set(after))
    if missing:
        sys.exit(f"compare_slack: endpoints in one database only: {missing[:5]}")

    print(f"{options.label} setup_wns_ps {worst(before, 0):.1f} {worst(after, 0):.1f}")
    print(f"{options.label} hold_wns_ps {worst(before, 1):.1f} {worst(after, 1):.1f}")
    cells_file = options.after.rsplit(".", 1)[0] + ".cells.tsv"
    cells = []
    with open(cells_file) as handle:
        for line in handle:
            if not line.startswith("#") and line.strip():
                name, master, setup, hold = line.rstrip("\n").split("\t")
                cells.append((name, float(setup), float(hold)))
    if not cells:
        sys.exit(f"compare_slack: {cells_file} lists no new cell")
    print(f"{options.label} new_cells {len(cells)} worst_setup_ps {min(cell[1] for cell in cells):.1f} "
          f"worst_hold_ps {min(cell[2] for cell in cells):.1f}")
    edited = tuple(options.edited)
    for endpoint in sorted(before):
        for column, check in ((0, "setup"), (1, "hold")):
            old, new = before[endpoint][column], after[endpoint][column]
            if not (math.isfinite(old) and math.isfinite(new)):
                continue
            if abs(new - old) > options.moved_ps:
                place = "edited" if endpoint.startswith(edited) else "outside"
                print(f"{options.label} moved {check} {endpoint} {old:.1f} {new:.1f} {new - old:+.1f} {place}")


if __name__ == "__main__":
    main()
