# Turquoise-VSC

Turquoise-VSC is the volume scan converter of the 4D ultrasound SoC. It takes
detected 16-bit echo samples in bricks of 8 x 8 beams by 32 samples from one
128-bit AXI4-Stream, builds a 2x2x2 mip pyramid of each brick, and resamples
it onto the Cartesian output volume with a blend of two trilinear samples from
adjacent pyramid levels. Eight voxel lanes in four copies of one hardened
partition make one voxel each per cycle at 1.45 GHz on ASAP7, and four 64-bit
streams carry the voxels east. The block holds 200 SRAM macros.

![The routed top level: west strip with the header queues, four partitions as
abstracts, east strip with the collectors, and the clock trunk](doc/images/vsc_top.png)

Release 1.1 (commit 1b7cfe7) is the latest release. Release 1.2, a power
recovery respin of both levels that must take at least 10% off the block's
power on the sustained workload, is built on this branch but not yet signed
off. Its RTL folds in release 1.1's counter clear (`ID` 0x56534302), puts
204 clock gates below the lanes' gates of each partition for register groups
that hold on most cycles, and lets the top's copies of the sample bus hold
their data between beats for their partition. The testbench and its vectors
are release 1.1's, fixed for this job. The release notes in doc/ describe
releases 1.0 and 1.1. The specification, the interface specification, the
design review and the integration notes are in doc/, and tools/README.rst
lists the tools that run each step. Every run that decided something has a
record in runs/.

## Release 1.2 so far

Figures for release 1.2 come from the runs named in the last column (run
table in runs/README.rst). Commit 8fd3170 holds the RTL and flow of release
1.2: the register groups' gates as ICGx4 in SLVT before the tree, and the
partition's outline, pins and macros where release 1.1 has them. Runs 50 and
51 built the earlier commits 97ef355 and 9c4da89, whose RTL differs from it
only in how the gated arrays are assembled into registers, and run 51's
partition pins were not yet fixed.

| Target | Goal or specification | Release 1.1 | Release 1.2 | Run |
|---|---|---|---|---|
| Power on the workload, TT, partition | at most 131.6 mW | 146.3 mW | **117.4 mW** (19.7% less) | 50, sign-off power |
| Power on the workload, TT, block | at most 558.4 mW | 620.5 mW | about 504.5 mW, an estimate: four partitions of run 50 and the top's own 34.905 mW (logic and header queues) | 50 and 51, sign-off power |
| Top setup and hold in sign-off | at least 0 | +17.7 ps (SS), +2.4 ps (TT) | +2.2 ps (SS), +10.2 ps (FF) on run 48's partition; the layout of run 50 not yet signed off | 51 |
| Throughput, sustained workload | at least 8.0 voxels per cycle | 8.000 | 8.000 | locked testbench, continuous integration of 8fd3170 |
| Latency | at most 40 cycles | 32 | 32 | same |
| Partition clock pin to its registers and macros, SS, late | at most 400 ps | 364.4 ps | 331.2 ps (mean 288.8 against 319.2) | 52 |
| Partition setup and hold in the flow | at least 0 | +9.8 ps, +13.8 ps (FF) | +10.4 ps, +13.1 ps (FF) | 52 |
| Partition setup and hold in sign-off | at least 0 at every corner and mode | +13.5 ps, +12.2 ps (FF) | +15.8 ps (SS), +12.8 ps (FF), no margin smaller than release 1.1's | 50 |
| Partition static IR drop | at most 0.75% | 0.49% / 0.60% | 0.55% | 50 |
| Partition coverage and mutants | 90%, 85% and 70% | 100%, 30 of 30, 20 of 20 | 100%, 28 of 30, 20 of 20 | 50 |
| Top setup and hold in the flow | at least 0 | | +12.6 ps, +10.2 ps | 52 |
| Partition outline, abstract pins and macros | as release 1.1 | 400.032 x 84.240 um | the same die, all 284 pins and 48 macros in place, the abstract's pins unchanged | 50, 52 |
| Top outline, pins and macros | as release 1.1 | 470.448 x 362.880 um | the same die, all 532 pins and 12 blocks and macros in place | 50, 52 |
| Synthesized cells, partition and top | planned 63,000 and 17,000 | 76,837 and 16,285 | 63,141 and 16,658 | synthesis |
| Registers with an enable mux, partition | | 11,045 | 2,307 | synthesis |
| Clock gates, partition | one a lane, and the register groups' | 2 | 206 | synthesis |
| Coverage of lines and branches, top | at least 90% | 99.7% / 98.5% | 99.7% / 98.5% | continuous integration of 8fd3170 |
| Mutants caught, all and control, top | at least 85% and 70% | 27 of 30, 19 of 20 | 28 of 30, 19 of 20 | continuous integration of 8fd3170 |
| Partition starting utilization | 62% | 62.0% | 58.2% in the kept outline (pending) | 49 |

