ECO
===

Release 1.1 makes ``BRICKS_IN``, ``BRICKS_DONE`` and ``VOXELS_OUT`` clearable
by a write and steps ``ID`` to 0x56534302. The release's RTL, testbench and
layout scripts stay as they were. The RTL and testbench changes are patches in
``eco/`` that ``make eco-src`` applies to a copy under ``build/eco/src``, and
the layout change is a scripted stage on the routed top of the release
(``flow/eco``, ``make eco``). This record covers how the edit was built, the
runs that shaped it, and how the changed top compares with the release.

The edit
--------

The edit sits at the D inputs of the registers that change, found by their
RTL names. No cell of the release is removed or moved, so the routed adders
and their repair buffers stay.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Job
   * - AND2x2
     - 89
     - a clear gate on each counter bit above the increment's width (88), and
       bit 0 of the read value for the ID
   * - AO22x1
     - 8
     - the low counter bits, which take the cycle's increment on a clear
   * - INVx1
     - 9
     - the increments (8), read from the copy of each sum that is driven
       nearest the counter, and the ID decode
   * - NOR3x1, NAND2x1, NOR2x1 (4), OR2x2 (4), AND5x1, NAND3x1
     - 12
     - write access in the ACCESS state out of reset, each counter's clear
       and keep, the ID decode, bit 1 of the read value
   * - BUFx2
     - 10
     - taps beside the state, write and six select flops and on the reset
       copy
   * - Total
     - 128
     - at 98 register inputs (96 counter bits, 2 read-value bits)

The script works inside an incremental global route, so the changed and new
nets get their guides. The new cells are legalized with every other cell
locked, after 789 fill and decap cells around them were taken out. Repair
then runs with every release cell and net held. Design repair added 12
buffers on the clear and keep nets, which drive 32 gates each, and sizing
changed the three keep gates to OR2x4 (SLVT) and four increment inverters to
RVT. The 256 nets on a new cell lose their wires and the router routes them
again from their guides (5 violations in the first pass, none after). Refill,
supplies and the release's final stage follow. The layout stages take about a
minute, and about four with the GDS merge and the final checks.

Runs that shaped it
-------------------

The first edit read every flop output directly and placed the increment
inverters beside the counters. The flow's own timing read -102.0 ps at SS on
``bricks_done[27]``: the inverter for ``done_sum[2]`` hung a 126 um branch on
that flop's QN, since the sums stand in the channels up to 140 um east of the
register block, and its slew rose to 444 ps::

    u_regs.done_sum[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)  27.8 fF  443.8 ps  249.4 ps

The edit now follows each sum's buffer chain to the copy that is driven
nearest the counter, and the inverter stands at that copy's driver. The flow
then read +5.67 ps, and a partial sign-off of that layout passed every logic,
layout and timing check (setup +19.1 ps, hold +4.2 ps).

Slack at every endpoint, before and after, then showed what the worst slack
hides. The read value's paths had lost up to 65 ps of setup, because the
clear and ID gates hung on the select and state flops' QN 20 um away. Those
flops are SDFHx1, whose QN stage is weak::

    before  u_regs.select[4]$_DFFE_PP_/QN   1.1 fF   34.4 ps   86.1 ps
    after   u_regs.select[4]$_DFFE_PP_/QN   5.8 fF  100.9 ps  124.9 ps

