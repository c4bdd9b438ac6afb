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

The specification, the interface specification, the design review and the
integration notes are in doc/. Every run that decided something has a record
in runs/.

## Targets and results

Figures come from the sign-off command's full runs on the layouts of commit
70b0b27 (runs/signoff.csv and the run records), unless the source column
names a project check. The partition is `vsc_slice`, the
top `vsc_top`.

| Target | Specification | vsc_slice (partition) | vsc_top (top) | Source |
|---|---|---|---|---|
| Clock | 1.45 GHz (689.6 ps) at SS, 5% derate, 20 ps uncertainty | setup +14.5 ps | setup +13.6 ps | sign-off slack |
| Hold, every mode and corner | at least 0 | +13.5 ps (FF) | +3.8 ps (FF) | sign-off slack |
| Flat timing across both levels | at least 0 | | setup +13.6 ps (SS), hold +3.8 ps (FF), both modes | `make check-flat` |
| Throughput, sustained workload | at least 8.0 voxels per cycle | | 8.000 | testbench `FIGURE voxels_per_cycle` |
| Latency | at most 40 cycles | | 32 | testbench `FIGURE latency_cycles` |
| SRAM macros | 200 | 48 | 8, and 4 partitions | `make check-targets` |
| Synthesized cells | planned 76,000 and 16,000 | 76,837 | 16,500 | sign-off size |
| Static IR drop, VDD / VSS | 0.75% partition, 1.75% top | 0.48% / 0.62% | 0.65% / 1.52% | sign-off ir |
| Power on the workload, TT | estimate 750 mW | 145.4 mW | 617.6 mW for the block | sign-off power, SRAMs at the specification's assumed power |
| Port skew against the mean clock arrival | at most 34.5 ps | 14.0 ps | 13.0 ps | sign-off clocks |
| Clock slew | at most 60 ps | 31.4 ps | 37.4 ps | sign-off clocks |
| SLVT share of cells | at most 32% | 12.6% | 18.0% | `make check-targets` |
| Partition starting utilization | 62% | 62.0% | | `make check-targets` |
| Die | about 1.3:1 | 400.0 x 84.2 um | 470.4 x 362.9 um (1.296:1) | floorplan report |
| Channels between partitions | at most 12 um | | 6.48 um | `make check-targets` |
| DRC, LVS, routing | clean | clean | clean | sign-off drc, lvs, routing |
| Coverage of lines and branches | at least 90% | 100% / 100% | 99.7% / 98.5% | sign-off coverage |
| Mutants caught, all and control | at least 85% and 70% | 29 of 30, 19 of 20 | 26 of 30, 19 of 20 | sign-off mutants |

## Status

Neither level is signed off: only SIGNOFF PASS counts, and both runs end
with items on the pending list (signoff/pending).

| Level | Last full run | Verdict | Open |
|---|---|---|---|
| `vsc_slice` | commit 70b0b27, layout unchanged since 3f903f2 | SIGNOFF OPEN, 26 checks passed | `design`, then listed as a fault of the command. The cause was the partition's design description, whose testbench list named the partition's RTL a second time. Corrected after that run: `--only design` passes all 14 items, and the pending row is gone. |
| `vsc_top` | commit 70b0b27 | SIGNOFF FAIL, 28 checks passed, failed only `levels` | `levels`: the partition's run had predated the RTL change of a51ee9b. After the partition's full run was repeated on 70b0b27, `signoff run --only levels` reads it as OPEN, because of the partition's pending row. |

Closed:

- The specification, interface specification, design review (R1 to R11,
  S1 to S3, P1 to P4, each with its test or run) and the bit-exact reference
  model with its unit tests.
- The RTL at full size, `LANES` = 2, with all 200 macros, and the testbench
  of twelve runs, which prints 8.000 voxels per cycle and 32 cycles of
  latency. Coverage and the mutation bars are met at both levels.
- Both levels synthesized, placed, given clock trees and scan chains, routed
  with no router violation, merged to GDS and signed off in full, with DRC,
  LVS, slack at every corner in both modes and both IR shares met.
- The project's own checks in make, and those that need only the placed
  layouts also in continuous integration: scan shift through every chain, the four-state check after reset, flat timing, the
  targets that sign-off does not measure (one item fails, below), the
  floorplan check, the final layout gate, and the equivalence proofs of both
  final netlists.
- RTL freeze, declared at commit a51ee9b, the last RTL change. Its figures
  are those in the table above (the layouts of commit 70b0b27, whose changes
  after a51ee9b are flow settings only). After it, an RTL change needs a
  reason from a report, a review or a failing test.

Open and weak points:

- The items in the table above that end OPEN or FAIL.
- `make check-targets` fails one item: the top's 2,506 port registers arrive
  from 469.8 to 569.7 ps at SS with the 5% derate, 52.0 ps from their mean of
  517.7 ps against 34.5 ps (the partition's read 34.2 ps). Sign-off's port
  skew, which takes the latest arrival against the mean, reads 13.0 ps at the
  top. The other ten target items pass.
- The top's hold slack is +3.8 ps at FF, on the collectors' `m<p>_axis_tready`
  paths, whose delay must fall between about 110 and 200 ps at SS.
- The SRAM macros' views are the kit's typical-only views. Their power in
  sign-off is the specification's assumption (1.5 mW a register file, 2 mW a
  header queue) in place of the views' own, so the power and IR figures rest on
  that assumption.
- Mutants not caught at the top (26 of 30 caught in the last run, above the
  bar): runs/mutants.rst gives, for those of an earlier draw, why no test can
  catch them.
- Four BUFx2 cells in the top's final netlist and four in the partition's
  drive nothing and serve no function; they were found by the flat-timing
  check and not yet traced to their source.
- `make signoff` was not run as one command from a clean checkout; each of its
  parts (the flow of both levels, both sign-off runs and the own checks) was
  run separately on these commits. The `--release` run was not tried.

The figures come from the runs recorded in runs/ (run table, Partition
sign-off, Top sign-off).

## Building and testing

The test command, which continuous integration runs on a clean checkout:

    bash .ci/run

It runs `make ci`: the reference model's unit tests, the sign-off command's
function checks at both levels (lock, design, testbench, coverage and
mutants), the flow at full size through detailed routing at both levels with
the checks of each final layout, the early sign-off checks on each placed
layout, the equivalence proofs of both final netlists, and the project's own
checks on the placed designs. A dry run on a clean clone of commit e2aaae7,
with an empty HOME, passed all seven steps in 29 minutes.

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
| `make signoff` | Every level from a clean checkout to GDS, then the sign-off command and the own checks |

A full rebuild of both levels to GDS takes about 15 minutes on 8 threads.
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