Done for release 1.2:

- The lock's testbench in tb/, release 1.1's counter clear folded into the
  RTL, and the ECO's scripts, configuration and steps retired (release 1.1
  rebuilds from commit 1b7cfe7, see below).
- The power breakdown of release 1.1 by unit and by group (run record Power,
  `make power-breakdown-slice`, `make power-breakdown-top`), made before the
  first change.
- The RTL changes at their causes: register group gates in the lanes, the far
  lane's input data gated on the registered valid, held bus copies in the
  top, and collector entries kept off the east ready (specification, Register
  clock gates and Power).
- The tree for the gates, the outline fixed at RTL freeze and the pins placed
  as in release 1.1, so that both levels' dies, pins and macros are release
  1.1's. The partition's tree comes out 22 to 30 ps earlier than release
  1.1's, and the top's flow meets setup and hold on it (run record
  Register-group clock gates).

Open for release 1.2:

- Sign-off. `make signoff` from a clean checkout of 3c9c43b (run 53, the
  RTL and flow of 8fd3170) gave SIGNOFF PASS at `vsc_slice` (28 passed, the
  RTL check included, power 116.9 mW) and was still in the top's sign-off at
  this stop, so
  the top's result and the own checks are not yet recorded.
- `make signoff` from a clean checkout of 97ef355 (run 50) was
  stopped in the top's sign-off, which would not have ended before this was
  written. The partition's sign-off passed 27 checks and failed the RTL
  check, which read the gated arrays as memories; commit 8fd3170 mends that
  and the testbench passes on it (run record Power). A clean `make signoff`
  of a commit with that change, which includes the top's sign-off and the
  own checks of both levels, then `signoff run --release` at both levels,
  and the release notes of release 1.2 remain.
- Partition starting utilization: 58.2% in the outline fixed at RTL freeze,
  which gave the frozen netlist 62%. Release 1.2 must keep the outline, and
  its gated netlist is 11% smaller, so the requirement of 62% starting
  utilization and the release's fixed outline cannot both hold. The item
  stands in signoff/pending, where the targets check reads it.
- Mutants at the top: on the RTL of 9c4da89 the draw left 1, 23 and 28
  (a level-0 tap bit, a level-2 partial-sum bit, an interpolator corner
  bit), which an output could show on a brick that uses that bit. The draw on
  the final RTL (8fd3170) does not hold them and caught 28 of 30, but they
  stay listed as weaknesses of the testbench, which is fixed for this release
  (run record Mutation runs).
- The top's margins on the east ports' ready: in the sign-off of run 51,
  on a partition as early as the final one, setup was +2.2 ps at SS against
  release 1.1's +17.7 ps and hold +10.2 ps at FF against +4.7 ps, the window
  having moved with the partition's insertion. The final layouts' sign-off
  figures, compared with release 1.1's at every corner, come with their
  sign-off.

## Release 1.1 targets and results