Reading the true value from the inverter that already follows each flop made
it worse (-46 ps, and the top's worst setup fell to -45.9 ps in the flow),
because those inverters drive the read mux itself. A BUFx2 beside each tapped
flop, driving the edit's gates, leaves the release's paths one small input.
With it the flow reads +5.75 ps, the release's own figure.

Sign-off of the changed top
---------------------------

The ECO of commit 815ef27 was run on a copy of the closure run's build (the
release layouts of 0117f4f, whose final DEFs a clean rebuild reproduces byte
for byte), with the testbench patch of commit 5b34802, and ``signoff run
signoff/vsc_top_eco.toml --record`` gave SIGNOFF PASS, 30 passed (drc on 356
of 1,776 windows, levels reading the partition's passing run, lock with the
locked limits of the changed top). It took 2 hours 8 minutes beside other
runs, 2 hours 6 minutes of it in drc.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release top (closure run)
     - Changed top
     - Goal
   * - ``cells_added``
     -
     - 140 (128 of the edit, 12 of repair)
     - at most 256
   * - ``cells_moved``, ``cells_removed``, ``cells_resized``
     -
     - 0, 0, 0
     - 0 for the first two
   * - ``nets_rerouted``
     -
     - 257
     - at most 422
   * - [frozen]: ports, pins, pin order, outline, clock tree, placement
     -
     - 6 of 6 unchanged, no exception
     -
   * - Setup, func, SS / TT / FF (ps)
     - +17.7 / +99.1 / +142.9
     - +19.0 / +100.4 / +142.9
     - at least 0
   * - Setup, shift, SS / TT / FF (ps)
     - +5086.7 / +5361.1 / +5518.1
     - +5088.0 / +5362.4 / +5518.1
     - at least 0
   * - Hold, func and shift, SS / TT / FF (ps)
     - +4.0 / +2.4 / +4.7
     - +5.3 / +3.8 / +4.7
     - at least 0
   * - Synthesized cells
     - 16,285
     - 16,403
     - at most 50,000
   * - Cell area (um2)
     - 4,280.6
     - 4,292.9
     -
   * - Power on the workload, TT (mW)
     - 620.49
     - 620.49
     -
   * - Static IR drop, worst rail
     - 1.52%
     - 1.52%
     - at most 1.75%
   * - Clock skew, port skew (ps)
     - 40.4, 20.2
     - 40.8, 20.2
     -
   * - Coverage, lines / branches
     - 99.7% / 98.5%
     - 99.7% / 98.5%
     - at least 90%
   * - Mutants, all / control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - at least 85% / 70%

Both equivalence checks proved the edited netlist against the patched RTL,
and the project's own equivalence run (``make equiv-eco``) found it equal. The synthesized netlist of the patched RTL has 118 cells more than the
release's, close to the edit's own 128.

The worst setup and hold moved by 1.3 ps at SS and TT although no path of
theirs changed. Sign-off counts the port budgets from the register whose clock
arrival lies nearest the mean. The mean moved by 0.02 ps (494.145 to 494.166
ps), through the coupling of the new wires onto clock wires, since no clock
net was rerouted, and the nearest register became
``u_deframer.skid_last`` in place of ``g_part[1].u_collector.buffer[1][32]``,
1.3 ps later. Every port path moved with it: the input delay of
``m1_axis_tready`` reads 0.3440 ns against 0.3427 ns at TT, and the
collectors' ``m<p>_axis_tready`` hold paths gained 1.3 ps.

The own checks passed on the changed top: flat timing across both levels
(setup +13.5 ps at SS, hold +5.3 ps at SS and +4.7 ps at FF, both modes, the
clock across a partition's edge 49.4 ps against 60 ps, 1,024 of 1,024 level-0
tap registers), scan shift through all 20 of the top's chains and the
partitions', the four-state run of the patched RTL, the floorplan check on the
final DEF (2,509 passed, utilization 13.6%), the final layout gate, the
targets that sign-off leaves out (10 of 10, SLVT 13.4% of the top's cells, die
clock pin to the partitions' clock pins 243.5 ps against 250 ps) and the
withdrawn-macro check over the 10 hand-off views of the changed top.

Slack before and after
----------------------

``make compare-eco`` times every endpoint of the release's and of the changed
top in each mode at each corner, on the parasitics that sign-off extracted
from each. Its own session reads the collectors' ``m<p>_axis_tready`` hold
paths 4.7 ps lower than sign-off does at SS (port driver models), the same
before and after, so the figures of record are sign-off's.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS before / after (ps)
     - Hold WNS before / after (ps)
     - New cells, worst setup / hold (ps)
     - Endpoints outside the edit moved by over 1 ps
   * - func, SS
     - 17.2 / 17.2
     - -0.7 / -0.7
     - 82.2 / 91.6
     - 107
   * - func, TT
     - 98.0 / 98.0
     - 2.5 / 2.5
     - 264.3 / 62.1
     - 83
   * - func, FF
     - 142.1 / 142.1
     - 3.4 / 3.4
     - 357.4 / 47.1
     - 78
   * - shift, SS
     - 5071.7 / 5071.7
     - -0.7 / -0.7
     - 9392.6 / 91.6
     - 107
   * - shift, TT
     - 5360.4 / 5360.4
     - 2.5 / 2.5
     - 9574.7 / 62.1
     - 83
   * - shift, FF
     - 5517.6 / 5517.6
     - 3.4 / 3.4
     - 9667.8 / 47.1
     - 78

The worst slack does not move in any mode or corner. The 107 endpoints that
moved at SS in ``func`` were traced path by path:

- 92 pass through a net that the edit taps, which now carries one more input.
  The read value's setup lost up to 12.5 ps (``read_data[10]``, 198.2 ps
  left), and the select and state flops' own hold paths gained up to 10.4 ps.
