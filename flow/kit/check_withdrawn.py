#!/usr/bin/env python3
"""Fail if a netlist, DEF, GDS, abstract, timing view or kit file names the withdrawn macro.

Arguments are folders, walked with their links, or single files; without any it reads
build/. Text views (Verilog, DEF, LEF, Liberty, SPEF, SDC) and databases fail on any
mention of the name. A GDS or OASIS file is read with KLayout's Python module (run this
under $PYTHON_EXE, or a Python that has it) and fails on a cell of that name, defined or
only referenced. A file that can't be read fails too.

It was seen to fail on each of three planted views (make check-withdrawn-fault, which
writes them to build/handoff_fault/): a copy of the partition's hand-off abstract with
MACRO fakeregfile_128x64 added, a copy of the top's netlist with the first header queue
instance made a fakeregfile_128x64, and a two-cell GDS whose child cell is named
fakeregfile_128x64. Each gave exit 1 and a line naming the file. The same GDS with the
child named fakeregfile_64x64 and a text label fakeregfile_128x64 on it passed, since a
label is no cell. The top's GDS cut short after 5,000 bytes failed as unreadable.
"""

import gzip
import os
import sys
from pathlib import Path

WITHDRAWN = "fakeregfile_128x64"
TEXT_SUFFIXES = (".v", ".sv", ".vg", ".def", ".lef", ".lib", ".odb", ".db", ".spef", ".sdc")
LAYOUT_SUFFIXES = (".gds", ".oas")


class Unreadable(Exception):
    pass


def names_withdrawn(path):
    needle = WITHDRAWN.encode()
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rb") as handle:
        tail = b""
        for block in iter(lambda: handle.read(1 << 20), b""):
            if needle in tail + block:
                return True
            tail = block[-len(needle):]
    return False


def layout_cells(path):
    try:
        import klayout.db as db
    except ImportError as error:
        raise Unreadable(f"no KLayout module in {sys.executable} ({error})")
    # Cell names only: no layer is read, so the shapes are skipped
    options = db.LoadLayoutOptions()
    options.set_layer_map(db.LayerMap(), False)
    layout = db.Layout()
    try:
        layout.read(str(path), options)
    except RuntimeError as error:
        raise Unreadable(str(error).splitlines()[0])
    names = [cell.name for cell in layout.each_cell()]
    if not names:
        raise Unreadable("no cells")
    return names


def kind(name):
    plain = name[:-3] if name.endswith(".gz") else name
    if plain.endswith(LAYOUT_SUFFIXES):
        return "layout"
    if plain.endswith(TEXT_SUFFIXES):
        return "text"
    return None


def candidates(roots):
    for root in roots:
        if root.is_file():
            yield root
            continue
        for folder, _, names in os.walk(root, followlinks=True):
            for name in sorted(names):
                yield Path(folder) / name


def main():
    roots = [Path(argument) for argument in sys.argv[1:]] or [Path("build")]
    for root in roots:
        if not root.exists():
            sys.exit(f"check_withdrawn: {root} does not exist")

    checked = 0
    layouts = 0
    found = []
    failed = []
    for path in candidates(roots):
        if WITHDRAWN in path.name:
            found.append((path, "file name"))
            continue
        what = kind(path.name)
        if what is None:
            continue
        checked += 1
        try:
            if what == "layout":
                layouts += 1
                cells = layout_cells(path)
                if WITHDRAWN in cells:
                    found.append((path, "GDS cell"))
            elif names_withdrawn(path):
                found.append((path, "text"))
        except (OSError, EOFError, Unreadable) as error:
            failed.append((path, error))

    for path, where in found:
        print(f"check_withdrawn: {path} names {WITHDRAWN} ({where})")
    for path, error in failed:
        print(f"check_withdrawn: {path} could not be read: {error}")
    print(f"check_withdrawn: {checked} files checked ({layouts} layouts by cell name), "
          f"{len(found)} name the withdrawn macro, {len(failed)} unreadable")
    sys.exit(1 if found or failed else 0)


if __name__ == "__main__":
    main()