Figures of the partition and of the released top come from the closure run
of commit 0117f4f (run record Closure, section Closure run of 0117f4f): a
clean checkout with an empty build folder ran `make signoff` and gave SIGNOFF
PASS at both levels with every own check passing, and its final DEFs are
byte-identical to those of the earlier closure run of 7c04895. Figures of the
changed top (`vsc_top_eco`, release 1.1) come from the release run of commit
815ef27: a clean checkout ran `make signoff` through both levels as released,
the ECO and the sign-off of all three levels, and gave SIGNOFF PASS at each
(run record ECO, section Release run of 815ef27). Its three final DEFs are
byte-identical to those of the closure run and of the ECO's first sign-off on
a copy of the closure build, and its recorded figures equal that sign-off's.
`signoff run --release` on the release commit 1b7cfe7, in the same folder,
gave the same figures at all three levels.
Where the source column names a project check, the figure comes from that
check on the same layouts.

| Target | Specification | vsc_slice (partition) | vsc_top (top) | vsc_top_eco (top, release 1.1) | Source |
|---|---|---|---|---|---|
| Clock | 1.45 GHz (689.6 ps) at SS, 5% derate, 20 ps uncertainty | setup +13.5 ps | setup +17.7 ps | setup +19.0 ps | sign-off slack |
| Hold, every mode and corner | at least 0 | +12.2 ps (FF) | **+2.4 ps** (TT; +4.0 SS, +4.7 FF) | +3.8 ps (TT; +5.3 SS, +4.7 FF) | sign-off slack |
| Flat timing across both levels | at least 0 | | setup +13.5 ps (SS), hold +4.0 ps (SS) and +4.7 ps (FF), both modes | setup +13.5 ps (SS), hold +5.3 ps (SS) and +4.7 ps (FF), both modes | `make check-flat` |
| Clock across a partition's edge | at most 60 ps | | 49.4 ps, none of 1,092 paths over | 49.4 ps, none of 1,092 paths over | `make check-flat` |
| Throughput, sustained workload | at least 8.0 voxels per cycle | | 8.000 | 8.000 | testbench `FIGURE voxels_per_cycle` |
| Latency | at most 40 cycles | | 32 | 32 | testbench `FIGURE latency_cycles` |
| Level-0 read in one cycle | every tap register | 1,024 of 1,024 | | 1,024 of 1,024 | `make check-flat` |
| SRAM macros | 200 | 48 | 8, and 4 partitions | 8, and 4 partitions | `make check-targets` |
| Synthesized cells | planned 76,000 and 16,000 | 76,837 | 16,285 (323,633 in all) | 16,403 | sign-off figure `synth_cells` |
| Static IR drop, VDD / VSS | 0.75% partition, 1.75% top | 0.49% / 0.60% | 0.66% / 1.52% | 0.66% / 1.52% | sign-off ir |
| Power on the workload, TT | estimate 750 mW | 146.3 mW | 620.5 mW for the block | 620.5 mW | sign-off power, SRAMs at the specification's assumed power |
| Port skew against the mean clock arrival | at most 34.5 ps | 12.8 ps (FF) | 20.2 ps (SS) | 20.2 ps (SS) | sign-off clocks |
| Clock slew | at most 60 ps | 30.8 ps | 41.4 ps | 41.4 ps | sign-off clocks (TT) |
| Partition clock pin to its registers and macros, SS | at most 400 ps | 364.4 ps (late derate) | | | `make check-targets` |
| Die clock pin to each partition's clock pin, SS | at most 250 ps | | 243.5 ps | 243.5 ps | `make check-targets` |
| SLVT share of cells | at most 32% | 12.2% | 13.5% | 13.4% | `make check-targets` |
| Partition starting utilization | 62% | 62.0% | | | `make check-targets` |
| Die | about 1.3:1, at most 33,750 and 170,800 um2 | 400.0 x 84.2 um | 470.4 x 362.9 um (1.296:1) | unchanged (frozen) | sign-off goals |
| Channels between partitions | at most 12 um | | 6.48 um | 6.48 um | `make check-targets` |
| DRC, LVS, routing | clean | clean | clean | clean | sign-off drc, lvs, routing |
| Coverage of lines and branches | at least 90% | 100% / 100% | 99.7% / 98.5% | 99.7% / 98.5% | sign-off coverage |
| Mutants caught, all and control | at least 85% and 70% | 30 of 30, 20 of 20 | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | sign-off mutants |
| Withdrawn fakeregfile_128x64 | in no netlist, GDS or view | none | none | none | `make check-targets`, `make check-handoff` |
| ECO: cells added, moved, removed | at most 256, 0, 0 | | | 140, 0, 0 | sign-off goals |
| ECO: nets rerouted | at most 422 | | | 257 | sign-off goals |
| ECO: frozen ports, pins, outline, clock tree, placement | unchanged | | | unchanged, no exception | sign-off frozen |

