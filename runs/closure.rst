Closure
=======

After the full sign-off runs on the layouts of commit 70b0b27 the partition
stood at SIGNOFF OPEN and the top at SIGNOFF FAIL on ``levels``. This record
covers what was changed to close both, and why.

Partition design description
----------------------------

The partition's pending ``design`` row said that the command read the
module's own parameter list (``module vsc_slice #(parameter int LANES = 2)``)
as an override. The cause was ours. The partition's design description listed
the partition's RTL a second time among the testbench files, which the top's
description does not do. With only the files outside the partition in that
list (the top's RTL and the testbench), ``signoff run --only design`` passed
all 14 items, and the testbench still runs the partition as
``vsc_tb.dut.u_slice0`` to ``u_slice3``. The pending row went, and with it the
script that had stood in for the command's own check.

Cells that drive nothing
------------------------

Flat timing had counted four BUFx2 at each level whose output reached no
load. Synthesis drives every ``scan_out`` port from a tie cell through a
BUFx2. When scan stitching hands a port to a chain's last flop, it released
the port's old net and the tie cell, but not the buffer. The stitch now
removes a buffer left without a load and then its tie cell, if that has no
other load. The final layout gate counts every cell with outputs but no load
and fails on one. On the final partition database of 70b0b27 it found exactly
the four buffers (``_140065_`` to ``_140068_``); on the rebuilt layouts of both
levels it finds none.

Port registers against the mean arrival
---------------------------------------

``make check-targets`` had failed the top's port registers at 52.0 ps against
34.5 ps. It took the earliest early-derated and the latest late-derated clock
arrival of the 2,506 port registers, so about 50 ps of it was the 5% derate on
a 520 ps tree. The plan names the 34.5 ps rule as the sign-off command's, and
the command's clocks check measures it (13.0 ps at the top, 14.0 ps in the
partition, on 70b0b27), so the item was a copy and went.

What the plan bounds and no single level sees is the clock arrival difference
between a top register and the partition register that it talks to, 60 ps,
which the partition's port budgets allow for. Flat timing now reads it in
``func`` at SS on every path that crosses a partition's edge, with the derate
taken off. On the layouts of 70b0b27 it read 1,092 paths, 7 of them over
60 ps, the worst -68.0 ps::

    flat:    -68.0 ps  u_slice2/lane_free[0]$_DFF_P_/QN at 565.3 ps
                       to u_router.lane_free_q[4]$_DFF_P_/D at 497.3 ps

Flat timing meets on those paths, so the difference costs slack but breaks no
check of timing. The plan's bound stands and the item is listed as a miss.

Two further checks
------------------

Two requirements had no test that could fail: one clock gate for each lane,
and the one-cycle level-0 read. The targets check now counts the partition's
clock gates by lane, and flat timing follows every path from the read clocks
of one partition copy's 32 level-0 register files and fails unless all 1,024
tap registers are reached. A DEF with lane 1's gate renamed into lane 0, and a
netlist with one tap register's D pin tied to another register, failed them.

Partition setup margin
----------------------

The partition signed off at +14.5 ps of setup, on the interpolator's
multiplier paths, which still held LVT cells while SLVT stood at 12.6% of its
32% limit. The flow had repaired setup to only 5 ps. A rebuild with a 20 ps
repair margin took the partition's own final setup from +10.5 to +26.1 ps,
but the top, resynthesized against the new partition views and placed again,
ended at -93.2 ps:

::

    m0_axis_tready -> g_part[0].u_collector.count[1]   -93.2 ps at SS
        input external delay 345.0 from the mean arrival of 576.5 ps
        hold11105, hold11106, hold5715, hold11104 (BUFx2, BUFx4)  117 ps
        capture clock 486.0 ps (early derate)

Its hold repair had put four buffers on the ``m0_axis_tready`` paths, because
at FF collector 0's gated branch arrived 46 ps after the mean (``out_valid``
at -17.5 ps of hold after the tree), while at SS it arrives 37 ps before it.
The ``tready`` paths have a window of about 110 to 200 ps at SS, and a swing
of that size across corners leaves no room for hold buffers. The margin went
back to 5 ps, and the top then met in the flow at +12.3 ps setup and +3.9 ps
hold.

