Turquoise-VSC releases
======================

Top spacing correction after release 1.2
----------------------------------------

Release 1.2's top GDS holds one M3 gap of 14 nm at (45.69, 272.14) um, under
the kit's least spacing of 18 nm. A via pad of the top stands below a supply
via stack of ``u_slice0``, whose M3 pad reaches 17 nm past the partition's
south edge. The top's copy of the partition's abstract had its obstructions
clipped to the outline, so the router did not see that metal, and sign-off's
DRC passed because its deck reads a fifth of the die's windows and drops
spacing markers at short edges (run record Top spacing).

Commit c438fa2 adds the partition's metal past its outline to the top's copy
of the abstract as obstructions of its exact shape, and commit 686ee02 does
the same for the top's own hand-off abstract. The top's router moved the
wiring of two nets beside that place. The RTL, both final netlists, the
partition's layout, the ports and every figure that sign-off records are
release 1.2's. ``make signoff`` of 686ee02 in a clean clone (run 60) gave
SIGNOFF PASS at both levels with every own check passing, including the new
check for gaps under 18 nm on M1 to M3 over each whole GDS. The chip should
take the top's GDS and both abstracts from 686ee02 or later.

Release 1.2
-----------

Release 1.2 is a power recovery respin of both levels. Each partition has 204
clock gates for register groups that hold on most cycles, below the lanes'
own gates, and the top's copies of the sample bus hold their data between
beats for their partition. On the sustained workload at TT the partition
takes 116.9 mW (release 1.1: 146.3 mW) and the block 502.7 mW (620.5 mW),
19.0% less, against the release's goal of 10%. The function, the registers
(``ID`` 0x56534302), the ports and their timing, the outline of both levels,
the pins and the macros are release 1.1's, and release 1.1's counter clear is
folded into the RTL, so release 1.2 holds no ECO.

Two faults of the register crossing and of scan are mended in the same
layout. A side of the register crossing whose clock is stopped, or not yet
started, under its reset now shows the other side no access, so a register
access made after ``reg_rst_n`` while ``clk`` is stopped under ``rst_n`` is
held until the core is out of reset, and a register side without a clock
never makes an access (interface specification, Resets and Where requests
meet). The register port's two handshake synchronizers' first stages are on
the scan chains, so every flop but the two stages of each reset synchronizer
is on a chain, and the top's chains are 1,770, 1,770, 1,771 and 61 flops long
(integration notes, Scan and test mode).

Release 1.2's design, flow and layouts are those of commit e61374c, whose
``make signoff`` (run 55) signed off both levels with every own check
passing. In that run's folder ``signoff run --release`` then passed at both
levels on commit b4421d9, which adds the run's records to e61374c. Later
commits add documents and records only.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Run
   * - ``vsc_slice`` and ``vsc_top`` sign-off
     - SIGNOFF PASS, 28 and 29 passed (drc and levels included)
     - ``make signoff`` of e61374c (run 55)
   * - ``signoff run --release``
     - SIGNOFF PASS at ``vsc_slice`` (29 passed) and ``vsc_top`` (30),
       lock and record included
     - on commit b4421d9 in run 55's folder
   * - Power on the workload, TT
     - partition 116.9 mW (goal at most 131.6), block 502.7 mW (goal at most
       558.4)
     - both runs above
   * - Setup and hold, both modes, worst corner
     - partition +16.2 ps (SS) and +12.4 ps (FF), top +6.9 ps (SS) and
       +7.1 ps (FF)
     - both runs above
   * - Own checks
     - flat timing, clock across a partition's edge (50.4 ps against 60),
       level-0 read, targets (9 passed, starting utilization pending), scan
       shift through all 20 chains, four-state start, floorplan, final layout
       gates, equivalence and hand-off views pass
     - run 55
   * - Testbench
     - every run passes; 8.000 voxels per cycle, 32 cycles; coverage 100% and
       99.7% / 98.5%; mutants 29 of 30, 20 of 20 and 28 of 30, 19 of 20
     - both runs above
   * - Continuous integration
     - passed, 1,220 s (20.3 minutes, aim 30), placed and final DEFs of both
       levels byte-identical to run 55's
     - clean clone of e61374c (run 56)

Open in release 1.2:

- The partition's starting utilization is 58.1% in the outline that the
  release keeps, against the specification's 62%, which the netlist of
  release 1.1 gave in that outline. The item stands in signoff/pending.
- The top's worst setup is +6.9 ps at SS (release 1.1: +17.7 ps) and its
  worst hold +7.1 ps at FF, both on the collectors' ``m<p>_axis_tready``
  paths, whose window moved with the partition's earlier insertion.
- The twelve testbench runs take about 37 s together, against the 40 s that
  the sign-off command asks for.
- The power-up with ``reg_clk`` not yet started can show the crossing's fault
  only from a rare start state. The deterministic test with ``reg_clk``
  stopped under both resets covers it.
- The SRAM views are typical only, so their timing, power and IR are
  estimates.

Release 1.1
-----------

