#!/usr/bin/env python3
"""Write a copy of a flat netlist whose top module lacks the given ports (they stay as wires)."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--ports", nargs="+", required=True)
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    text = open(options.netlist).read()
    header = re.search(r"module\s+" + re.escape(options.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"strip_ports: no module {options.top} in {options.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in options.ports]
    if len(names) - len(kept) != len(options.ports):
        sys.exit(f"strip_ports: {options.top} lacks some of {' '.join(options.ports)}")
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in options.ports:
        body, count = re.subn(r"^(\s*)(?:input|output|inout)(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)",
                              r"\1wire\2", body, flags=re.M)
        if count != 1:
            sys.exit(f"strip_ports: no single declaration of {port}")
    new_header = f"module {options.top} (" + ",\n    ".join(kept) + ");"
    with open(options.output, "w") as handle:
        handle.write(text[:header.start()] + new_header + body + text[body_end:])


if __name__ == "__main__":
    main()
