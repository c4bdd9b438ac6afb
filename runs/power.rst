Power
=====

Release 1.1 draws 146.3 mW in each partition and 620.5 mW in the block at TT
on the testbench's sustained workload. The SRAMs are counted at the power that
the specification assumes for them at full activity (1.5 mW a register file,
2 mW a header queue), so only the logic and clock of the partitions and the
top can give power back. This record breaks release 1.1 down by unit and by
group, so that each change of release 1.2 has its figure to start from.

Release 1.1 breakdown
---------------------

The figures come from the power check of the release run, ``signoff run
--release`` on commit 1b7cfe7 (run 37 of the run table), at TT on the
sustained workload. That check takes the final netlist of each level with its
TT parasitics and the activity that the workload gave every pin over the whole
run (39,639 cycles of ``clk`` at 689.6 ps, 40 bricks, 8.000 voxels per cycle).
We read the check's own files in that run's folder and ran no sign-off.

``flow/common/power_breakdown.py`` reads the check's instance table and the
level's final netlist. Named cells belong to the unit in their name. A
combinational cell, hold buffer or repair buffer goes to the unit whose
registers it drives. We follow the netlist forward through combinational cells
to the first registers, clock gates or SRAMs, and the unit with the most of
them takes the cell. A cell that reaches none, such as a buffer in front of
a partition's input pin at the top, goes to the unit of the registers that
feed it. A clock buffer goes to the unit that holds more than half of the
register clock pins below it. A buffer below a lane's gate without such a unit
goes with the gate (row "lane clock gate and trunk"), and one that serves
several lanes or the partition's own registers goes to the clock tree row. An
SRAM counts as its lane's bank unit when logic drives it, and a header queue
as the header queue logic.

Splitting a register's internal power into its clock pin and its data side
takes a second power computation. ``flow/common/power_split.tcl`` repeats the
check's OpenROAD session (the same Liberty list, ``final.odb``, ``TT.spef``,
``ports.sdc`` and ``activity.tcl``) and then sets the activity of every
register's D, SI, SE and QN to zero, their duty left as annotated. What a
register draws there is its clock-pin power. The rest of its internal power,
with the switching power of its output net, is its data power.

We ran, from the root of this tree, with ``R`` the build folder of the release
run (``build/signoff_release`` of the checkout of 1b7cfe7)::

    libraries() { sed -n 's/^set ::so::libs \[list \(.*\)\]$/\1/p' $R/$1/power/power.tcl; }
    for level in vsc_slice vsc_top; do
      mkdir -p build/power/$level
      (cd build/power/$level &&
       POWER_LIBS="$(libraries $level)" POWER_ODB=$R/$level/layout/final.odb \
       POWER_SPEF=$R/$level/parasitics/TT.spef POWER_SDC=$R/$level/power/ports.sdc \
       POWER_ACTIVITY=$R/$level/activity/activity.tcl POWER_SPLIT=$PWD/split.tsv \
       openroad -no_splash -exit -threads 1 ../../../flow/common/power_split.tcl > split.log)
    done
    python3 flow/common/power_breakdown.py \
      $R/vsc_slice/power/instances.tsv $R/vsc_slice/layout/final.v \
      --liberty $(libraries vsc_slice | tr -d '"') --limits signoff/vsc_slice.limits.toml \
      --split build/power/vsc_slice/split.tsv --report $R/vsc_slice/report.json \
      --activity $R/vsc_slice/activity/activity.tcl > build/power/vsc_slice/breakdown.txt
    python3 flow/common/power_breakdown.py \
      $R/vsc_top/power/instances.tsv $R/vsc_top/layout/final.v \
      --liberty $(libraries vsc_top | tr -d '"') --limits signoff/vsc_top.limits.toml \
      --macro vsc_slice=$R/vsc_slice/report.json \
      --split build/power/vsc_top/split.tsv --report $R/vsc_top/report.json \
      --activity $R/vsc_top/activity/activity.tcl > build/power/vsc_top/breakdown.txt

The second power session took 225 s for the partition and 58 s for the top
on one thread. Both exited 0, and the breakdowns exited 0 with every group
equal to the sign-off figure. The partition's table by unit:

