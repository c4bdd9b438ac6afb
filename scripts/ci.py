#!/usr/bin/env python3
"""Runs the integration steps in order and counts what passed."""

import subprocess
import sys
import time

STEPS = [
    ("tools", ["make", "check-tools"]),
    ("model", [sys.executable, "-m", "unittest", "discover", "-s", "model"]),
    ("top function", ["signoff", "run", "signoff/vsc_top.toml", "--only", "lock,design,bench,coverage,mutants",
                      "-j", "6", "--out", "build/signoff/ci_top"]),
    ("partition function", ["signoff", "run", "signoff/vsc_slice.toml", "--only", "lock,design,bench",
                            "--out", "build/signoff/ci_slice"]),
    ("partition flow", ["make", "flow-ci"]),
    ("top flow", ["make", "flow-ci-top"]),
    ("own checks", ["make", "checks-ci"]),
    ("ECO function", ["make", "ci-eco-function"]),
    ("ECO flow", ["make", "ci-eco"]),
]


def main():
    passed = []
    failed = []
    for name, command in STEPS:
        start = time.time()
        print(f"== {name}: {' '.join(command)}", flush=True)
        result = subprocess.run(command)
        seconds = time.time() - start
        verdict = "passed" if result.returncode == 0 else f"failed ({result.returncode})"
        print(f"== {name}: {verdict} in {seconds:.0f} s", flush=True)
        (passed if result.returncode == 0 else failed).append(name)

    for name in failed:
        print(f"failed: {name}")
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