.. list-table::
   :header-rows: 1

   * - Partition setup margin in the flow
     - Partition, final setup in the flow
     - Top, setup at global route
     - Top, final setup / hold in the flow
   * - 5 ps (70b0b27)
     - not recorded
     - not recorded
     - +13.6 / +3.8 ps at sign-off
   * - 20 ps
     - +26.1 ps
     - -69.3 ps
     - -93.2 / +10.6 ps
   * - 5 ps, rebuilt with the other changes
     - +10.5 ps
     - -58.1 ps
     - +12.3 / +3.9 ps

Margins
-------

The worst path of each class on the final layouts, before (full sign-off runs
of 70b0b27) and after (release run of aeff5b3), in ps. Shift mode gives the
same hold paths as ``func`` and thousands of ps of setup at 100 MHz.

.. list-table::
   :header-rows: 1

   * - Level, class
     - 70b0b27
     - aeff5b3
     - Worst path after
   * - partition, setup at SS
     - +14.5
     - +14.7
     - ``u_pyramid.in_data[34]`` to ``beat_pair[1][15]`` (lane 1)
   * - partition, hold at FF
     - +13.5
     - +14.0
     - ``u_interp.z_product_high[0][0]`` to ``fraction_w[0][5][0]`` (lane 0)
   * - top, setup at SS
     - +13.6
     - +9.3
     - ``m2_axis_tready`` to ``g_part[2].u_collector.count[2]``
   * - top, hold at FF
     - +3.8
     - +6.6
     - ``m2_axis_tready`` to ``g_part[2].u_collector.vox_credit``

Both of the top's worst paths now start at a collector's ``tready`` input,
which counts 345 ps from the mean clock arrival of the top's registers both
ways. The collectors' registers sit behind their clock gates, and their clock
arrives before that mean at SS and after it at FF, so the path must be slow
enough for hold at FF and fast enough for setup at SS. The input paths of
the west edge had been the worst setup paths at 70b0b27 with eight hold
buffers on them, and the partition's multiplier paths stay near +15 ps. No
detour or long net was found on any of these paths: their delay is logic, the
counter's adder chain and hold buffers. The one change tried, the partition's
larger setup margin above, moved the top's window the wrong way and was taken
back. Moving the collectors' clock relative to the mean would change the tree,
which this closure left as it was.

Release run
-----------

A clean clone of commit aeff5b3, with an empty build folder, ran ``make
signoff`` in 2 hours 2 minutes: both levels to GDS and hand-off views, the
partition's sign-off, the top's, then the own checks. The clone stood outside
the project's folder, so the lock copy was out of reach and ``lock`` read
not applicable in these two runs; ``--record`` wrote runs/signoff.csv, so
``record`` read not applicable too. ``signoff run --release`` at both levels
followed in the same clone with the lock copy reachable.

.. list-table::
   :header-rows: 1

   * - Run
     - vsc_slice
     - vsc_top
   * - ``make signoff``
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 28 passed
   * - ``signoff run --release``
     - SIGNOFF PASS, 29 passed (lock and record included)
     - SIGNOFF PASS, 30 passed (lock and record included)

The verdict lines, from the log of ``make signoff`` and the two release
runs' logs:

::

    SIGNOFF PASS vsc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vsc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS vsc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vsc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's release run took 73 minutes, 65 of them in the DRC deck
(``PASS  drc  3 of 3 items passed, 3877 s``).

Own checks of the same run:

::

    XPROP PASS
    scan: slice passes, 4 chains
    scan: top passes, 20 chains
    targets: FAIL clock pin to registers and macros, partition: 406.8 ps at the latest, final at SS (at most 400 ps)
    targets: 9 passed, 1 failed

``make`` stopped at that failure, so ``check-flat`` and ``check-handoff``
ran next in the same clone (``make -k check-flat check-handoff``), and
``make signoff`` now passes ``-k`` so that every own check runs:

::

    flat: func SS: 1092 paths cross a partition's edge, worst clock arrival difference -79.4 ps against 60 ps
    flat: func SS: 1024 of 1024 level-0 tap registers take the word read by one of 32 register files in the cycle after
    flat: mode   corner  setup WNS (ps)  setup TNS (ps)  hold WNS (ps)  hold TNS (ps)  clk mean (ps)  no load
    flat: func   SS                 9.3             0.0           15.1            0.0          524.3     1301  clock arrival difference -79.4 ps across a partition's edge
    flat: shift  SS              5008.4             0.0           15.1            0.0          524.3     1301  met
    flat: func   FF                   -               -            6.6            0.0          314.9     1301  met
    flat: shift  FF                   -               -            6.6            0.0          314.9     1301  met
    check_withdrawn: 27 files checked (2 layouts by cell name), 0 name the withdrawn macro, 0 unreadable

The top's floorplan check, final layout gate and equivalence proof belong to
``make flow-ci-top``, which ``make signoff`` did not call, so they ran in the
same clone after it (``make -k check-top check-final-top equiv-top``), and
``make signoff`` now calls them too:

::

    check: 2509 passed, 0 failed
    vsc_top unused_cells                        0  ok
    vsc_top: final layout checks pass

and the equivalence proof (``make equiv-top``) found the top's final netlist
equivalent to the RTL. The release run's final DEFs of both levels equal byte for byte those of a
rebuild of the same scripts in the working build folder.

The two failures stand in signoff/pending with their figures. The partition's
latest late-derated clock arrival rose from 382.2 ps to 406.8 ps when the
partition was rebuilt from a clean checkout with the scan stitch change, against the plan's 400 ps.
The edge-skew bound is new and was missed from its first reading: the
partitions' west-edge status registers (``lane_busy``, ``lane_free``,
``hdr_credit``) arrive up to 589.7 ps at SS and the router and header-queue
registers that take them from 510 ps, 35 paths over 60 ps with -79.4 ps at
worst. Flat setup and hold meet on all of them. Neither was fixed, since
both would need a change of the trees, and no attempt at either was made.

Clock budgets
-------------

Both own-check misses of the release run of aeff5b3 were taken up at their
causes. Each attempt was judged first on the flow's own extraction of the
final layouts, with the flat timing script run on those parasitics in a
scratch folder (it read -80.8 ps on the release layouts, where the sign-off
extraction gave -79.4 ps).

The edge measure. Reading the worst crossing's path in full showed what
``make check-flat`` had measured. It took a path end's clock skew, and that
figure holds the setup uncertainty (20 ps) less the pessimism credit of the
shared trunk (5.6 ps), and sets the capture register's clock from the early
analysis against the launch register's from the late one. With the derate
off the two analyses still differ by some 14 ps at a register, because the
clock port's input slew differs between them. The plan bounds the difference
of the two registers' clock arrivals, so the script now reads the late rising
arrival at both clock pins. The worst crossing of the partition's status
register ``u_slice3/hdr_credit[0]`` into ``g_hdrq[6].u_hdrq.credit_pulse``
showed it:

::

    launch clock pin, late   512.4 ps     capture clock pin, late   471.7 ps
    launch clock pin, early  498.3 ps     capture clock pin, early  456.7 ps
    old measure: 456.7 - (512.4 + 20.0 - 5.6) = -70.1 ps
    arrival minus arrival:  471.7 - 512.4     = -40.7 ps