.. list-table:: Partition, release 1.1, TT, sustained workload (mW)
   :header-rows: 1

   * - Unit
     - Lane 0
     - Lane 1
     - Both
     - Share
     - Flops
   * - Partition input registers (``smp_data_q``, ``hdr_data_q``, valids, resets)
     -
     -
     - 1.563
     - 1.1%
     - 201
   * - Far lane input register (``g_lane[1].lane_*``)
     -
     - 1.423
     - 1.423
     - 1.0%
     - 163
   * - Pyramid builder
     - 3.789
     - 3.972
     - 7.762
     - 5.3%
     - 2,292
   * - Level-2 flops
     - 2.684
     - 2.537
     - 5.221
     - 3.6%
     - 2,048
   * - Bank address and tap registers
     - 5.334
     - 5.074
     - 10.408
     - 7.1%
     - 1,800
   * - Coordinate unit, preloaded header
     - 1.891
     - 1.942
     - 3.833
     - 2.6%
     - 1,994
   * - Coordinate unit, stepper and stages
     - 7.019
     - 6.548
     - 13.567
     - 9.3%
     - 4,634
   * - Interpolator
     - 11.750
     - 10.992
     - 22.742
     - 15.5%
     - 4,586
   * - Output FIFO and push register
     - 1.890
     - 1.780
     - 3.669
     - 2.5%
     - 1,422
   * - Lane control
     - 0.029
     - 0.027
     - 0.056
     - 0.0%
     - 32
   * - Lane clock gate and trunk
     - 0.749
     - 0.732
     - 1.480
     - 1.0%
     -
   * - Lanes
     - 35.135
     - 33.605
     - 68.740
     - 47.0%
     - 18,808
   * - Output packer
     -
     -
     - 2.192
     - 1.5%
     - 407
   * - Partition clock tree
     -
     -
     - 0.228
     - 0.2%
     -
   * - SRAMs (48, at 1.5 mW each and their output nets)
     - 36.054
     - 36.065
     - 72.119
     - 49.3%
     -
   * - Total
     -
     -
     - 146.265
     - 100.0%
     - 19,579

The top's table by unit. Every partition carries its own run's figure
(146.265 mW), so the top's total rests on the partition's power check.

.. list-table:: Top, release 1.1, TT, sustained workload (mW)
   :header-rows: 1

   * - Unit
     - Power
     - Share
     - Flops
   * - Deframer
     - 1.894
     - 0.3%
     - 424
   * - Router (lane choice, header staging, bus register)
     - 3.550
     - 0.6%
     - 1,218
   * - Sample-bus copies (``u_router.smp_*``) and their wires to the partitions
     - 3.396
     - 0.5%
     - 524
   * - Header queue logic
     - 0.341
     - 0.1%
     - 456
   * - Collectors
     - 9.321
     - 1.5%
     - 2,504
   * - Register block
     - 0.665
     - 0.1%
     - 238
   * - Reset distribution
     - 0.036
     - 0.0%
     - 14
   * - Clock tree
     - 0.221
     - 0.0%
     -
   * - Other (scan path buffers between ports and partitions, leakage only)
     - 0.000
     - 0.0%
     -
   * - Partitions (4, at 146.265 mW each)
     - 585.059
     - 94.3%
     -
   * - Header-queue SRAMs (8, at 2 mW each and their output nets)
     - 16.003
     - 2.6%
     -
   * - Total
     - 620.487
     - 100.0%
     - 5,378

By group, with the sign-off figure that each group adds to:

.. list-table:: Groups, release 1.1, TT, sustained workload (mW)
   :header-rows: 1

   * - Group
     - Partition
     - Top
     - Sign-off figure
   * - Clock tree buffers and clock gates
     - 16.820
     - 4.874
     - ``clock_power_mw`` with their leakage (16.827, 4.875)
   * - Register clock pins
     - 30.797
     - 8.015
     - ``sequential_power_mw`` with the data and the registers' leakage
       (38.007, 9.578)
   * - Register data
     - 7.197
     - 1.560
     -
   * - Combinational, repair and hold buffers included
     - 19.181
     - 4.892
     - ``combinational_power_mw`` with their leakage (19.311, 4.972)
   * - Leakage of every cell
     - 0.151
     - 0.083
     - ``leakage_power_mw``
   * - Macros at the specification's assumption
     - 72.119
     - 601.062
     - ``macro_power_mw``
   * - Total
     - 146.265
     - 620.487
     - ``power_mw``

