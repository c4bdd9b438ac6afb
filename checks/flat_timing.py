#!/usr/bin/env python3
"""Flat setup and hold across both levels, in every mode, with each level's parasitics."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CHECKS = Path(__file__).resolve().parent
ROOT = CHECKS.parent
KIT = ROOT / "build" / "kit" / "asap7"

MACROS = ("fakeregfile_64x64", "fakeregfile_32x46", "fakeram7_256x32")

# The specification's bound on the clock arrival difference between a top register and the partition
# register that it talks to, which the partition's port budgets allow for (Clock tree section)
EDGE_SKEW_PS = 60.0

# Mode, library corner, sign-off's extraction at that corner, whether setup is judged there
SESSIONS = [
    ("func", "SS", "SS", True),
    ("shift", "SS", "SS", True),
    ("func", "FF", "FF", False),
    ("shift", "FF", "FF", False),
]


def fail(message):
    print(f"flat: {message}")
    sys.exit(1)


def find_spef(folder, corner):
    found = sorted(Path(folder).glob(f"**/parasitics/{corner}.spef"))
    if len(found) != 1:
        fail(f"expected one parasitics/{corner}.spef under {folder}, found {len(found)}; "
             "a full sign-off run of the level extracts it")
    return found[0]


def libraries(work, corner):
    """The corner's Liberty files, one for each cell group and flavour, then the macros."""
    found = []
    for flavour in ("LVT", "RVT", "SLVT"):
        for group in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
            matches = sorted((KIT / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_*.lib"))
            if not matches:
                fail(f"no {group} {flavour} library at {corner} in {KIT / 'lib' / 'NLDM'}")
            library = matches[0]
            if group == "SEQ":
                library = plain_clock_gates(library, work / "liberty" / library.name)
            found.append(library)
    for macro in MACROS:
        found.append(KIT / "lib" / "NLDM" / f"{macro}.lib")
    return found


def plain_clock_gates(library, copy):
    # Each clock gate's CLK to GCLK fall arc is conditional on ENA or SE, and once SE is held at 1 the timer
    # drops the plain arc beside it, which alone carries the rise. We remove that condition in a copy of the
    # library, or in shift mode every register behind a clock gate would see no rising clock edge.
    text = library.read_text()
    gates = len(re.findall(r"^\s*cell \(ICG", text, re.M))
    plain, count = re.subn(r'(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n',
                           r"\1", text)
    if count != gates:
        fail(f"{library.name}: {gates} clock gates but {count} conditional CLK to GCLK arcs")
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(plain)
    return copy


def write_netlist(layout, lefs, netlist, log):
    if not Path(layout).is_file():
        fail(f"no layout {layout}")
    environment = dict(os.environ, KIT_DIR=str(ROOT / "build" / "kit"), LAYOUT_DEF=str(layout),
                       NETLIST_OUT=str(netlist), EXTRA_LEFS=" ".join(str(lef) for lef in lefs))
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(CHECKS / "write_netlist.tcl")],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=600)
    if result.returncode != 0 or not Path(netlist).is_file():
        fail(f"writing {netlist} failed, see {log}")


def session(sta, work, mode, corner, extraction, setup, files):
    log = work / f"{mode}_{corner}.log"
    environment = dict(os.environ, FLAT_LIBERTY=" ".join(str(library) for library in files[f"liberty_{corner}"]),
                       FLAT_MACROS=" ".join(MACROS), FLAT_MODE=mode, FLAT_CORNER=corner,
                       FLAT_SETUP="1" if setup else "0", FLAT_SDC=str(files["sdc"]),
                       FLAT_TOP_NETLIST=str(files["top_netlist"]), FLAT_SLICE_NETLIST=str(files["slice_netlist"]),
                       FLAT_TOP_SPEF=str(files.get(f"top_{extraction}", "")),
                       FLAT_SLICE_SPEF=str(files.get(f"slice_{extraction}", "")))
    try:
        with open(log, "w") as handle:
            result = subprocess.run([*sta, str(CHECKS / "flat_timing.tcl")], stdout=handle,
                                    stderr=subprocess.STDOUT, env=environment, timeout=3600)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = "time-out"
    return mode, corner, setup, log, code


