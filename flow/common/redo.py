#!/usr/bin/env python3
"""Run a flow step only when the content of its inputs, settings or command changed."""

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def expand(paths):
    files = []
    for name in paths:
        path = Path(name)
        if path.is_dir():
            files.extend(sorted(item for item in path.rglob("*") if item.is_file()))
        elif path.is_file():
            files.append(path)
        else:
            sys.exit(f"redo: input {name} does not exist")
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--settings", nargs="*", default=[], help="NAME=VALUE words that the step depends on")
    parser.add_argument("--log")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    options = parser.parse_args()
    command = options.command[1:] if options.command[:1] == ["--"] else options.command
    if not command:
        sys.exit("redo: no command")

    digest = hashlib.sha256()
    digest.update(("\0".join(command) + "\n").encode())
    for setting in sorted(options.settings):
        digest.update(f"setting {setting}\n".encode())
    for path in expand(options.inputs):
        digest.update(f"{path}\0{file_hash(path)}\n".encode())
    key = digest.hexdigest()

    stamp = Path(options.stamp)
    outputs_present = all(Path(name).exists() for name in options.outputs)
    if stamp.exists() and stamp.read_text().strip() == key and outputs_present:
        print(f"redo: {stamp.stem} is current")
        return

    stamp.parent.mkdir(parents=True, exist_ok=True)
    if stamp.exists():
        stamp.unlink()
    print(f"redo: {stamp.stem}: {' '.join(command)}", flush=True)
    if options.log:
        Path(options.log).parent.mkdir(parents=True, exist_ok=True)
        with open(options.log, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    else:
        result = subprocess.run(command)
    if result.returncode != 0:
        if options.log:
            lines = Path(options.log).read_text(errors="replace").splitlines()
            print("\n".join(lines[-20:]), file=sys.stderr)
            print(f"redo: {stamp.stem} failed, see {options.log}", file=sys.stderr)
        sys.exit(result.returncode)
    missing = [name for name in options.outputs if not Path(name).exists()]
    if missing:
        sys.exit(f"redo: {stamp.stem} did not write {' '.join(missing)}")
    stamp.write_text(key + "\n")


if __name__ == "__main__":
    main()