The sign-off command calls a cell "clock" when an output carries a clock,
"sequential" when it is a register, and "combinational" otherwise, and it adds
each macro's assumed power to the macro's own row. The script's clock cells
(672 and 356) and registers (19,579 and 5,378) are exactly the command's, and
the leakage of each class (0.007, 0.013 and 0.131 mW in the partition) closes
the gap between a group and its figure. The script checks all six figures
against ``report.json`` to 0.001 mW and they agree to 0.0000 mW. The macros
are the limits' 1.5 mW a register file (72.0 mW) and 2 mW a header queue,
plus 0.119 mW and 0.003 mW of switching on the SRAMs' output nets.

Registers that hold
^^^^^^^^^^^^^^^^^^^

Each lane's clock gate opens whenever the lane has work. On the workload the
gate's output toggles in 97.9% (lane 0) and 92.8% (lane 1) of the clock's
cycles, by the activity of its GCLK pin against ``clk``, so every flop of a
lane is clocked nearly every cycle. Many of them load far less often. The
third table of the partition's breakdown gives each register by name with its
flops, its power, its clock-pin power and the toggles of its output, and the
load shares below come from the registers that enable each group (means of
both lanes over the whole run).

.. list-table:: Partition registers that hold on the workload, both lanes
   :header-rows: 1

   * - Group
     - Flops
     - mW
     - Clock pins (mW)
     - Loads in
     - Load condition and its activity
   * - Level-2 flops (``u_banks.level2``)
     - 2,048
     - 3.190
     - 3.189
     - 0.63% of cycles
     - 1 in 16 level-1 beats, ``level1_valid`` 1 for 10.0%
   * - Preloaded header (``u_coord.header``)
     - 1,982
     - 3.161
     - 3.160
     - 1.2%
     - a header word for the lane, ``hdr_valid_q`` and ``lane_hdr_valid`` 1 for 1.2%
   * - Output FIFO entries (``u_fifo.entry``)
     - 1,254
     - 2.096
     - 2.096
     - never
     - the write pointer never moves, since the head is free whenever a voxel
       arrives
   * - Second differences (``u_coord.second``)
     - 1,152
     - 1.847
     - 1.846
     - 0.04%
     - brick start, ``hdr_credit`` 1 for 0.04%
   * - Row starts (``u_coord.row``)
     - 768
     - 1.235
     - 1.208
     - 7.8%
     - each new row, half the 0.156 toggles of ``x_end`` a cycle
   * - Plane starts (``u_coord.plane``)
     - 768
     - 1.212
     - 1.209
     - 0.64%
     - each new plane, half the 0.0127 toggles of ``y_end`` a cycle
   * - Pyramid stages (``in_data``, ``beat_pair``, ``neighbour``, ``half_a``,
       ``half_b``, ``level1``)
     - 1,576
     - 3.527
     - 2.441
     - every cycle
     - a beat for the lane in 10.0% (``in_valid``)
   * - Level-1 accumulator (``u_pyramid.accumulator``)
     - 608
     - 0.943
     - 0.940
     - 2.5%
     - 1 in 4 level-1 beats
   * - Far lane input register (``lane_smp_data``, ``lane_hdr_data``)
     - 160
     - 0.418
     - 0.260
     - every cycle
     - a sample beat for lane 1 in 9.7% (``lane_smp_valid``), a header word in
       1.2%

The first eight groups hold 10,156 flops and take 17.2 mW a partition, 16.1 mW
of it in their clock pins. The leaf buffers that clock them come on top, which
is why the level-2 unit takes 5.2 mW for 3.2 mW of flops. The pyramid stages
load the sample bus in every cycle and toggle with it (about 0.35 toggles a
flop a cycle), so they also spend data power on beats meant for other lanes.
The sizes, step tags and buffer tags of the coordinate unit (158 flops,
0.245 mW) hold as well but are small.

The sample bus is the second lead. The router's four copies
(``u_router.smp_data``, 512 flops, 1.283 mW, 0.828 mW of it in clock pins)
load every cycle, while a beat is for a lane of their partition in 19.4% of
the cycles (``smp_valid`` 1 for 9.7% a lane). With the buffers that carry each
copy to its partition the copies take 3.396 mW. Behind each copy the same
128 bits, at about 0.35 toggles a bit a cycle, pass the partition's input
register (``smp_data_q``, 0.372 mW), the far lane's register (1.423 mW with
its fan-out) and the pyramid stages of both lanes, in each of the four
partitions.