Release 1.1 lets firmware clear the three event counters without a core
reset. ``BRICKS_IN``, ``BRICKS_DONE`` and ``VOXELS_OUT`` are WC (a write of
any value clears the counter, keeping the events of its own cycle), and ``ID``
reads 0x56534302. Nothing else changes: the ports and their timing, the other
registers, the partition and the layout of release 1.0's closure state. The
change is an ECO on the routed top. The RTL and testbench changes are patches
in eco/, applied to a copy, and the layout change is a scripted stage on the
routed top (flow/eco), signed off as ``vsc_top_eco`` with the top's limits, a
[frozen] table and its own goals. Release 1.1 is commit 1b7cfe7. Its design,
flow and layouts are those of commit 815ef27, whose clean checkout ran ``make
signoff``; the commits between add the testbench patch of f9858f2, records,
documents, pictures and continuous integration's lanes. In the folder of that
run, 1b7cfe7's make found every layout, ECO and hand-off stage current by the
content of its inputs, and ``signoff run --release`` then passed at all three
levels on 1b7cfe7 (run record ECO, section Release check of 1b7cfe7).

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Run
   * - ``vsc_top_eco`` sign-off
     - SIGNOFF PASS, 30 passed (drc, levels and lock included), with
       ``vsc_slice`` (28) and ``vsc_top`` (29) passing in the same run
     - ``make signoff`` from a clean checkout of commit 815ef27, the release
       run (run record ECO)
   * - ``signoff run --release``
     - SIGNOFF PASS at ``vsc_slice`` (29 passed), ``vsc_top`` (30) and
       ``vsc_top_eco`` (31: lock, frozen, drc, levels, goals and record
       included), with the release run's figures
     - on commit 1b7cfe7 in the release run's folder
   * - Frozen: ports, pins, pin order, outline, clock tree, placement
     - unchanged, no exception
     - both runs above
   * - Cells added, moved, removed; nets rerouted
     - 140 (goal at most 256), 0, 0; 257 (goal at most 422)
     - both runs above
   * - Setup and hold, both modes, SS / TT / FF
     - setup +19.0 / +100.4 / +142.9 ps, hold +5.3 / +3.8 / +4.7 ps
     - both runs above
   * - New cells' paths, worst over both modes and every corner
     - setup +82.2 ps, hold +47.1 ps
     - ``make compare-eco`` on the sign-off parasitics
   * - Testbench on the patched RTL
     - every run passes; coverage 99.7% of lines and 98.5% of branches;
       mutants 27 of 30 and 19 of 20
     - ``signoff run --release`` on commit 1b7cfe7, testbench of f9858f2
   * - Equivalence of the edited netlist with the patched RTL
     - proved (sign-off equiv and rtl, and ``make equiv-eco``)
     - both runs above (``make equiv-eco`` in the release run)
   * - Continuous integration
     - passed, 1,612 s (26.9 minutes, aim 30)
     - commit 1b7cfe7 on a clean checkout (run record Continuous integration
       time)

The release's own figures stand for the partition, whose layout is release
1.0's closure state. The design review found two faults in the change before it
was made (E1, the window of a clear against the counters' three-cycle path,
and E2, an edit that would have rebuilt the adders); both are closed (design
review, Release 1.1).

Open in release 1.1:

- The testbench patch after 1b7cfe7 adds clears of ``BRICKS_IN`` and
  ``BRICKS_DONE`` at the full rate aimed at an event at F - 1, F and F + 1
  (run record ECO, section Aimed clears at the full rate). Its function
  checks passed with the release's figures, and it changes no layout.
- The one fault class that the window hides (a clear that drops its own
  cycle's count) shows only where the ``reg_clk`` edge falls on a ``clk``
  edge, and the testbench's catch of it rests on the simulator's order of
  events at equal times.
- The release 1.0 items below that are still open stay open; the ECO moved
  the top's thin hold margin on ``m<p>_axis_tready`` from +2.4 ps to +3.8 ps
  at TT only through sign-off's choice of the reference register for the port
  budgets (run record ECO).

Release 1.0
-----------

Release 1.0 is the volume scan converter at full size, eight lanes in four
copies of the partition ``vsc_slice`` under the top ``vsc_top``, 200 SRAM
macros, on ASAP7 at 1.45 GHz. Its figures come from one run, the release run
of commit aeff5b3: a clean checkout with an empty build folder ran ``make
signoff``, and then ``signoff run --release`` at both levels (run record
Closure).

After release 1.0
~~~~~~~~~~~~~~~~~

Commit 7c04895 changes the partition's clock tree, and commit 18b2e5b the
top's GDS merge; neither changes the RTL. A first closure run, of 7c04895,
failed the top's DRC on M6.AUX.3 (8 markers: the GDS merge gave eight of the
top's cut arrays the partition's via shape of the same name), which 18b2e5b
corrects. The closure run of 0117f4f (run record Closure, section Closure
run of 0117f4f), whose layout scripts are those of 18b2e5b, gave:

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff`` (0117f4f, clean clone)
     - ``signoff run --release``
   * - ``vsc_slice``
     - SIGNOFF PASS, 28 checks passed (lock included)
     - SIGNOFF PASS, 29 checks passed
   * - ``vsc_top``
     - SIGNOFF PASS, 29 checks passed (lock, drc and levels included)
     - SIGNOFF PASS, 30 checks passed (lock, drc, levels and record included)

