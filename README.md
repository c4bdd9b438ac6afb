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

Release 1.2 is the latest release: a power recovery respin of both levels, the
register crossing mended for a clock that is stopped, or not yet started,
under its reset, and full scan of the register port's handshake synchronizers.
One `make signoff` of commit e61374c gave SIGNOFF PASS at `vsc_slice` and
`vsc_top`, and every own check passed (run 55). In the same folder `signoff
run --release` then passed at both levels (29 and 30 checks, lock and record
included) on commit b4421d9, which adds that run's records.

Release 1.2's top GDS holds one M3 gap of 14 nm at (45.69, 272.14) um, under
the kit's 18 nm, which sign-off's DRC does not flag: its deck reads a fifth of
the die's windows and drops spacing markers at short edges. The top's copy of
the partition's abstract had hidden the partition's metal past its outline
from the router. Commit c438fa2 corrects the top's layout, and the top's
router moved the wiring of two nets beside that place. One `make signoff` of
commit 686ee02 in a clean clone then gave SIGNOFF PASS at both levels with
every own check passing (run 60), the new gap check over both whole GDSs
included (run record Top spacing), and `signoff run --release` then passed at
both levels in the same folder (run 61). The specification, the interface
specification, the design review, the integration notes and the release notes
are in doc/, and tools/README.rst lists the tools that run each step. Every
run that decided something has a record in runs/.

## Targets and results

The figures come from run 60 (run table in runs/README.rst), a `make signoff`
of commit 686ee02 in a clean clone with an empty build folder, which rebuilt
both levels to GDS and hand-off views and ran both sign-off runs and the own
checks (exit 0 after 109 minutes). Its partition's final DEF is byte-identical
to a rebuild of d7c0696, whose layout inputs are release 1.2's, and its top's
differs from that rebuild in the wiring of two nets. Every figure that
sign-off recorded in runs/signoff.csv equals run 55's. Where the source names
a project check, the figure comes from that check on the same layouts. Release
1.1's figures are those of its partition and of its top before the counter
clear's ECO, from the closure run of 0117f4f. The ECO's top of release 1.1 had
setup +19.0 ps and hold +3.8 ps at TT, and the same power.