The tables show three more things. Register clock pins (30.8 mW) and the clock
tree (16.8 mW) together take 47.6 mW of the partition's 74.1 mW outside the
macro row, while leakage is 0.151 mW, so Vt recovery has next to nothing to
win at TT. The interpolator is the largest unit (22.7 mW), but its valid is 1 for 94.6%
of the cycles and it has no register group that holds. At the top, the
collectors' buffers (1,876 flops, 3.119 mW) never load on the workload
because no east port is held, and they are clocked anyway, since the
collector's gate opens for the input and output registers on every beat (it
passes 92% to 97% of the clock's cycles). The router's header staging
(992 flops, 1.653 mW) toggles 0.023 times a flop a cycle and loads only on
header beats and drain steps (``draining`` is 1 for 9.4%).

What was not checked
^^^^^^^^^^^^^^^^^^^^

Attribution by count has ties. A count made once with the script's own
attribution found 0.33 mW of cells in the partition that reach as many
registers of two units, and 0.215 mW of that is the buffers on the fan-out of
``smp_data_q``, each of which drives one bit of lane 0's ``in_data`` and one of
the far lane's register. A tie goes to the unit listed first, here the far lane
input register, so that row could be up to 0.2 mW lower and the pyramid
builder's that much higher. Comparing the split table with the check's, a
register that holds keeps a data power within 0.21 nW of zero (some slightly
below it, from the duty of its pins), which does not show at the tables'
precision. Load shares are over the whole
run, ramp and reset included, not only the window in which every lane
converts. The SRAM and partition rows at the top are assumptions or another
run's figures, never measured here.

The script's failure on a bad input was seen once on each kind. A copy of the
partition's ``instances.tsv`` cut after 20,000,000 bytes exits 1 with::

    power_breakdown: build/power/vsc_slice/truncated.tsv:339787: cannot parse '_130671_\tAO'

A copy cut at a line boundary (300,000 lines) exits 1 because 85,179
instances of the netlist are missing from it, and an empty file and a missing
one exit 1 with "empty" and "no such file". ``make power-breakdown-slice``
and ``make power-breakdown-top`` now run both steps on a level's sign-off
folder (``SIGNOFF_POWER_DIR``).

The folded top rebuilt
----------------------

Release 1.1's top was release 1.0's layout with the counter clear added by the
ECO. Once the clear is in the RTL, the top goes through the whole flow again.
A dry run of continuous integration on a clean clone of d6fbc07 (run 41)
passed every step but the top's flow, whose final layout gate read
-3.82 ps of setup at SS (TNS -50.2 ps), from ``m2_axis_tready`` to
``g_part[2].u_collector.buffer[3][63]``. The port's ready decided the push,
and the push selected the input beat at each of the 469 flops of a
collector's buffer, so the tree of buffers on that select came after a
345 ps input delay. A buffer entry now loads every beat that arrives while it
is next to be written. A beat that goes straight to the output register then
writes a free entry, which nothing reads, and the ready reaches only the
pointers, the count and the output register.

Register gates on the stock tree
--------------------------------