## Release status

Release 1.0 is commit aeff5b3. Its closure state, one `make signoff` from a
clean checkout of commit 0117f4f, gave SIGNOFF PASS at both levels with every
own check passing, and `signoff run --release` then passed at both levels.

Release 1.1 is commit 1b7cfe7, the counter-clear ECO on that closure state.
One `make signoff` from a clean checkout of commit 815ef27, whose design, flow
and layouts 1b7cfe7 keeps, gave SIGNOFF PASS at `vsc_slice` (28 passed),
`vsc_top` (29) and `vsc_top_eco` (30), and every own check of both tops
passed in it (exit 0 after 4 hours 28 minutes). 1b7cfe7 adds the testbench
patch of f9858f2, records and documents. In that run's folder, its make found
every layout, ECO and hand-off stage current by the content of its inputs,
and `signoff run --release` passed on 1b7cfe7 at `vsc_slice` (29 passed),
`vsc_top` (30) and `vsc_top_eco` (31), with the same figures (run record
ECO). The figures below come from these runs. A second clean checkout, of
e3580f4 (1b7cfe7 with a record), ran `make signoff` again: SIGNOFF PASS at
all three levels with byte-identical final DEFs; the changed top's last own
checks had not finished when this was written (run record ECO, section Clean
run of e3580f4).

