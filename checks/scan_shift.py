#!/usr/bin/env python3
"""Scan shift simulation of a level's gate netlist, written from its layout."""

import argparse
import glob
import os
import re
import subprocess
import sys
from pathlib import Path

CHECKS = Path(__file__).resolve().parent
ROOT = CHECKS.parent
KIT = ROOT / "build" / "kit" / "asap7"
MACRO_MODELS = {
    "fakeregfile_64x64": ROOT / "models" / "fakeregfile_64x64.v",
    "fakeregfile_32x46": ROOT / "models" / "fakeregfile_32x46.v",
    "fakeram7_256x32": ROOT / "models" / "fakeram7_256x32.v",
}
CHAIN_LINE = re.compile(r"^scan_in\[(\d+)\] scan_out\[(\d+)\] (\S+) (\d+)(?: (.*))?$")


def fail(message):
    print(f"scan: {message}")
    sys.exit(1)


def run(command, log, timeout, **options):
    print(f"scan: {' '.join(str(word) for word in command)[:200]}")
    try:
        with open(log, "w") as handle:
            result = subprocess.run([str(word) for word in command], stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout, **options)
    except subprocess.TimeoutExpired:
        fail(f"timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        print(Path(log).read_text()[-3000:])
        fail(f"exit {result.returncode}, see {log}")


def read_chains(path):
    """Chains of a report: {bit: (clock, length, block instance or None)}."""
    if not Path(path).is_file():
        fail(f"no chain report {path}")
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = CHAIN_LINE.match(line)
        if not match or match.group(1) != match.group(2):
            fail(f"{path}:{number}: cannot read this line")
        bit, clock, length = int(match.group(1)), match.group(3), int(match.group(4))
        if bit in chains:
            fail(f"{path}:{number}: chain {bit} listed twice")
        if clock == "block":
            chains[bit] = (None, 0, match.group(5))
        else:
            flops = (match.group(5) or "").split()
            if len(flops) != length and length and "{" not in (match.group(5) or ""):
                fail(f"{path}:{number}: length {length} but {len(flops)} flops listed")
            chains[bit] = (clock, length, None)
    return chains


def write_netlist(layout, lefs, netlist, log):
    if not Path(layout).is_file():
        fail(f"no layout {layout}")
    environment = dict(os.environ, KIT_DIR=str(ROOT / "build" / "kit"), LAYOUT_DEF=str(layout),
                       NETLIST_OUT=str(netlist), EXTRA_LEFS=" ".join(str(lef) for lef in lefs))
    run(["openroad", "-no_init", "-no_splash", "-exit", CHECKS / "write_netlist.tcl"], log, 600,
        env=environment)
    if not Path(netlist).is_file():
        fail(f"no netlist written to {netlist}")
    separate_names(netlist)


def write_cell_models(work):
    """Cell models from the slow Liberty, with the clock gates written here."""
    libraries = []
    for flavour in ("LVT", "RVT", "SLVT"):
        for group in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
            found = glob.glob(str(KIT / "lib" / "NLDM" / f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib"))
            if len(found) != 1:
                fail(f"expected one {group} {flavour} slow library in the kit copy, found {len(found)}")
            libraries.append(found[0])
    cells = work / "cells.v"
    script = "".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {library}; " for library in libraries)
    run(["yosys", "-q", "-p", script + f"write_verilog -noattr {cells}"], work / "cells.log", 600)

    # Read from Liberty, a clock gate has no function: its latch opens while CLK is low
    gates = set()
    for library in libraries:
        with open(library) as handle:
            gates.update(re.findall(r"cell\s*\(\s*\"?(ICG\w+)\"?\s*\)", handle.read()))
    if not gates:
        fail("no clock gate cells found in the libraries")
    with open(work / "clock_gates.v", "w") as handle:
        for gate in sorted(gates):
            handle.write(f"module {gate} (output GCLK, input ENA, input SE, input CLK);\n"
                         "  reg open;\n"
                         "  always @(CLK or ENA or SE)\n"
                         "    if (!CLK)\n"
                         "      open = ENA | SE;\n"
                         "  assign GCLK = CLK & open;\n"
                         "endmodule\n\n")
    return [cells, work / "clock_gates.v"]


def separate_names(netlist):
    """Rename instances that share a net's name, which Verilog does not allow in one module."""
    text = Path(netlist).read_text()
    wires = set(re.findall(r"^\s*wire\s+(?:\[[^]]*\]\s*)?(\S+)\s*;", text, re.M))
    renamed = []

    def rename(match):
        if match.group(2) not in wires:
            return match.group(0)
        renamed.append(match.group(2))
        name = match.group(2)
        new = f"{name}_instance " if name.startswith("\\") else f"{name}_instance"
        return f"{match.group(1)}{new} ("

    text = re.sub(r"^(\s*[A-Za-z_]\w*\s+)(\S+)\s*\(", rename, text, flags=re.M)
    Path(netlist).write_text(text)
    if renamed:
        print(f"scan: note: {len(renamed)} instances in {Path(netlist).name} share a net's name "
              f"(such as {renamed[0]}); renamed for the simulation")


def masters(netlist):
    found = set()
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"^\s*([A-Za-z_]\w*)\s+\S+\s*\(", line)
            if match and match.group(1) != "module":
                found.add(match.group(1))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("slice", "top"), required=True)
    parser.add_argument("--def", dest="layout", required=True, help="the level's placed or final DEF")
    parser.add_argument("--chains", required=True, help="the level's scan_chains.txt")
    parser.add_argument("--slice-def", help="the partition's DEF, linked into the top with --link-slice")
    parser.add_argument("--link-slice", action="store_true",
                        help="link the partition's netlist into the top, in place of its measured chains")
    parser.add_argument("--slice-chains", help="the partition's scan_chains.txt")
    parser.add_argument("--slice-lef", help="the partition's abstract, for the top's DEF")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    cell_files = write_cell_models(work)

    # Netlists and chain lengths
    chains = read_chains(options.chains)
    if options.level == "slice":
        if sorted(chains) != [0, 1, 2, 3] or any(clock != "clk" for clock, _, _ in chains.values()):
            fail(f"the partition needs chains 0 to 3 on clk, {options.chains} lists {sorted(chains)}")
        netlist = work / "vsc_slice.v"
        write_netlist(options.layout, [KIT / "lef" / "fakeregfile_64x64.lef", KIT / "lef" / "fakeregfile_32x46.lef"],
                      netlist, work / "netlist.log")
        netlists = [netlist]
        define = []
    else:
        if not (options.slice_chains and options.slice_lef) or (options.link_slice and not options.slice_def):
            fail("the top needs --slice-chains and --slice-lef, and --slice-def to link the partition")
        if sorted(chains) != list(range(20)):
            fail(f"the top needs chains 0 to 19, {options.chains} lists {sorted(chains)}")
        slice_chains = read_chains(options.slice_chains)
        for bit in range(16):
            clock, _, block = chains[bit]
            if clock is not None or not block:
                fail(f"top chain {bit} should pass through a partition, the report gives {clock}")
            # Partition p takes port bits 4p to 4p + 3 on its chains 0 to 3
            chains[bit] = ("clk", slice_chains[bit % 4][1], None)
        for bit in range(16, 20):
            if chains[bit][0] not in ("clk", "reg_clk"):
                fail(f"top chain {bit} is on {chains[bit][0]}, not a clock of the top")
        netlist = work / "vsc_top.v"
        write_netlist(options.layout, [KIT / "lef" / "fakeram7_256x32.lef", options.slice_lef], netlist,
                      work / "netlist.log")
        define = ["-DLEVEL_TOP"]
        if options.link_slice:
            slice_netlist = work / "vsc_slice.v"
            write_netlist(options.slice_def,
                          [KIT / "lef" / "fakeregfile_64x64.lef", KIT / "lef" / "fakeregfile_32x46.lef"],
                          slice_netlist, work / "slice_netlist.log")
            netlists = [netlist, slice_netlist]
        else:
            # The partition's own run checks its netlist against these lengths
            netlists = [netlist, CHECKS / "scan_slice_stub.sv"]
            define += [f"-DSLICE_CHAIN{chain}={slice_chains[chain][1]}" for chain in range(4)]

    # Models for every macro in the netlists
    used = set().union(*(masters(path) for path in netlists if Path(path).parent == work))
    macro_files = [MACRO_MODELS[name] for name in sorted(used) if name in MACRO_MODELS]
    unknown = {name for name in used if not re.search(r"_ASAP7_75t_(L|R|SL)$", name)}
    unknown -= set(MACRO_MODELS) | {"vsc_slice", "vsc_top"}
    if unknown:
        fail(f"no model for {sorted(unknown)}")

    # Build and run
    build = work / "obj"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "unique", "--x-initial", "unique", "--top-module", "scan_tb", "-j", "4",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--Mdir", build, "-o", "scan_tb", *define, *cell_files, *macro_files, *netlists,
               CHECKS / "scan_tb.sv"]
    run(command, work / "build.log", 1800)

    plusargs = [f"+seed={options.seed}", "+verilator+rand+reset+2", f"+verilator+seed+{options.seed}"]
    for bit, (clock, length, _) in sorted(chains.items()):
        plusargs += [f"+length{bit}={length}", f"+clock{bit}={clock}"]
    log = work / "run.log"
    run([build / "scan_tb", *plusargs], log, 900)
    text = log.read_text()
    print("\n".join(line for line in text.splitlines() if line.startswith("scan:")))
    if "SCAN PASS" not in text.splitlines():
        fail(f"no SCAN PASS in {log}")
    print(f"scan: {options.level} passes, {len(chains)} chains")


if __name__ == "__main__":
    main()