| Target | Specification or goal | vsc_slice (partition) | vsc_top (top) | Release 1.1 (partition, top) | Source |
|---|---|---|---|---|---|
| Clock | 1.45 GHz (689.6 ps) at SS, 5% derate, 20 ps uncertainty | setup +16.2 ps | setup +6.9 ps | +13.5 ps, +17.7 ps | sign-off slack |
| Hold, every mode and corner | at least 0 | +12.4 ps (FF) | +7.1 ps (FF; +7.8 TT, +8.1 SS) | +12.2 ps, +2.4 ps (TT) | sign-off slack |
| Flat timing across both levels | at least 0 | | setup +6.9 ps (SS), hold +8.1 ps (SS) and +7.1 ps (FF), both modes | setup +13.5 ps, hold +4.0 ps (SS) and +4.7 ps (FF) | `make check-flat` |
| Clock across a partition's edge | at most 60 ps | | 50.4 ps, none of 1,092 paths over | 49.4 ps | `make check-flat` |
| Power on the workload, TT | goals 131.6 and 558.4 mW, 10% below release 1.1 | **116.9 mW** (20.1% less) | **502.7 mW** for the block (19.0% less) | 146.3 mW, 620.5 mW | sign-off power, SRAMs at the specification's assumed power |
| Throughput, sustained workload | at least 8.0 voxels per cycle | | 8.000 | 8.000 | testbench `FIGURE voxels_per_cycle` |
| Latency | at most 40 cycles | | 32 | 32 | testbench `FIGURE latency_cycles` |
| Level-0 read in one cycle | every tap register | | 1,024 of 1,024 | 1,024 of 1,024 | `make check-flat` |
| SRAM macros | 200 | 48 | 8, and 4 partitions | the same | `make check-targets` |
| Synthesized cells | planned 63,000 and 17,000 | 62,779 | 16,739 (266,973 logic cells in all) | 76,837, 16,285 | sign-off figure `synth_cells` |
| Static IR drop, VDD / VSS | 0.75% partition, 1.75% top | 0.54% / 0.49% | 0.58% / 1.22% | 0.49% / 0.60%, 0.66% / 1.52% | sign-off ir |
| Port skew against the mean clock arrival | at most 34.5 ps | 12.4 ps (SS) | 17.5 ps (SS) | 12.8 ps, 20.2 ps | sign-off clocks |
| Clock slew | at most 60 ps | 32.4 ps | 40.7 ps | 30.8 ps, 41.4 ps | sign-off clocks (TT) |
| Partition clock pin to its registers and macros, SS | at most 400 ps | 331.2 ps (late derate) | | 364.4 ps | `make check-targets` |
| Die clock pin to each partition's clock pin, SS | at most 250 ps | | 242.2 ps | 243.5 ps | `make check-targets` |
| SLVT share of cells | at most 32% | 13.2% | 7.0% | 12.2%, 13.5% | `make check-targets` |
| Partition starting utilization | 62% | **58.1%** (pending) | | 62.0% | `make check-targets` |
| Die | about 1.3:1, at most 33,750 and 170,800 um2 | 400.0 x 84.2 um | 470.4 x 362.9 um (1.296:1) | the same | sign-off goals |
| Channels between partitions | at most 12 um | | 6.48 um | 6.48 um | `make check-targets` |
| DRC, LVS, routing | clean | clean (DRC in 74 of 369 windows) | clean (DRC in 356 of 1,776 windows) | clean | sign-off drc, lvs, routing |
| Gaps under 18 nm on M1 to M3, whole GDS | none | none | none | not measured | `make check-gaps-slice`, `make check-gaps-top` |
| Coverage of lines and branches | at least 90% | 100% / 100% | 99.7% / 98.5% | the same | sign-off coverage |
| Mutants caught, all and control | at least 85% and 70% | 29 of 30, 20 of 20 | 28 of 30, 19 of 20 | 30 of 30, 20 of 20; 27 of 30, 19 of 20 | sign-off mutants |
| Full scan | every flop but the reset synchronizers' two stages | 19,579 flops on 4 chains | 5,372 of 5,378 flops on 4 chains, the 6 others the reset synchronizers' | 5,370 of 5,378 at the top | `make check-top`, `make check-scan-final` |
| Withdrawn fakeregfile_128x64 | in no netlist, GDS or view | none | none | none | `make check-targets`, `make check-handoff` |

Closed on this branch:

- The top's M3 gap of 14 nm at the south edge of `u_slice0`. The top's copy
  of the partition's abstract now carries the partition's metal past its
  outline (row rails and grid via stacks, up to 23 nm) as obstructions of
  its exact shape, and the top's hand-off abstract carries the top's own.
  `make check-gaps-slice` and `make check-gaps-top` measure every gap under
  18 nm on M1 to M3 over each whole GDS, where the deck drops short edges
  and reads sampled windows; both pass (run record Top spacing).
- Release 1.2's power recovery. The power breakdown of release 1.1 by unit
  and group came first (run record Power). Each partition has 204 clock gates
  for register groups that hold on most cycles, below the lanes' gates, and
  the top's copies of the sample bus hold their data between beats for their
  partition (specification, Register clock gates and Power). The partition's
  outline is fixed at RTL freeze and its pins are placed as in release 1.1, so
  both levels' dies, pins and macros are release 1.1's (run record
  Register-group clock gates).
- The register crossing with a clock stopped, or not yet started, under its
  reset. Each handshake level now crosses masked by its own side's reset
  synchronizer output, so that side shows no access from the moment its reset
  asserts. The testbench's reset runs sweep a stopped `clk` over every cycle
  of a transfer, power up with either clock late, and leave a CTRL write to
  both resets with `reg_clk` stopped. On the RTL before the fix the sweep and
  the CTRL write fail from every start, and the power-up with `clk` late from
  half of the random starts (run record Register crossing).
- Full scan at the top: the request and acknowledge synchronizers' first
  stages are on the chains, each just ahead of its second stage, and the
  floorplan check takes its exemptions from the documented rule, the two
  stages of each reset synchronizer.