Every own check passed in that run, the partition's clock latency included
(364.4 ps at SS, late-derated, against 400 ps), and signoff/pending lists
nothing. The partition's figures change little from release 1.0: setup
+13.5 ps, hold +12.2 ps, IR 0.49% and 0.60%, 146.3 mW. The top meets setup by
+17.7 ps and hold by +2.4 ps at TT on ``m1_axis_tready``, thinner than
release 1.0's +6.6 ps. The clock across a partition's edge reads 49.4 ps
against 60 ps. This run signs the block off.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - RTL, frozen at commit a51ee9b
     - rtl/, with the SRAM models in models/
   * - Reference model and its unit tests
     - model/
   * - Testbench of twelve runs and its vectors
     - tb/, tests/
   * - Constraints of both modes, synthesis, scan, floorplan, grid, placement,
       clock tree, routing and final stages of both levels
     - flow/, tools/
   * - Sign-off configurations and the specification's limits
     - signoff/
   * - Own checks
     - checks/
   * - Hand-off views, built by ``make handoff`` and not committed
     - build/handoff/ (see the integration notes, Hand-off views)
   * - Specification, interface specification, design review, integration
       notes
     - doc/

Signed off
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff``
     - ``signoff run --release``
   * - ``vsc_slice``
     - SIGNOFF PASS, 27 checks passed
     - SIGNOFF PASS, 29 checks passed
   * - ``vsc_top``
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF PASS, 30 passed (lock and record included)

At both levels the runs met setup at SS and hold at SS and FF in ``func``
and ``shift`` (partition +14.7 and +14.0 ps, top +9.3 and +6.6 ps), DRC and
LVS, both IR shares (0.59% and 1.52% at worst against 0.75% and 1.75%), the
clock checks, coverage and the mutation bars, and the testbench on the RTL and
the netlists, with 8.000 voxels per cycle and 32 cycles of latency. The
project's own checks passed scan shift through all 24 chains, the four-state
run after reset, flat setup and hold across both levels in both modes, the
one-cycle level-0 read, the targets that sign-off leaves out but one, and the
withdrawn-macro check over 27 hand-off files.

Open
~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Clock across a partition's edge (``make check-flat``)
     - -79.4 ps at worst in the release run, 35 of 1,092 paths over the
       plan's 60 ps; +58.6 ps at worst, none over, as corrected
     - Closed after the release: the release run's reading took each path's
       clock skew, which holds the setup uncertainty and the trunk's
       pessimism credit and sets an early capture arrival against a late
       launch one. The script of commit 3687eb7 reads the difference of the
       two registers' late clock arrivals, as the plan defines it, on the
       same sign-off exports (run record Closure).
   * - Partition clock latency (``make check-targets``)
     - 406.8 ps at SS with the late derate, against 400 ps
     - The partition rebuilt from a clean checkout came out about 14 ps later
       than the layout of 70b0b27 (382.2 ps). Three other trees were built
       after the release; none reached a signed-off layout (run record
       Closure).
   * - Margins of the top's ``m<p>_axis_tready`` paths
     - +9.3 ps setup at SS, +6.6 ps hold at FF
     - The collectors' gated clock arrives before the mean at SS and after it
       at FF, so these paths sit in a narrow window between the two.
   * - SRAM views
     - typical only, 10% derate
     - Timing through the macros, power and IR are estimates, and so are the
       Liberty views of the hand-off that rest on them.
   * - Mutants at the top
     - 27 of 30 and 19 of 20 caught
     - No output can show the survivors (run record Mutants).

At release 1.0 the partition's clock latency stood in signoff/pending; after
it, the tree of commit 7c04895 meets it (above). No ECO was needed, and none
was made.

Not run
~~~~~~~

- No ATPG: scan is checked by shift simulation through every chain only.
- No dynamic IR drop, electromigration or signal-integrity analysis. IR is
  static, with the specification's assumed SRAM power.
- No chip-level timing of the hand-off Liberty and SPEF views; they were read
  back in the timer and compared with the project's SDC at SS only.
- The GDS holds the SRAMs as empty cells, because the kit ships no layout for
  them; DRC and LVS take them as their LEF pins.
- No run converts a whole volume, so the 60 volumes a second rest on the
  measured rate and the calculation in the specification.

Rebuilding
~~~~~~~~~~

Check out commit aeff5b3 or a later one, point build/ at an empty folder and
run ``make signoff``, then ``signoff run signoff/vsc_slice.toml --release``
and ``signoff run signoff/vsc_top.toml --release``. ``make signoff`` took 2
hours on this machine. The flow repeats exactly at its fixed thread counts:
both final DEFs of the release run equal those of a rebuild in another folder
byte for byte.
