#!/usr/bin/env python3
"""Runs the integration steps and counts what passed.

The function steps read only the sources, so they run beside the layout steps, each
lane in its own order. The own checks read the placed layouts, so they wait for the
top's flow. Each step's output goes to build/ci/STEP.log, and the log of a failed
step is printed at the end.
"""

import subprocess
import sys
import threading
import time
from pathlib import Path

FIRST = [
    ("tools", ["make", "check-tools"]),
]

LANES = [
    [
        ("model", [sys.executable, "-m", "unittest", "discover", "-s", "model"]),
        ("top function", ["signoff", "run", "signoff/vsc_top.toml", "--only", "lock,design,bench,coverage,mutants",
                          "-j", "6", "--out", "build/signoff/ci_top"]),
        ("partition function", ["signoff", "run", "signoff/vsc_slice.toml", "--only", "lock,design,bench",
                                "--out", "build/signoff/ci_slice"]),
        ("own checks", ["make", "checks-ci"], "top flow"),
    ],
    [
        ("partition flow", ["make", "flow-ci"]),
        ("top flow", ["make", "flow-ci-top"]),
    ],
]

LOG_DIR = Path("build/ci")
lock = threading.Lock()
results = {}


def run(name, command):
    log = LOG_DIR / f"{name.replace(' ', '_')}.log"
    with lock:
        print(f"== {name}: {' '.join(command)}", flush=True)
    start = time.time()
    with open(log, "w") as handle:
        returncode = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - start
    verdict = "passed" if returncode == 0 else f"failed ({returncode})"
    with lock:
        print(f"== {name}: {verdict} in {seconds:.0f} s, log {log}", flush=True)
        results[name] = (returncode, log)


def lane(steps, finished):
    for name, command, *after in steps:
        for step in after:
            finished[step].wait()
        run(name, command)
        finished[name].set()


def main():
    LOG_DIR.mkdir(parents=True, exist_ok=True)
    start = time.time()
    for name, command in FIRST:
        run(name, command)
    finished = {step[0]: threading.Event() for steps in LANES for step in steps}
    threads = [threading.Thread(target=lane, args=(steps, finished)) for steps in LANES]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    failed = [name for name, (returncode, _) in results.items() if returncode != 0]
    for name in failed:
        print(f"\n== log of the failed step {name}")
        print(results[name][1].read_text(), end="")
    expected = len(FIRST) + sum(len(steps) for steps in LANES)
    if len(results) != expected:
        print(f"only {len(results)} of {expected} steps reported")
        failed.append("missing steps")
    passed = sum(1 for returncode, _ in results.values() if returncode == 0)
    for name in failed:
        print(f"failed: {name}")
    print(f"{passed} passed, {len(failed)} failed, {time.time() - start:.0f} s in all")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
