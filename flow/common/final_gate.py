#!/usr/bin/env python3
"""Fail a final layout on a placement, supply, routing or slack fault that signoff/pending does not list."""

import argparse
import math
import re
import sys
from fnmatch import fnmatchcase

# Counts that must be zero, each with the pending check that covers it
COUNTS = {
    "placement_errors": "placement",
    "illegal_macros": "macros",
    "unconnected_supply_pins": "grid",
    "unrouted_nets": "routing",
    "router_violations": "routing",
    "wiring_faults": "routing",
    "unused_cells": "structure",
}
ALWAYS = ["placement_errors", "illegal_macros", "unconnected_supply_pins", "unrouted_nets", "router_violations",
          "unused_cells"]
SLACK = re.compile(r"^(setup|hold)(_\w+)?_wns_ps$")

# A line of the stage timing table: setup SS wns 6.02 ps tns 0.00 ps
TABLE = re.compile(r"^(setup|hold)\s+(\w+)\s+wns\s+(\S+)\s+ps\s+tns\s+(\S+)\s+ps$")


class GateError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise GateError(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise GateError(f"{where}: '{text}' is not a finite number")
    return value


def read_figures(paths):
    figures = {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise GateError(f"cannot read {path}: {error.strerror}") from None
        if not any(line.strip() for line in lines):
            raise GateError(f"{path} is empty")
        for index, line in enumerate(lines, 1):
            where = f"{path}:{index}"
            words = line.split()
            if not words:
                continue
            table = TABLE.match(line.strip())
            if table:
                check, corner, worst, total = table.groups()
                pairs = [(f"{check}_{corner}_wns_ps", worst), (f"{check}_{corner}_tns_ps", total)]
            elif len(words) == 2 and re.fullmatch(r"\w+", words[0]):
                pairs = [tuple(words)]
            else:
                raise GateError(f"{where}: cannot read '{line}'")
            for name, text in pairs:
                if name in figures:
                    raise GateError(f"{where}: {name} is given twice")
                value = number(text, where)
                if name in COUNTS and not value.is_integer():
                    raise GateError(f"{where}: {name} {text} is not a count")
                figures[name] = (value, text)
    return figures


def read_pending(path, level):
    """Rows of the pending list for this level, as (check, item pattern or None, row)."""
    rows = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise GateError(f"cannot read {path}: {error.strerror}") from None
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        parts = words[0].split(":")
        # Keys without a colon belong to the project's own scripts
        if len(parts) < 2:
            continue
        if not parts[0] or not parts[1]:
            raise GateError(f"{path}: cannot read the key '{words[0]}'")
        if fnmatchcase(level, parts[0]):
            item = ":".join(parts[2:]) or None
            rows.append((parts[1], item, line.strip()))
    return rows


def excusing_row(rows, check, name):
    for row_check, item, row in rows:
        if row_check == check and (item is None or fnmatchcase(name, item)):
            return row
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="the design's name in signoff/pending")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--corner", action="append", default=[],
                        help="a corner whose setup and hold the reports must give; without it, one figure each")
    parser.add_argument("reports", nargs="+", help="files of 'name value' lines or stage timing tables")
    options = parser.parse_args()

    try:
        figures = read_figures(options.reports)
        rows = read_pending(options.pending, options.level)
    except GateError as error:
        print(f"{options.level}: {error}")
        return 1

    required = list(ALWAYS)
    if options.corner:
        required += [f"{check}_{corner}_wns_ps" for corner in options.corner for check in ("setup", "hold")]
    else:
        required += ["setup_wns_ps", "hold_wns_ps"]
    missing = [name for name in required if name not in figures]

    faults = 0
    pending = 0
    for name, (value, text) in figures.items():
        if name in COUNTS:
            check = COUNTS[name]
            bad = value != 0
        elif SLACK.match(name):
            check = "slack"
            bad = value < 0
        else:
            print(f"{options.level} {name:<26} {text:>10}")
            continue
        verdict = "ok"
        if bad:
            row = excusing_row(rows, check, name)
            if row:
                verdict = f"pending ({row.split()[0]})"
                pending += 1
            else:
                verdict = f"FAIL ({check})"
                faults += 1
        print(f"{options.level} {name:<26} {text:>10}  {verdict}")

    for name in missing:
        print(f"{options.level} {name:<26} {'missing':>10}  FAIL")
    if faults or missing:
        print(f"{options.level}: {faults} faults, {len(missing)} figures missing")
        return 1
    print(f"{options.level}: final layout checks pass" + (f", {pending} faults pending" if pending else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
