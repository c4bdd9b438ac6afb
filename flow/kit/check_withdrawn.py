#!/usr/bin/env python3
"""Fail if a netlist, DEF, GDS or kit view under the build folder names the withdrawn macro."""

import gzip
import os
import sys
from pathlib import Path

WITHDRAWN = b"fakeregfile_128x64"
SUFFIXES = (".v", ".sv", ".vg", ".def", ".gds", ".oas", ".lef", ".lib", ".odb", ".db", ".spef")


def names_withdrawn(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rb") as handle:
        tail = b""
        for block in iter(lambda: handle.read(1 << 20), b""):
            if WITHDRAWN in tail + block:
                return True
            tail = block[-len(WITHDRAWN):]
    return False


def main():
    roots = [Path(argument) for argument in sys.argv[1:]] or [Path("build")]
    checked = 0
    found = []
    for root in roots:
        if not root.exists():
            sys.exit(f"check_withdrawn: {root} does not exist")
        for folder, _, names in os.walk(root, followlinks=True):
            for name in names:
                path = Path(folder) / name
                plain = name[:-3] if name.endswith(".gz") else name
                if WITHDRAWN.decode() in name:
                    found.append(path)
                    continue
                if not plain.endswith(SUFFIXES):
                    continue
                checked += 1
                if names_withdrawn(path):
                    found.append(path)

    for path in found:
        print(f"check_withdrawn: {path} names {WITHDRAWN.decode()}")
    print(f"check_withdrawn: {checked} files checked, {len(found)} name the withdrawn macro")
    sys.exit(1 if found else 0)


if __name__ == "__main__":
    main()
