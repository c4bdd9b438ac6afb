#!/usr/bin/env python3
"""Fail if the RTL or the testbench overrides a parameter of a design top (vsc_top, vsc_slice)."""

import argparse
import glob
import json
import re
import sys
from pathlib import Path

# Words that may stand before a delay such as "#(period / 2)", which is no instantiation
KEYWORDS = {
    "always", "always_comb", "always_ff", "always_latch", "assign", "begin", "case", "casex",
    "casez", "deassign", "default", "disable", "do", "else", "end", "final", "for", "force",
    "forever", "fork", "foreach", "if", "initial", "join", "join_any", "join_none", "release",
    "repeat", "return", "wait", "while", "expect", "and", "or", "not", "nand", "nor", "xor",
    "xnor", "buf", "bufif0", "bufif1", "notif0", "notif1", "tran", "pullup", "pulldown",
}
DECLARATIONS = {"module", "macromodule", "interface", "program", "class", "package", "checker"}

COMMENT_OR_STRING = re.compile(r'//[^\n]*|/\*.*?\*/|"(?:\\.|[^"\\\n])*"', re.S)
PARAMETER_HASH = re.compile(r"\b([A-Za-z_][\w$]*)\s*#\s*(\(|\d|[A-Za-z_])")
DEFPARAM = re.compile(r"\bdefparam\b")
PREVIOUS_WORD = re.compile(r"([A-Za-z_][\w$]*)\s*$")


def blank(match):
    return re.sub(r"[^\n]", " ", match.group(0))


def design_tops(root):
    tops = set()
    for config in [root / "design.json", *sorted((root / "designs").glob("*.json"))]:
        if config.exists():
            tops.add(json.loads(config.read_text())["top"])
    return tops


def project_files(root):
    names = set()
    for config in [root / "design.json", *sorted((root / "designs").glob("*.json"))]:
        if not config.exists():
            continue
        design = json.loads(config.read_text())
        names.update(design.get("files") or [])
        names.update((design.get("bench") or {}).get("files") or [])
    for pattern in ("rtl/*.sv", "rtl/*.v", "tb/*.sv", "tb/*.v"):
        names.update(str(Path(path).relative_to(root)) for path in glob.glob(str(root / pattern)))
    return sorted(names)


def overrides(path, tops):
    text = path.read_text()
    if text.count("/*") != text.count("*/"):
        raise ValueError(f"{path}: unbalanced block comment")
    clean = COMMENT_OR_STRING.sub(blank, text)
    found = []
    for match in PARAMETER_HASH.finditer(clean):
        name = match.group(1)
        if name in KEYWORDS or name not in tops:
            continue
        before = PREVIOUS_WORD.search(clean[:match.start()])
        if before and before.group(1) in DECLARATIONS:
            continue
        line = clean.count("\n", 0, match.start()) + 1
        found.append((line, f"{name} #"))
    for match in DEFPARAM.finditer(clean):
        line = clean.count("\n", 0, match.start()) + 1
        found.append((line, "defparam"))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=".", help="project root holding design.json, rtl/ and tb/")
    parser.add_argument("files", nargs="*", help="files to read instead of the project's")
    options = parser.parse_args()

    root = Path(options.root)
    names = options.files or project_files(root)
    tops = design_tops(root)
    if not tops:
        sys.exit("no_overrides: no design top found")
    if not names:
        sys.exit("no_overrides: no RTL or bench files found")

    failures = 0
    for name in names:
        path = Path(name) if options.files else root / name
        if not path.is_file():
            print(f"no_overrides: {path} is missing")
            failures += 1
            continue
        try:
            found = overrides(path, tops)
        except (OSError, UnicodeDecodeError, ValueError) as error:
            print(f"no_overrides: cannot read {error}")
            failures += 1
            continue
        for line, what in found:
            print(f"no_overrides: {path}:{line}: parameter override ({what})")
            failures += 1

    print(f"no_overrides: {len(names)} files read, {failures} problems")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