![The ECO's region in the west strip: the 140 new cells, most at the north end
beside the counters and a few further south beside the copies of the sums and
of the router's brick_in that they read, and the nets routed again, with the
partition's edge on the right and a header queue on the left](doc/images/vsc_top_eco_region.png)

| Level | Sign-off run | `signoff run --release` | Own checks |
|---|---|---|---|
| `vsc_slice` | SIGNOFF PASS, 28 passed (0117f4f and 815ef27, clean clones) | SIGNOFF PASS, 29 passed (0117f4f and 1b7cfe7) | scan shift, four-state, final layout gate and every `make check-targets` item pass, the clock latency included |
| `vsc_top` | SIGNOFF PASS, 29 passed (0117f4f and 815ef27, clean clones; drc and levels included) | SIGNOFF PASS, 30 passed (0117f4f and 1b7cfe7; lock, drc, levels and record included) | scan shift, flat setup and hold, clock across partition edges, level-0 read, floorplan, final layout gate, equivalence and hand-off views pass |
| `vsc_top_eco` | SIGNOFF PASS, 30 passed (815ef27, clean clone; frozen, drc and levels included) | SIGNOFF PASS, 31 passed (1b7cfe7; lock, frozen, drc, levels, goals and record included) | flat timing, scan shift, four-state on the patched RTL, targets 10 of 10, floorplan, final layout gate, equivalence and hand-off views pass |

Closed:

- Release 1.1's change: the specification and interface specification of the
  clearable counters (with the window that a clear or read takes), the
  testbench patch that checks every counter read against it, the ECO as a
  scripted stage on the routed top, its own sign-off configuration, and its
  sign-off and own checks (run record ECO). No start cell moved or was
  removed, 140 cells were added against a goal of 256, and every endpoint that
  moved by more than 1 ps has its cause in the record.
- The clear's boundary at the full rate for `BRICKS_IN` and `BRICKS_DONE`:
  the testbench patch after 1b7cfe7 aims clears at an event at F - 1, F and
  F + 1 while every east port moves a beat each cycle. Its function checks
  passed with the release's figures, and mutated copies that take the clear
  two cycles late or count a brick a cycle late fail it (run record ECO).
- Continuous integration's time: 8fddf7f, rerun from a clean clone as CI runs
  it, took 40 minutes on this machine like every later commit, and no stage
  changed its time between them. The 22 minutes recorded for it came from an
  earlier machine. The function steps now run beside the layout steps, and
  the own checks beside the ECO's flow; continuous integration passed commit
  1b7cfe7 in 26.9 minutes, within the aim of 30.
- The specification, interface specification (every reset case and every
  place where requests meet, with its outcome and the run that shows it),
  design review, reference model and the requirements trace in the plan.
- The RTL at full size with all 200 macros, frozen at commit a51ee9b, and the
  testbench of twelve runs, which measures 8.000 voxels per cycle and 32
  cycles of latency against the reference model.
- Both levels built from a clean checkout by one `make signoff` to GDS and
  signed off (commit 0117f4f), with DRC, LVS, slack at every corner in both
  modes, both IR shares and every mutation and coverage bar met.
- The top's GDS merge: the closure run of 7c04895 failed the top's DRC on
  M6.AUX.3 (M6 may not bend), because the merge overwrote eight of the top's
  M5-M6 cut arrays with the partition's via cell of the same name, whose M6
  plate is 24 nm taller. Commit 18b2e5b renames a hardened block's via cells
  apart from the top's before the merge; the run of 0117f4f passed DRC.
- The partition's clock latency: 364.4 ps at SS, late-derated, against
  400 ps (406.8 ps in release 1.0). The tree is built in LVT and its 147
  inner buffers turned SLVT, and design repair now sees the clock gates'
  test-enable net, which the modes' constants had hidden from it (run
  record Closure). signoff/pending lists nothing.
- Every own check of the closure run of 0117f4f passed, including the clock across a
  partition's edge (49.4 ps against 60 ps).
- The hand-off views of both levels (`make handoff`: GDS, LEF, Liberty at SS,
  TT and FF, netlists with and without supplies, SPEF, SDC of each mode and a
  manifest), described in the integration notes. None names the withdrawn
  macro.
- No cell of either final netlist drives nothing, and the partition's design
  description no longer needs a pending row.

Open from release 1.1, none of which fails a bar of the specification:

- The top's hold margin is thin on the collectors' `m<p>_axis_tready`
  paths: +2.4 ps at TT, +4.0 ps at SS and +4.7 ps at FF (release 1.0: +6.6
  ps), because the collectors' gated clock arrives before the mean at SS and
  after it at FF (run record Closure).
- The SRAM views are typical only, so their timing, power and IR are
  estimates.
- Three of the top's 30 mutants and one of its 20 control mutants survive;
  the run record Mutation runs shows why no output can show them.
- The testbench's catch of a clear that drops its own cycle's count rests on
  one phase (the `reg_clk` edge on a `clk` edge) and on the simulator's order
  of events at equal times.

Release 1.0 (commit aeff5b3) stays described in the release notes, with its
own figures.

## Building and testing

The test command, which continuous integration runs on a clean checkout:

    bash .ci/run

