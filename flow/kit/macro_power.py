#!/usr/bin/env python3
"""Write copies of the SRAM macros' Liberty whose power is the specification's assumption alone.

The statement of work sizes the power grid for 1.5 mW per 1R1W register file
and 2 mW per 256x32 RAM at full activity. The kit's typical-only views carry
their own internal power on top of that, so the copies drop every
internal_power group and the cell leakage, and the sign-off configuration adds
the assumed power per instance."""

import argparse
import re
import sys
from pathlib import Path


def strip_power(text):
    out = []
    depth = 0
    skipping = False
    for line in text.splitlines(keepends=True):
        if not skipping and re.match(r"\s*internal_power\s*\(\s*\)\s*\{", line):
            skipping = True
            depth = 0
        if skipping:
            depth += line.count("{") - line.count("}")
            if depth <= 0:
                skipping = False
            continue
        line = re.sub(r"^(\s*cell_leakage_power\s*:\s*)[-\d.eE+]+", r"\g<1>0", line)
        out.append(line)
    if skipping:
        raise ValueError("unbalanced internal_power group")
    return "".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib-dir", required=True, help="the kit copy's Liberty folder")
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("macros", nargs="+")
    options = parser.parse_args()

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    for macro in options.macros:
        source = Path(options.lib_dir) / f"{macro}.lib"
        text = source.read_text()
        stripped = strip_power(text)
        if "internal_power" in stripped:
            sys.exit(f"macro_power: {source}: internal power left after stripping")
        if stripped.count("{") != stripped.count("}"):
            sys.exit(f"macro_power: {source}: braces unbalanced after stripping")
        (out / f"{macro}.lib").write_text(stripped)
        print(f"macro_power: {macro}: {text.count('internal_power')} power groups dropped")


if __name__ == "__main__":
    main()