- 13 of those also pass through ``_07290_``, the one release net that the
  router rerouted without a connection to a new cell, as a neighbour moved to
  clear a violation.
- 2 pass through the reset tree branch whose sibling feeds the reset tap
  (``g_hdrq[0]`` and ``u_request_sync``, up to -2.2 ps).
- 11 pass through no changed net. They run beside the ECO's new wires and
  changed by coupling alone: ``u_slice0/hdr_data`` and ``hdr_valid`` (up to
  -3.5 ps setup), ``g_hdrq[1].hdr_data[25]``, ``u_router.lane_busy_q[2]`` and
  one scan input.

Comparing the DEFs gives the same picture: 117 release nets changed their
wiring, 116 of them on a new cell, and 140 nets are new.

Release run of 815ef27
----------------------

A clean clone of commit 815ef27 with an empty build folder ran ``make
signoff``: both levels built as released, the ECO, the hand-off views of both
tops, then ``vsc_slice`` SIGNOFF PASS (28 passed), and ``vsc_top`` (29 passed)
and ``vsc_top_eco`` (30 passed) side by side, each with ``--record``. The
partition's, the released top's and the changed top's final DEFs are
byte-identical to those of the closure run and of the first sign-off above,
and ``--record`` wrote the same figures, so the tables above hold for the
release run too. It ended with exit 0 after 4 hours 28 minutes, most of it in
the two tops' drc beside other runs. Every own check passed: for the
partition and the released top the four-state run, scan shift (4 and 20
chains), targets (10 of 10), flat timing (4 of 4 sessions met), the hand-off
views (44 files), the floorplan check (2,509 passed), the final layout gates
and both equivalence proofs; for the changed top the four-state run on the
patched RTL, scan shift, targets (10 of 10), flat timing (4 of 4 met, setup
+13.5 ps, hold +5.3 ps at SS and +4.7 ps at FF), the floorplan check on its
final DEF (2,509 passed), its final layout gate, its equivalence proof, and
the slack comparison, which gave the tables above.

Release check of 1b7cfe7
------------------------

The release run's clone was moved on to commit 1b7cfe7, which adds the
testbench patch of f9858f2, records, documents, pictures and continuous
integration's lanes to 815ef27. ``make eco-src`` wrote the new patched copy,
and ``make flow-ci gds-top handoff eco synth-eco handoff-eco`` then found
every layout, ECO, synthesis and hand-off stage current by the content of its
inputs (only the pictures, whose inputs had changed, were drawn again), so
1b7cfe7 builds the release run's layouts. In that folder, ``signoff run
--release`` ran for ``vsc_slice`` (-j 4), ``vsc_top`` (-j 5) and
``vsc_top_eco`` (-j 5) side by side, each with an --out of its own, from
05:20 to 07:10 on 2026-12-26. The changed top's function checks ran there on
the testbench of f9858f2, power included. The tops' ``levels`` read the
partition's SIGNOFF PASS of the release run of 815ef27, on the same GDS and
RTL. Excerpt of the three logs:

.. code-block:: text

   vsc_slice:   lock 2/2, bench 15/15, coverage 3/3, power 3/3, gatesim 24/24,
                drc 3/3 (4,976 s), mutants 2/2, record 17/17
   SIGNOFF PASS vsc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   vsc_top:     lock 2/2, slack 42/42, bench 16/16, mutants 3/3, drc 3/3 (6,380 s),
                levels 1/1, goals 3/3, record 18/18
   SIGNOFF PASS vsc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   vsc_top_eco: lock 2/2, frozen 6/6, slack 42/42, bench 16/16, coverage 3/3, power 4/4,
                gatesim 24/24, mutants 3/3, drc 3/3 (6,570 s), levels 1/1, goals 7/7,
                record 18/18
   SIGNOFF PASS vsc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Every figure equals the release run's: the changed top's setup +19.0 /
+100.4 / +142.9 ps and hold +5.3 / +3.8 / +4.7 ps at SS / TT / FF, power
620.49 mW, IR 1.52%, cells added 140, moved 0, removed 0, nets rerouted 257;
coverage 99.7% of lines (881 of 884) and 98.5% of branches (335 of 340);
mutants 27 of 30 and 19 of 20, with the same survivors (6, 23, 31, 95). The
released top read setup +17.7 ps and hold +2.4 ps at TT, the partition setup
+13.5 ps and hold +12.2 ps at FF, as in the release run.

