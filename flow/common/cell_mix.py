#!/usr/bin/env python3
"""Cell counts of a gate netlist or DEF by kind and threshold flavour."""

import argparse
import json
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
COMPONENT = re.compile(r"^\s*-\s+\S+\s+(\S+)")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def count(netlist):
    masters = Counter()
    with open(netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                masters[match.group(1)] += 1
    return masters


def count_def(path):
    masters = Counter()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    masters[match.group(1)] += 1
    return masters


def summary(masters):
    flavour = Counter()
    registers = 0
    macros = Counter()
    physical = 0
    for master, number in masters.items():
        match = re.search(r"_ASAP7_75t_(SL|SRAM|L|R)$", master)
        if not match:
            macros[master] += number
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            physical += number
            continue
        flavour[FLAVOURS[match.group(1)]] += number
        if master.startswith(("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL")):
            registers += number
    standard = sum(flavour.values())
    return {
        "cells": standard + sum(macros.values()),
        "standard_cells": standard,
        "registers": registers,
        "macros": dict(macros),
        "flavours": dict(flavour),
        "slvt_share_pct": round(100.0 * flavour["SLVT"] / standard, 2) if standard else 0.0,
        "physical_cells": physical,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--json")
    parser.add_argument("--max-slvt-pct", type=float)
    options = parser.parse_args()

    reader = count_def if options.netlist.endswith(".def") else count
    result = summary(reader(options.netlist))
    text = json.dumps(result, indent=1)
    print(text)
    if options.json:
        with open(options.json, "w") as handle:
            handle.write(text + "\n")
    if options.max_slvt_pct is not None and result["slvt_share_pct"] > options.max_slvt_pct:
        sys.exit(f"cell_mix: SLVT is {result['slvt_share_pct']}% of the cells, over {options.max_slvt_pct}%")


if __name__ == "__main__":
    main()
