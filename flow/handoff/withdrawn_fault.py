#!/usr/bin/env python3
"""Views that name the withdrawn macro, planted to see the withdrawn-macro check fail on each."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

WITHDRAWN = "fakeregfile_128x64"


def planted_abstract(source, target):
    text = source.read_text()
    macro = (f"MACRO {WITHDRAWN}\n  CLASS BLOCK ;\n  SIZE 10 BY 10 ;\nEND {WITHDRAWN}\n\n")
    if "END LIBRARY" not in text:
        sys.exit(f"withdrawn_fault: {source} has no END LIBRARY")
    target.write_text(text.replace("END LIBRARY", macro + "END LIBRARY", 1))


def planted_netlist(source, target):
    text = source.read_text()
    changed, count = re.subn(r"^(\s*)fakeram7_256x32(\s)", rf"\g<1>{WITHDRAWN}\g<2>", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"withdrawn_fault: no fakeram7_256x32 instance in {source}")
    target.write_text(changed)


def layout(target, child_name, label=None):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("planted_top")
    child = layout.create_cell(child_name)
    metal = layout.layer(19, 0)
    child.shapes(metal).insert(db.Box(0, 0, 1000, 1000))
    if label:
        child.shapes(metal).insert(db.Text(label, db.Trans(db.Vector(500, 500))))
    top.insert(db.CellInstArray(child.cell_index(), db.Trans()))
    layout.write(str(target))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, type=Path)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    options = parser.parse_args()

    options.out.mkdir(parents=True, exist_ok=True)
    bad = options.out / "bad"
    good = options.out / "good"
    bad.mkdir(exist_ok=True)
    good.mkdir(exist_ok=True)
    planted_abstract(options.lef, bad / "abstract.lef")
    planted_netlist(options.netlist, bad / "netlist.v")
    layout(bad / "cell.gds", WITHDRAWN)
    # A label is no cell, so this one passes
    layout(good / "label.gds", "fakeregfile_64x64", label=WITHDRAWN)
    print(f"withdrawn_fault: wrote {', '.join(str(path) for path in sorted(bad.iterdir()) + sorted(good.iterdir()))}")


if __name__ == "__main__":
    main()
