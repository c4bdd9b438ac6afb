#!/usr/bin/env python3
"""Four-state run of the top RTL after reset: writes its file list, runs the simulator, reads the verdict."""

import argparse
import json
import subprocess
import sys
from pathlib import Path

CHECKS = Path(__file__).resolve().parent


def fail(message):
    print(f"xprop: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=".", help="project root whose design description, rtl/ and models/ are read")
    parser.add_argument("--design", default="design.json", help="design description, from the root")
    parser.add_argument("--files", required=True, help="file list to write")
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- and the simulator's command")
    options = parser.parse_args()

    command = options.command[1:] if options.command[:1] == ["--"] else options.command
    if not command:
        fail("no simulator command given")

    root = Path(options.root).resolve()
    design = json.loads((root / options.design).read_text())
    sources = [root / name for name in design["files"]]
    sources += sorted((root / "models").glob("*.v"))
    sources += [CHECKS / "xprop_cells.v", CHECKS / "xprop_tb.sv"]
    for source in sources:
        if not source.is_file():
            fail(f"missing {source}")
    Path(options.files).parent.mkdir(parents=True, exist_ok=True)
    Path(options.files).write_text("".join(f"{source}\n" for source in sources))

    print(f"xprop: {' '.join(command)}")
    try:
        with open(options.log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=options.timeout)
    except subprocess.TimeoutExpired:
        fail(f"timed out after {options.timeout} s, see {options.log}")
    lines = Path(options.log).read_text().splitlines()
    print("\n".join(line for line in lines if line.startswith("xprop:") or "XPROP" in line))
    if result.returncode != 0:
        print("\n".join(lines[-3:]))
        fail(f"the simulator exited {result.returncode}, see {options.log}")
    if "XPROP PASS" not in lines:
        fail(f"no XPROP PASS in {options.log}")


if __name__ == "__main__":
    main()