Run 42 took the gated RTL (commit 20f84d7's partition, 204 register gates)
through the partition's flow as it stood, with the tree builder's own
handling of gates below gates, then ``make clock-slice`` and ``signoff run
signoff/vsc_slice.toml --only power``. The tree builder did not string the
gates below the lane's tree as P1 of the design review feared. It balanced the
gated subtrees against the rest, and the arrivals moved as follows (final
layout, SS, late derate).

.. list-table:: Partition clock arrival, release 1.1 against run 42 (ps)
   :header-rows: 1

   * - Corner
     - Registers, mean
     - Registers, latest
     - Register files, latest
     - Port registers, mean
   * - SS, release 1.1
     - 319.2
     - 360.9
     - 364.4
     - 318.3
   * - SS, run 42
     - 332.8
     - 376.7
     - 380.3
     - 324.7
   * - TT, release 1.1
     - 241.8
     - 272.4
     - 275.4
     - 246.8
   * - TT, run 42
     - 248.8
     - 279.7
     - 284.2
     - 249.9

The latest arrival stays under 400 ps, but every mean rose, by 13.6 ps at SS
and 7.0 ps at TT, and the tree grew from 1,344 to 2,396 pins. The flow's
final timing read +10.4 ps of setup and +26.0 ps of hold at SS, +12.1 ps of
hold at FF (release 1.1: +9.8, +33.9 and +13.8). Synthesis gave 63,141
standard cells against 76,837, since 8,738 registers lost their enable muxes
(11,045 registers with an enable before, 2,307 after), and the placed area
fell from 23,693 to 22,869 um2.

The partition drew 118.709 mW on the workload (release 1.1: 146.265 mW),
18.8% less, against the goal of 131.6 mW.

.. list-table:: Partition by group, release 1.1 against run 42 (mW)
   :header-rows: 1

   * - Group
     - Release 1.1
     - Run 42
   * - Clock tree buffers and clock gates
     - 16.820
     - 12.161
   * - Register clock pins
     - 30.797
     - 14.495
   * - Register data
     - 7.197
     - 6.433
   * - Combinational
     - 19.181
     - 13.329
   * - Leakage
     - 0.151
     - 0.165
   * - Macros
     - 72.119
     - 72.126
   * - Total
     - 146.265
     - 118.709

.. list-table:: Partition by unit, release 1.1 against run 42 (mW)
   :header-rows: 1

   * - Unit
     - Release 1.1
     - Run 42
   * - Partition input registers
     - 1.563
     - 1.062
   * - Far lane input register
     - 1.423
     - 0.265
   * - Pyramid builder
     - 7.762
     - 1.118
   * - Level-2 flops
     - 5.221
     - 0.369
   * - Bank address and tap registers
     - 10.408
     - 7.641
   * - Coordinate unit, preloaded header
     - 3.833
     - 0.349
   * - Coordinate unit, stepper and stages
     - 13.567
     - 7.785
   * - Interpolator
     - 22.742
     - 23.735
   * - Output FIFO and push register
     - 3.669
     - 1.002
   * - Lane control, lane gates and partition tree
     - 1.764
     - 0.994
   * - Output packer
     - 2.192
     - 2.264
   * - SRAMs
     - 72.119
     - 72.126

The gated groups lost almost all their power, and the bank and stepper rows
fell too, since their leaf buffers and the enable muxes went. The
interpolator rose by 1.0 mW, within the tree's new balance. The power check
simulates the partition's netlist inside the top's RTL of the same checkout,
whose bus copies already held their data, so the partition's input register
(1.563 to 1.062 mW) shows that change as well.

Clock gates at the top
----------------------

The top's logic takes 19.4 mW, and its largest holding groups were the
collectors' buffers, the router's header staging and the four bus copies.
Run 43 gave each of them gates of its own (four for the copies, eight for
the staging words, one for each of the 28 buffer entries) on the partition of
run 42. The top's own tree stage, which builds the strips' trees below its
trunk, put these gates a stage below their neighbours: the copies' registers
saw the clock at 639.6 ps at SS where the other registers see about 430 ps,
and hold repair strung six buffers on each east output. The final layout gate
read -30.8 ps of setup at SS on ``m0_axis_tdata`` (TNS -3,183 ps). The top
therefore keeps no new gate. The copies hold their data by an enable, the
staging is as in release 1.1, and the buffer entries load as described
above. Run 44, the same flow on that RTL, met setup (+19.5 ps at SS) and hold
(+0.6 ps in the flow's reading) with no router violation, and its final
netlist was proved equal to the RTL.

Release 1.2 partition sign-off
------------------------------

Run 50 is ``make signoff`` from a clean checkout of commit 97ef355: the
register gates, the group gates as ICGx4 in SLVT before the tree, and the
partition's outline and pins as release 1.1's. Its partition sign-off passed
27 checks and failed one. The ``rtl`` check could not read the RTL: each
gated word, sample pair, accumulator pair, step tag and FIFO entry was one
element of an array written under its own clock, and the check's reading
left those arrays as 10 memories with many write clocks, which it could not
map to registers. Commit 8fd3170 gives each such element a register of its
own, assembled into the array by assignment, and the same reading then maps
every one of them (a Yosys run of the check's own read script on the new RTL
found no memory left, where the old RTL gave 10). The locked testbench
passes on it, and its function is unchanged, so the figures below stand for
it. The run was stopped in the top's sign-off, which starts after the
partition's and would not have ended before this was written.

::

    SIGNOFF FAIL vsc_slice (not signed off): 27 passed; failed: rtl
    figures: ... synth_cells=63141 die_area_um2=33699 ... power_mw=117.39 period_ns=0.6896
      setup_slack_ns=0.015814 hold_slack_ns=0.012848 ...

The partition draws 117.393 mW on the workload at TT, against 146.265 mW in
release 1.1 and the goal of 131.6 mW: 28.9 mW or 19.7% less. The breakdown
(``make power-breakdown-slice`` on run 50's folder) against release 1.1's:

.. list-table:: Partition by unit, release 1.1 against release 1.2 (run 50), TT (mW)
   :header-rows: 1

   * - Unit
     - Release 1.1
     - Release 1.2
   * - Partition input registers
     - 1.563
     - 0.984
   * - Far lane input register
     - 1.423
     - 0.253
   * - Pyramid builder
     - 7.762
     - 1.120
   * - Level-2 flops
     - 5.221
     - 0.493
   * - Bank address and tap registers
     - 10.408
     - 7.450
   * - Coordinate unit, preloaded header
     - 3.833
     - 0.244
   * - Coordinate unit, stepper and stages
     - 13.567
     - 7.554
   * - Interpolator
     - 22.742
     - 23.207
   * - Output FIFO and push register
     - 3.669
     - 0.965
   * - Lane control, lane gates and partition tree
     - 1.764
     - 0.815
   * - Output packer
     - 2.192
     - 2.183
   * - SRAMs
     - 72.119
     - 72.123
   * - Total
     - 146.265
     - 117.393

.. list-table:: Partition by group, release 1.1 against release 1.2 (run 50), TT (mW)
   :header-rows: 1

   * - Group
     - Release 1.1
     - Release 1.2
   * - Clock tree buffers and clock gates
     - 16.820
     - 11.254
   * - Register clock pins
     - 30.797
     - 14.490
   * - Register data
     - 7.197
     - 6.533
   * - Combinational
     - 19.181
     - 12.828
   * - Leakage
     - 0.151
     - 0.166
   * - Macros
     - 72.119
     - 72.123
   * - Total
     - 146.265
     - 117.393

Slack in the partition's sign-off, release 1.1's in brackets (ns): setup
+0.0158 at SS (+0.0135), +0.1723 at TT, +0.2212 at FF; hold +0.0311 at SS,
+0.0201 at TT, +0.0128 at FF (+0.0122), the same in shift mode's hold, with
shift setup above 5.6 ns. No margin shrank. Coverage is 100% of lines and
branches, and the mutation check caught 28 of 30 mutants over all modules and
20 of 20 in control logic. Both survivors are in the new gating: mutant 5
inverts, and mutant 28 holds at 0, the test enable of one group gate
(``g_step_tag[0]`` of lane 1, ``g_entry[13]`` of lane 0's FIFO). The first
keeps that gate open in function mode, which only keeps a clock running, and
the second changes only shift mode, so no output of the function bench can
show either. The static drop is 0.55% (limit 0.75%), DRC found nothing, and
the synthesized partition has 63,141 cells against 76,837.

The top's own logic drew 18.901 mW on the workload in the power check of
the top built on run 48's partition (release 1.1: 19.4 mW), so the held bus
copies took 0.5 mW there besides what they save in the partitions. With four
partitions at 117.393 mW and the header queues at 16.0 mW the block comes to
about 504 mW against the goal of 558.4 mW, an estimate until the top's own
sign-off measures it.

Release 1.2 measured
--------------------

The sign-off of commit e61374c (run 55) measured the top with its partitions
for the first time: 502.685 mW for the block on the workload at TT, against
620.5 mW in release 1.1 (19.0% less, goal at most 558.4 mW), with 116.904 mW
in each partition (20.1% less, goal at most 131.6 mW). ``make
power-breakdown-top`` on that run's sign-off folder splits the top as below;
every group equals the sign-off figure that it adds to.

.. list-table::
   :header-rows: 1

   * - Unit
     - mW
     - Registers
   * - Deframer
     - 1.960
     - 424
   * - Router
     - 3.610
     - 1,218
   * - Sample-bus copies
     - 2.925
     - 524
   * - Header queue logic
     - 0.333
     - 456
   * - Collectors
     - 9.305
     - 2,504
   * - Register block
     - 0.637
     - 238
   * - Reset distribution and clock tree
     - 0.294
     - 14
   * - Partitions (4 x 116.904)
     - 467.615
     - 
   * - Header-queue SRAMs
     - 16.003
     - 
   * - Total
     - 502.685
     - 5,378

The top's own logic takes 19.07 mW (release 1.1: 19.4 mW). The collectors'
entry buffers (1,876 flops, 3.4 mW) and the router's header staging (992
flops, 1.7 mW) are the largest register groups left, both loading only on
their own beats.