Aimed clears at the full rate
----------------------------

In the full-rate sweep no ``BRICKS_IN`` or ``BRICKS_DONE`` event fell within
one clk edge of F, so their boundary at the full rate rested on single events
in an idle block (``test=registers``). The testbench patch after 1b7cfe7 adds
aimed clears to the same run, once the phase sweep is through. For
``BRICKS_DONE`` the bench predicts a brick's last beat from the beats it still
has to send, and raises a clear at a ``reg_clk`` edge only when that beat
falls within one edge of F. For ``BRICKS_IN`` it holds the next frame's first
beat at the west port and offers it, while ``s_axis_tready`` is high, for the
edge it chose; a frame taken at any other edge fails the run. The holds are
at least two frames apart, since at this rate the input has about 41 cycles a
frame to spare: a first version that held every frame dropped the throughput
to 7.927 voxels a cycle and was not kept. The run fails unless each of F - 1,
F and F + 1 gets an aimed clear of each counter, and every read is checked
against the window as before, with the full rate at every east port from
F - 2 to the read.

.. code-block:: text

   BENCH CASE a clear of BRICKS_IN at the full rate aimed at a first header beat within one
     clk edge of F: passed, 6 clears with a held frame offered for its edge, the event at
     F - 1 in 2, at F in 2 (2 kept, 0 removed), at F + 1 in 2, outside in 0, ...
   BENCH CASE a clear of BRICKS_DONE at the full rate aimed at a brick's last beat within one
     clk edge of F: passed, 6 clears at a last beat predicted from the beats left, the event
     at F - 1 in 2, at F in 2 (2 kept, 0 removed), at F + 1 in 2, outside in 0, ...

``signoff run signoff/vsc_top_eco.toml --only
lock,design,bench,coverage,mutants,gatesim,power`` on the new patch passed 7
of 7 (bench 16 of 16, gatesim 24 of 24) with the release's figures: coverage
99.7% and 98.5%, mutants 27 of 30 and 19 of 20 with the same survivors, power
620.49 mW, 8.000 voxels a cycle and 32 cycles of latency. The workload run
stays 39,639 cycles long.

Mutated copies of the counters' RTL, each run in ``test=workload`` and
``test=registers`` (not part of the patch):

.. list-table::
   :header-rows: 1

   * - Change
     - Aimed clears (new)
     - Other clear cases
   * - The clear taken two clk cycles late
     - both fail (the event at F + 1 lost)
     - full-rate ``VOXELS_OUT`` and all three single-event cases fail
   * - ``brick_in`` and the brick sum one register later
     - both fail (the event at F - 1 kept)
     - the ``BRICKS_IN`` and ``BRICKS_DONE`` single-event cases fail
   * - The clear taken one clk cycle late, or dropping its own cycle's count
     - pass: only the event at F moves, from kept to removed, which the window
       allows
     - the on-edge steps fail (full-rate ``VOXELS_OUT``, the three
       single-event cases)

The aimed clears therefore add no catch of a one-cycle shift. That still
shows only where the ``reg_clk`` edge falls on a ``clk`` edge, as before.

Clean run of e3580f4
--------------------

A clean clone of commit e3580f4 (1b7cfe7 with the record of continuous
integration's time) with an empty build folder ran ``make signoff`` from 07:10
on 2026-12-26: ``vsc_slice`` SIGNOFF PASS (28 passed), then ``vsc_top``
SIGNOFF PASS (29) and ``vsc_top_eco`` SIGNOFF PASS (30, frozen, drc and levels
included) side by side, by 10:43. Its three final DEFs are byte-identical to
the release run's of 815ef27, and ``--record`` left runs/signoff.csv
unchanged. Of the own checks that follow, the released top's had all passed
when this record was written (four-state, scan shift, targets 10 of 10, flat
timing 4 of 4 sessions met with setup +13.5 ps and hold +4.0 ps at SS and
+4.7 ps at FF, clock across a partition's edge 49.4 ps, level-0 read 1,024 of
1,024, hand-off views, floorplan, final layout gate, equivalence), and of the
changed top's the four-state run, scan shift and targets (10 of 10). Its flat
timing, floorplan check, final layout gate, equivalence proof and slack
comparison were still running, so the run's exit status is not recorded.
This run used the testbench patch of f9858f2, not the later one.