The corrected script, run on the sign-off exports of the release run of
aeff5b3 (its netlists and SPEF of both levels), meets in all four sessions and
reads the clock across partition edges at +58.6 ps at worst, no path over
60 ps, the worst now from the router's sample registers into the partition's
input registers (+52.6 ps on the flow's extraction of the same layouts)::

    flat: func SS: 1092 paths cross a partition's edge, worst clock arrival difference 58.6 ps against 60 ps
    flat: func   SS                 9.3             0.0           15.1            0.0          524.3     1301  met
    flat: func   FF                   -               -            6.6            0.0          314.9     1301  met
    flat: 4 of 4 mode and corner sessions met

``make check-flat-fault`` plants a slow drop buffer ahead of ``u_slice1`` (its
late delay five times its own) and expects the measure to fail; its command on
the sign-off exports of the release run read 160.3 ps, 273 of 1,092 paths
over 60 ps, and failed (154.5 ps on the flow's extraction). The bound is met with 1.4 ps to spare, so it stays a thin margin.

The partition's tree. The latest late-derated arrival in the partition,
406.8 ps at a register file, is mostly buffer delay: about ten BUFx12 stages
at 20 to 40 ps each at SS. Three further trees were built:

.. list-table::
   :header-rows: 1

   * - Tree
     - Latest arrival, registers / register files (ps, SS, late)
     - IR drop VDD / VSS
     - Partition flow setup / hold at FF (ps)
     - Top flow setup / hold at FF (ps)
   * - LVT (release 1.0, aeff5b3)
     - 403.2 / 406.8
     - 0.44% / 0.59% (release run)
     - +10.5 / +14.2
     - +12.3 / +3.9
   * - built in SLVT (commit d6357cf)
     - 322.9 / 320.4
     - VSS 0.833%, fails (full sign-off run)
     - +7.8 / +14.3
     - +12.1 / +8.4
   * - built in SLVT, leaves turned LVT
     - 336.9 / 333.3
     - VSS 0.793%, fails (``--only power,ir``)
     - +11.3 / +14.3
     - +5.1 / +10.1
   * - built in LVT, inner buffers turned SLVT (commit 048b6fa)
     - 361.4 / 365.0
     - 0.49% / 0.60% (``--only power,ir``)
     - +12.8 / +14.2
     - +12.7 / +9.3

The tree built in SLVT met the 400 ps easily, but its full sign-off run
failed IR at one leaf buffer, ``clkbuf_leaf_68__022364_`` at (75.2, 25.9) um,
which that tree had placed in the thin rails between the M5 straps. Turning
the leaves back to LVT on the same tree left the leaf where it was, and the
drop there still failed. The third tree was built in LVT, so that its leaves
and the register files' buffers stood where the released tree put them, and
its 147 inner buffers (root to the last level above the leaves) then turned
SLVT on the same footprint. That met both, 365.0 ps and 0.60%, and a clean
clone of 048b6fa passed the continuous-integration run (7 of 7 steps in
22 minutes, empty HOME). Its ``make signoff`` then ended the partition at
SIGNOFF FAIL on ``electrical`` alone, 27 checks passed:

::

    FAIL  electrical   11 of 13 items passed, 948 s
            fail slew/func/SS: 2 pins over; worst g_lane[1].u_clkgate.u_icg/SE 0.3403 ns (at most 0.32), g_lane[0].u_clkgate.u_icg/SE 0.3242 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 950 s
    PASS  ir           2 of 2 items passed, 1306 s

The two pins are the lanes' clock-gate test enables on the ``test_mode`` net,
which both modes hold constant by case analysis and which the flow left over
the limit; in the released layout both stayed under it. The top's run had
passed ``electrical``, ``slack`` (42 of 42) and ``clocks`` when it was
stopped. Both levels could not be rebuilt and signed
off again in the time left, so the flow went back to the released tree
(commit 6d2fa2e, whose layout scripts equal those of aeff5b3; a rebuild of
its scripts in the working build folder gave final DEFs of both levels equal
byte for byte to those of the release run), and the partition's clock latency
stays a miss at 406.8 ps. What it needs next is the third tree with the
clock gates' ``test_mode`` net buffered to the library's slew limit, and a
full sign-off of both levels.

With the tree built in SLVT, an attempt to centre the top's registers on the
partition's port registers was tried and taken back. The top balances its
branches to the middle of the shortest and longest tree path that the
partition's timing view gives
(273.3 ps at SS), while the partition's port registers arrive 18.9 ps (input)
and 18.3 ps (output) later on average. The partition's view stage wrote both
offsets beside the view and the top balanced to the mean port-register
arrival. That moved every top branch about 19 ps later, and the collectors'
``m<p>_axis_tready`` window broke once more: the top ended at -53.1 ps setup in
the flow (TNS -9,588 ps), on ``m0_axis_tready`` to
``g_part[0].u_collector.count[2]``, whose gated clock arrived 82 ps before the
mean that the port budget counts from. The change was reverted; with the
corrected measure the edge bound is met without it.

The test controls' nets
-----------------------

The third tree had failed sign-off on the slew at the two clock gates' test
enables. Reading that net on the released layout showed the cause: both modes
hold ``scan_en`` and ``test_mode`` by case analysis, and the timer gives a net
under a constant no slew, so design repair never saw the OR gate that drives
both lanes' gates 95 um apart. It read 71 ps with the constants set and 324 ps
without them, on the released layout too, where sign-off had read 0.3162 ns,
just under the limit. Commit 7c04895 builds the third tree again (LVT, its
147 inner buffers turned SLVT) and runs every design repair of the partition
(placement, tree, global route) with the two test controls free, setting the
mode's constants again after it (flow/common/repair.tcl). On the flow's
extraction the two pins then read 126 and 150 ps, and the latest late-derated
arrival 360.9 ps at a register and 364.4 ps at a register file.

Release run of 7c04895
----------------------

A clean clone of commit 7c04895, with an empty build folder and the locked
limits in reach, ran ``make signoff`` (3 h 53 min, with the continuous
integration run of the same commit and the partition's release run beside it
on the same machine):

::

    SIGNOFF PASS vsc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL vsc_top (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  drc          3 of 4 items passed, 7268 s
            fail rule/M6.AUX.3: 8 of 'M6 may not bend' at (21.05, 335.55) in vsc_top, (21.16, 335.55) in vsc_top, (23.21, 335.55) in vsc_top and 5 more; stock blocks have none

Every own check passed:

::

    XPROP PASS
    scan: slice passes, 4 chains
    scan: top passes, 20 chains
    targets: pass clock pin to registers and macros, partition: 364.4 ps at the latest, final at SS (at most 400 ps)
    targets: pass die clock pin to partition clock pins, top: u_slice0/clk 228.9 ps, u_slice1/clk 242.0 ps, u_slice2/clk 229.5 ps, u_slice3/clk 243.5 ps (at most 250 ps)
    targets: 10 passed, 0 failed
    flat: func SS: 1092 paths cross a partition's edge, worst clock arrival difference 49.4 ps against 60 ps
    flat: func SS: 1024 of 1024 level-0 tap registers take the word read by one of 32 register files in the cycle after
    flat: 4 of 4 mode and corner sessions met
    check_withdrawn: 27 files checked (2 layouts by cell name), 0 name the withdrawn macro, 0 unreadable
    check: 2509 passed, 0 failed
    vsc_top: final layout checks pass

The equivalence proofs (``make equiv-slice`` inside the flow, ``make
equiv-top`` among the own checks) found both final netlists equivalent to
the RTL. ``signoff run signoff/vsc_slice.toml --release`` in the same clone then gave
``SIGNOFF PASS vsc_slice: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``. The top's release run was stopped once the DRC
fault was read, since it ran on the same GDS.

The DRC fault. The eight markers sit on the lower edge of the top's M6 VDD
strap at 335.553 to 335.841 um, over the two northern header queues. A
merged M6 shape there was no longer a rectangle: the M6 plates of eight
M5-M6 cut arrays stood 11 nm below the strap. The top's DEF defines that
array, ``VIA56_3_2_66_58``, with a plate of 0.206 um, inside the strap; the
GDS held 0.230 um. The partition's DEF defines an array of the same name with
a 0.230 um plate, and the top's GDS merge read the partition's GDS with
cells of the same name overwritten, so the top's arrays took the partition's
shape. The layout was right and its GDS was not. Commit 18b2e5b renames a
hardened block's via cells apart from the top's before the merge (10 of the
partition's via cells share a name with one of the top's); the partition's
own GDS does not change. A scan of the top's new GDS for merged M4 to M7
shapes that are not rectangles found none (one, this strap, in the old GDS),
and none in the partition's GDS.

Why release 1.0 passed with the same names is not settled: its scripts
merged the GDS the same way, and the grid is unchanged. The sign-off
command's help says that a die of over 36 windows of 10 um is checked on a
fifth of them, drawn by a seed, so that run may not have checked the window
that holds this strap. The release 1.0 GDS was not kept, so this was not
checked.

Top GDS of 18b2e5b
------------------

In the same clone, commit 18b2e5b was pulled and ``make gds-top handoff``
rebuilt only the top's GDS and the hand-off views that rest on it; every
stage of both layouts read current. The merge said ``gds: 10 via cells of
vsc_slice renamed apart from this level's``. ``signoff run
signoff/vsc_top.toml --release`` then ran on those layouts:

::

    PASS  drc          3 of 3 items passed, 3763 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vsc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The deck ran on 356 of the die's 1,776 windows, as in the failed run; the
window that held the eight markers was among them (its cut of the GDS is of
the same size in both runs). The scan for merged M4 to M7 shapes that are not
rectangles covers the whole die of both levels and found none.

The flow's and sign-off's figures of the top do not depend on the GDS, so
they are those of the run of 7c04895 above. What remains is one ``make
signoff`` from a clean checkout of 18b2e5b or later.

Closure run of 0117f4f
----------------------

A clean clone of commit 0117f4f (whose layout scripts are those of 18b2e5b;
the later commits change records and documents only), with an empty build
folder and the locked limits in reach, ran ``make signoff`` in 3 h 39 min (the
layouts on 8 threads, the sign-off command at ``-j 4``); the partition's
release run shared the machine with it for 37 minutes of its last hour and
a half. It ended with exit 0:

::

    SIGNOFF PASS vsc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vsc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  drc          3 of 3 items passed, 6964 s
            note: the deck ran on 356 of the die's 1776 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s

Every own check passed:

::

    XPROP PASS
    scan: slice passes, 4 chains
    scan: top passes, 20 chains
    targets: pass clock pin to registers and macros, partition: 364.4 ps at the latest, final at SS (at most 400 ps)
    targets: pass die clock pin to partition clock pins, top: u_slice0/clk 228.9 ps, u_slice1/clk 242.0 ps, u_slice2/clk 229.5 ps, u_slice3/clk 243.5 ps (at most 250 ps)
    targets: 10 passed, 0 failed
    flat: func SS: 1092 paths cross a partition's edge, worst clock arrival difference 49.4 ps against 60 ps
    flat: func SS: 1024 of 1024 level-0 tap registers take the word read by one of 32 register files in the cycle after
    flat: 4 of 4 mode and corner sessions met
    check_withdrawn: 27 files checked (2 layouts by cell name), 0 name the withdrawn macro, 0 unreadable
    check: 2509 passed, 0 failed
    vsc_top: final layout checks pass

The equivalence proofs of both final netlists (``make equiv-slice`` in the
flow, ``make equiv-top`` among the own checks) found them equivalent to the
RTL.

The final DEFs of both levels are byte-identical to those of the run of
7c04895 above, and ``--record`` left runs/signoff.csv unchanged, so every
figure of that run stands: setup +13.5 ps (partition) and +17.7 ps (top),
hold +12.2 ps (partition, FF) and +2.4 ps (top, TT), IR 0.49/0.60% and
0.66/1.52%, mutants 30 of 30 and 20 of 20 (partition), 27 of 30 and 19 of 20
(top, the same survivors as in the run record Mutation runs).

``signoff run signoff/vsc_slice.toml --release`` ran on a copy of that build
folder in a second clone of 0117f4f, beside the top's sign-off, and gave
``SIGNOFF PASS vsc_slice: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`` in 37 minutes. Once the own checks had ended,
the top's final layouts, GDS and hand-off views of the first clone were
copied into the second, and ``signoff run signoff/vsc_top.toml --release``
ran there in 48 minutes, its ``levels`` check reading the partition's
release run:

::

    PASS  drc          3 of 3 items passed, 2855 s
            note: the deck ran on 356 of the die's 1776 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vsc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

This run closes the block: one ``make signoff`` from a clean checkout gave
SIGNOFF PASS at both levels, the ``levels`` check reading the partition's
passing run, and the project's own checks passed.