def figures(log, label):
    """Worst slack and TNS after the line 'flat: LABEL', or None where they are missing."""
    text = Path(log).read_text()
    start = text.find(f"flat: {label}\n")
    if start < 0:
        return None
    worst = re.search(r"^worst slack(?: max| min)? (\S+)", text[start:], re.M)
    total = re.search(r"^tns(?: max| min)? (\S+)", text[start:], re.M)
    try:
        return float(worst.group(1)), float(total.group(1))
    except (AttributeError, ValueError):
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", help="the top's final netlist")
    parser.add_argument("--slice-netlist", help="the partition's final netlist")
    parser.add_argument("--top-parasitics", help="folder holding the top's parasitics/CORNER.spef")
    parser.add_argument("--slice-parasitics", help="folder holding the partition's parasitics/CORNER.spef")
    parser.add_argument("--no-spef", action="store_true",
                        help="time placed layouts without parasitics, to try the script itself")
    parser.add_argument("--top-def", help="with --no-spef, the top's DEF to write a netlist from")
    parser.add_argument("--slice-def", help="with --no-spef, the partition's DEF")
    parser.add_argument("--slice-lef", help="with --no-spef, the partition's abstract for the top's DEF")
    parser.add_argument("--sdc", default=str(ROOT / "flow" / "sdc" / "vsc_top.sdc"))
    parser.add_argument("--sta", default="sta -no_init -no_splash -exit", help="timer command")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--work", required=True)
    options = parser.parse_args()

    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    files = {"sdc": Path(options.sdc).resolve()}
    if options.no_spef:
        if not (options.top_def and options.slice_def and options.slice_lef):
            fail("--no-spef needs --top-def, --slice-def and --slice-lef")
        files["top_netlist"] = work / "vsc_top.v"
        files["slice_netlist"] = work / "vsc_slice.v"
        write_netlist(options.top_def, [KIT / "lef" / "fakeram7_256x32.lef", options.slice_lef],
                      files["top_netlist"], work / "top_netlist.log")
        write_netlist(options.slice_def, [KIT / "lef" / "fakeregfile_64x64.lef", KIT / "lef" / "fakeregfile_32x46.lef"],
                      files["slice_netlist"], work / "slice_netlist.log")
    else:
        if not (options.top_netlist and options.slice_netlist and options.top_parasitics and options.slice_parasitics):
            fail("give both final netlists and both parasitics folders, or --no-spef")
        for key, path in (("top_netlist", options.top_netlist), ("slice_netlist", options.slice_netlist)):
            if not Path(path).is_file():
                fail(f"no final netlist {path}; a full sign-off run of the level writes it")
            files[key] = Path(path).resolve()
        for extraction in ("SS", "FF"):
            files[f"top_{extraction}"] = find_spef(options.top_parasitics, extraction)
            files[f"slice_{extraction}"] = find_spef(options.slice_parasitics, extraction)
    for path in files.values():
        if not Path(path).is_file():
            fail(f"missing {path}")
    for corner in sorted({corner for _, corner, _, _ in SESSIONS}):
        files[f"liberty_{corner}"] = libraries(work, corner)
        for path in files[f"liberty_{corner}"]:
            if not path.is_file():
                fail(f"missing {path}")

    sta = options.sta.split()
    with ThreadPoolExecutor(max_workers=max(1, min(options.jobs, 4))) as pool:
        outcomes = list(pool.map(lambda entry: session(sta, work, *entry, files), SESSIONS))

    failures = 0
    print("flat: mode   corner  setup WNS (ps)  setup TNS (ps)  hold WNS (ps)  hold TNS (ps)  clk mean (ps)  no load")
    for mode, corner, setup, log, code in outcomes:
        label = f"{mode} {corner}"
        text = Path(log).read_text()
        setup_figures = figures(log, f"{label} setup") if setup else None
        hold_figures = figures(log, f"{label} hold")
        problems = []
        if code != 0:
            problems.append(f"the timer exited {code}")
        if f"flat: {label} done" not in text:
            problems.append("the session did not finish")
        if re.search(r"^(Error|\[ERROR)", text, re.M):
            problems.append("the timer reported an error")
        unloaded = None
        if not options.no_spef:
            coverage = re.search(r"^flat: parasitics missing on (\d+) drivers, (\d+) of them without a load,"
                                 r" and partial on (\d+)", text, re.M)
            if coverage:
                missing, unloaded, partial = (int(number) for number in coverage.groups())
                if missing > unloaded:
                    problems.append(f"{missing - unloaded} loaded drivers without parasitics")
                if partial:
                    problems.append(f"{partial} drivers with partial parasitics")
            else:
                problems.append("no annotation report")
        mean = re.search(r"^flat: clk mean arrival at \d+ top registers (\S+) ps", text, re.M)
        if not options.no_spef and not mean:
            problems.append("no mean arrival at the top's registers")
        if setup and setup_figures is None or hold_figures is None:
            problems.append("no slack figures")
        else:
            if setup and setup_figures[0] < 0:
                problems.append("negative setup slack")
            if hold_figures[0] < 0:
                problems.append("negative hold slack")
        if setup and mode == "func" and not options.no_spef:
            edge = re.search(r"^flat: clock across partition edges (\d+) paths, worst difference (\S+) ps", text, re.M)
            if not edge or int(edge.group(1)) == 0:
                problems.append("no clock arrivals across the partitions' edges")
            else:
                edge_paths, edge_skew = int(edge.group(1)), float(edge.group(2))
                print(f"flat: {label}: {edge_paths} paths cross a partition's edge, worst clock arrival difference"
                      f" {edge_skew:.1f} ps against {EDGE_SKEW_PS:.0f} ps")
                if abs(edge_skew) > EDGE_SKEW_PS:
                    problems.append(f"clock arrival difference {edge_skew:.1f} ps across a partition's edge")
        if setup and mode == "func":
            read = re.search(r"^flat: level-0 read (\d+) register files, (\d+) of (\d+) tap registers reached in one cycle",
                             text, re.M)
            if not read:
                problems.append("no level-0 read report")
            else:
                banks, reached, taps = (int(number) for number in read.groups())
                print(f"flat: {label}: {reached} of {taps} level-0 tap registers take the word read by one of"
                      f" {banks} register files in the cycle after")
                if banks == 0 or taps == 0 or reached != taps:
                    problems.append(f"level-0 read: {reached} of {taps} tap registers reached from {banks} register files")
        setup_text = f"{setup_figures[0]:14.1f}  {setup_figures[1]:14.1f}" if setup_figures else f"{'-':>14}  {'-':>14}"
        hold_text = f"{hold_figures[0]:13.1f}  {hold_figures[1]:13.1f}" if hold_figures else f"{'-':>13}  {'-':>13}"
        mean_text = f"{float(mean.group(1)):13.1f}" if mean else f"{'-':>13}"
        unloaded_text = f"{unloaded:7d}" if unloaded is not None else f"{'-':>7}"
        print(f"flat: {mode:6} {corner:6}  {setup_text}  {hold_text}  {mean_text}  {unloaded_text}"
              f"  {'; '.join(problems) or 'met'}")
        if problems:
            failures += 1
            print(f"flat:   see {log}")

    print("flat: clk mean is the mean arrival at the top's registers that the port budgets count from,"
          " and no load the drivers that have no parasitics because their net reaches no load")
    if options.no_spef:
        print("flat: note: placed netlists without parasitics or a clock tree; this run tries the script only")
    print(f"flat: {len(SESSIONS) - failures} of {len(SESSIONS)} mode and corner sessions met")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