- The interface specification, the specification and the integration notes
  state clocks under reset, the edge that takes a request after `reg_rst_n`,
  the handshake timing's mode, the function with `test_mode` high, when
  `STATUS` and the frame errors show a brick, the padding rate, `BRICKS_IN`
  for a frame dropped whole, the east ports' alternation and when a new
  `CTRL.lane_enable` rules.

Open:

- The partition's starting utilization is 58.1% in the outline that release
  1.2 keeps, against the specification's 62%. The outline was fixed at RTL
  freeze, when the netlist of release 1.1 gave 62%, and the gated netlist is
  smaller, so the two requirements cannot both hold. The item stands in
  signoff/pending, where the targets check reads it.
- The top's margins sit on the collectors' `m<p>_axis_tready` paths: setup
  +6.9 ps at SS (release 1.1 +17.7 ps) and hold +7.1 ps at FF (+4.7 ps). The
  window moved with the partition's insertion, which is about 30 ps earlier
  than release 1.1's.
- The testbench's twelve runs took 37.3 s together in sign-off's bench on a
  lightly loaded machine, against the 40 s that the sign-off command asks
  for, since the new reset phases added about 9 s.
- The power-up with `reg_clk` not yet started shows the fault only from a
  start state in which the register side holds a write to a mapped register,
  about one start in 260,000, so that run passed on the old RTL too. The
  deterministic test with `reg_clk` stopped under both resets covers the same
  fault.
- The SRAM views are typical only, so their timing, power and IR are
  estimates, and the run-time SRAM Liberty copies carry no power of their own
  (the locked `macro_mw` adds the assumed power).
- Mutants that survive: the partition's 5 (the test enable of one register
  group's gate, which no functional output shows) and the top's 6, 29 and 95,
  which no output can show (run record Mutation runs). The earlier draw's 1,
  23 and 28 (datapath bits that an output could show) stay listed as
  weaknesses of the testbench.
- Sign-off's DRC at the top reads 356 of the die's 1,776 windows of 10 um,
  and its deck misses gaps at short edges on M1 to M3. The project's gap
  check covers the least spacing of 18 nm on those layers over the whole of
  both GDSs, and no more: every other rule is judged in the sampled windows
  only. No pending row stands for this, because sign-off allows a row only
  over an item that fails.
- The design rule manual's M3 tip-to-side rule (S.2, 25 nm from an edge of
  36 nm or less) is broken at 21,688 places of the top's GDS, 4,875 in each
  partition and 2,188 in the top's own grid, each the 34 nm end of a supply
  via stack's M3 pad 21 nm beside an M3 wire. The technology LEF gives the
  router and the grid 18 nm there, the deck cannot flag the rule, and the
  flow's stock gcd design shows the same pattern. Measured by a scratch
  script on the final GDSs; it stays open (run record Top spacing).

## Earlier releases

Release 1.0 is commit aeff5b3 and release 1.1 commit 1b7cfe7, the counter
clear made as an ECO on the routed top of release 1.0's closure state. Release
1.2 folds that change into the RTL and holds no ECO. Both
were signed off by `make signoff` from a clean checkout and `signoff run
--release` at every level. The release notes in doc/ give their figures and
open items, and the rebuild of each is described below.

## Building and testing

The test command, which continuous integration runs on a clean checkout:

    bash .ci/run

It runs `make ci`: the reference model's unit tests, the sign-off command's
function checks at both levels (lock, design, testbench, coverage and
mutants), the flow at full size through detailed routing at both levels with
the checks of each final layout, the early sign-off checks on each placed
layout, the equivalence proofs of both final netlists, and the project's own
checks on the placed designs. The function steps run beside the layout steps.
Continuous integration passed the last landing, commit d7c0696, in 1,319 s
(22.0 minutes), within the aim of 30 minutes. A dry run on a clean clone of
686ee02, with the gap check on the partition's GDS in the own checks, an
empty HOME and a bare PATH, passed all seven steps in 1,191 s (19.9 minutes)
while a sign-off run shared the machine (run 62), and its final DEFs of both
levels are byte-identical to run 60's.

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