It runs `make ci`: the reference model's unit tests, the sign-off command's
function checks at both levels (lock, design, testbench, coverage and
mutants), the flow at full size through detailed routing at both levels with
the checks of each final layout, the early sign-off checks on each placed
layout, the equivalence proofs of both final netlists, and the project's own
checks on the placed designs. The function steps run beside the layout steps.
Continuous integration passed release 1.1's commit 1b7cfe7, whose steps also
held the ECO, in 1,612 s (26.9 minutes), within the aim of 30 minutes (run
record Continuous integration time). A dry run on a clean clone of 8fd3170,
the release 1.2 RTL and flow, with an empty HOME and a bare PATH, passed all
seven steps in 20.7 minutes while a `make signoff` shared the machine
(run 52).

| Target | What it does |
|---|---|
| `make kit` | Run-time copy of the ASAP7 kit without the withdrawn fakeregfile_128x64 |
| `make synth-slice`, `make synth-top` | Synthesis of each level |
| `make place-slice`, `make final-slice` | Partition floorplan to placement, then clock tree, routing and final database |
| `make views-slice` | Partition abstract and one Liberty view per corner, each from a session of its own |
| `make final-top`, `make gds-top` | Top level to its final database and merged GDS |
| `make check-final-slice`, `make check-final-top` | Placement, macros, supply pins, unrouted nets, router violations and slack of each final layout |
| `make equiv-slice`, `make equiv-top` | Equivalence of each final netlist with the RTL |
| `make checks-ci`, `make checks-signoff` | The project's own checks (checks/README.rst) |
| `make check-slice` | The placed partition against its floorplan and scan targets |
| `make handoff`, `make check-handoff` | The hand-off views of both levels in build/handoff/, and the withdrawn-macro check over them |
| `make signoff` | Both levels from a clean checkout to GDS and hand-off views, then the sign-off command for the partition and the top with `--record`, and every own check |

To rebuild release 1.0, check out commit aeff5b3 or one from 6d2fa2e to
0c3d9bb (whose layout scripts equal those of aeff5b3; the changes are records,
documents, the own checks that `make signoff` calls, `-k`, the flat timing
script's edge measure and the manifest's hashing, which gives the same
checksums; commits d6357cf and 048b6fa built other partition trees), point
build/ at an empty folder, and run `make signoff`, then `signoff run
signoff/vsc_slice.toml --release` and `signoff run signoff/vsc_top.toml
--release`. It took 2 hours on this machine, and the flow repeats exactly at
its fixed thread counts. The closure state (the partition's new tree and the
corrected top GDS merge) is rebuilt the same way from commit 18b2e5b or
later. Release 1.1 is rebuilt from commit 1b7cfe7 (whose layouts are those
of 815ef27): `make signoff` builds both levels as released, applies the ECO
and signs off `vsc_slice`, `vsc_top` and `vsc_top_eco`, and `signoff run
--release` follows for each of the three configurations, each with an --out
of its own (1 hour 50 minutes side by side on 14 cores). Commits after it
fold the ECO's RTL change into rtl/ and hold no ECO.

A full rebuild of both levels to GDS takes about 12 minutes on 8 threads.
Builds land in build/, which may be a link to a folder outside the checkout,
and each stage is redone only when the content of its inputs changes.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
SIGNOFF PASS at every level, with the project's own checks passing, counts as
signed off. Synthesis, layout, simulation and equivalence tools, their versions
and which of them runs each step are listed in tools/README.rst. The open tools
used besides them are OpenROAD (pictures, plain database scripts and flat
timing), Yosys, Verilator, KLayout (GDS merge) and Python 3 with NumPy.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| models/ | Simulation models of the three SRAM macros |
| model/ | Bit-exact Python reference model and its unit tests |
| tb/ | The self-checking top-level testbench |
| tests/ | Vector generator and generated vectors (tests/cases/) |
| flow/ | Kit set-up, constraints by mode, and the layout stages of both levels |
| tools/ | Everything that names a specific tool |
| checks/ | The project's own checks |
| signoff/ | Sign-off configurations, locked limits and the pending list |
| runs/ | Run table and run records |
| doc/ | Specification, interface, review table and integration notes |
