Register-group clock gates in the partition's tree
==================================================

Release 1.2 puts about a hundred clock gates below each lane's gate, one for
each register group that holds on most cycles (header words, level-2 pairs,
pyramid stages, FIFO entries, the far lane's input data). Left as synthesis
gives them, each gate is one cell that the tree builder treats as a sink with
a subtree of its own behind it. We built the tree that way on the placed
partition of commit 516ee05: the latest register came to 420.9 ps at SS
(late-derated, before timing repair) against the limit of 400 ps, with 759
leaf buffers where release 1.1 had 475.

What we tried
-------------

The first attempt followed the plan's rule literally. The gates were taken
out before the tree, the tree was built as in release 1.1, and a copy of each
gate was then put beside every leaf that drove registers of its group, with
the leaf's input clock. Placement scatters a group's registers, so 436 leaves
took 2,389 copies (1,355 of them for fewer than four registers), and each
leaf's parent, built to drive a few leaves, now drove dozens of gate clock
pins. One parent took 195 ps, and copies' registers came up to 478 ps later
than on the tree as built:

::

    195.58  455.76 ^ clkbuf_4_15__f__022364_/Y (BUFx12_ASAP7_75t_L)
    106.25  562.01 ^ g_lane[0].u_lane.u_coord.g_header[5].u_gate.u_icg_1/GCLK (ICGx2p67DC_ASAP7_75t_L)

Merging the copies of one gate under one parent (1,521 copies) did not cure
it: the latest register, an ungated one behind a loaded parent, came at
672 ps. The tree builder has to see the copies while it builds the tree.

What the flow does now
----------------------

Before the tree, every gate but the lanes' own is split by location into
copies that each drive at most 20 registers over at most 10 um, on the gate's
own clock, enable and test enable. The tree builder then drives every copy
straight from a leaf level and balances the copy's own delay as it balances a
leaf buffer, so a gated register sits behind one buffer fewer than its
ungated neighbours (5.3 against 6.1 on average in the lanes), and no copy has
a buffer below it. With clusters of 32 registers over 14 um the builder put
buffers below 16 copies, and the latest register came 43 ps later. After the
tree each copy is sized, within ICGx1 to ICGx5, to the ungated registers'
mean late arrival, and kept from the resizer. The DC variants are left out,
since their clock pin takes 5.75 fF against 2.13: sized up to them, the
copies slowed the leaves above to a slew of 90.7 ps at SS.

The full partition was then built through the final stage (``make
final-slice``, 8 threads), and checked with ``make check-final-slice
clock-slice``, the sign-off command's ``slack``, ``clocks`` and
``electrical`` checks and its ``power`` check.

::

    group gates: 204 gates found, 2318 copies made for 10546 registers
    == final at SS
    registers               19579  early  259.0  mean  297.4  late  345.3 ps
    register files             96  early  255.1  mean  302.2  late  346.2 ps
    ungated registers        9033  early  259.0  mean  295.8  late  338.1 ps
    gated registers         10546  early  260.2  mean  298.7  late  345.3 ps
    PASS  slack        36 of 36 items passed, 744 s
    PASS  clocks       10 of 10 items passed, 1830 s
    PASS  electrical   13 of 13 items passed, 741 s
    PASS  power        3 of 3 items passed, 1435 s
    figures: power_mw=127.54

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2 RTL with split gates
   * - Partition outline
     - 400.032 x 84.240 um
     - 385.776 x 82.080 um
   * - Clock pin to latest register or register file, final, SS late
     - 364.4 ps
     - 346.2 ps
   * - Setup slack, sign-off, SS / TT / FF
     - +13.5 ps at SS
     - +15.7 / +181.5 / +224.0 ps
   * - Hold slack, sign-off, SS / TT / FF
     - +12.2 ps at FF
     - +32.1 / +20.6 / +8.4 ps
   * - Clock skew / port skew, sign-off
     - 25.5 / 12.8 ps
     - 36.0 / 17.6 ps
   * - Clock slew, sign-off
     - 30.8 ps
     - 33.0 ps
   * - Clock gates / tree buffers
     - 2 / 670
     - 2 lane gates and 2,318 copies / 950
   * - Standard cells / cell area (flow)
     - 90,618 / 14,568 um2
     - 80,273 / 14,036 um2
   * - Power on the workload at TT
     - 146.265 mW
     - 127.54 mW
   * - Clock / sequential / combinational power
     - 16.83 / 38.01 / 19.31 mW
     - 21.09 / 20.95 / 13.37 mW

Notes
-----

The outline is not release 1.1's. The floorplan stage sizes the partition
from the synthesized cell area, which the gated RTL lowered from 11,758 to
10,492 um2, so the partition shrank with it, and the shorter tree accounts
for part of the lower latency. The plan keeps the outline, so the floorplan
needs release 1.1's die before this layout can go to the top.

The worst hold at FF is a scan path from a level-2 register, behind a copy,
to the boundary register ``smp_data_q[71]``, 3.8 ps under release 1.1's
worst. The copies cost 4.3 mW of clock power (1.55 mW in the copies, 2.7 mW
in 280 more tree buffers) against the 17 mW that the gated registers' clock
pins save.

Equivalence
-----------

``make equiv-slice`` did not pass. The proof ended with no answer after
18 minutes, where release 1.1's final netlist took one, and its diagnosis
named 8,194 registers that it could not pair with the RTL's. The checker
takes each clock gate's latch for a register and pairs the gates of the two
designs. To see whether the copies are the cause, the same job ran on two
netlists beside it. The synthesized netlist, with one gate for each gate of
the RTL, was proved equivalent in 90 s. The same netlist with each group's
gate doubled by hand (a second gate on the same clock, enable and test
enable, driving half of the group) ended with no answer, and the diagnosis
named the doubled gates. The proof therefore fails on the copies alone. The
checker's setting for copied clock gates is one of those that excuse
something, so it was not put into the flow's job, and tried beside it it did
not help either (tools/logs/equiv_gate_copies.txt).

A make call with 2 threads rebuilt every stage while the sign-off checks
ran, and a rebuild at 8 threads after them gave the same final DEF, netlist
and parasitics byte for byte, so the checks read the layout recorded here.

Decision
--------

The split was not kept. Its partition had a smaller outline than release
1.1's, which the release must keep, and its final netlist could not be proved
equal to the RTL. Left as synthesized, the gates are balanced by the tree
builder itself on the fixed outline (run 42 in the run record Power): the
latest arrival is 380.3 ps at SS, under the 400 ps limit, the gated and
ungated registers' means lie within 4 ps of each other, and the partition
draws 118.7 mW, 8.8 mW less than with the copies, whose own clock pins and
extra tree buffers took 4.3 mW. The tree is then about 14 ps later at SS and
7 ps at TT than release 1.1's, which the top's tree takes up through the
partition's timing views, and the top's sign-off compares its hold with
release 1.1's. The split's script stays in the history at commit 2716372.

On the frozen outline
---------------------

Runs 42 and 45 used a partition that the floorplan stage had sized from the
gated netlist's smaller area. With release 1.1's outline fixed (commit
a62e10a), the same tree as run 42 put the partition's insertion well above
release 1.1's, and the top could no longer meet hold on the east ports' ready
(run 46, the clean ``make signoff`` of d845530, stopped after the partition's
sign-off checks). The slowest gated subtrees set each lane's insertion, and
the gates were ICGx1 in RVT as synthesized. Run 47 put every clock gate of
the partition, the lanes' own included, into ICGx4 in SLVT before the tree;
run 48 did so for the register groups' gates only, leaving the lanes' gates
as released. Final layouts, clock report of ``make clock-slice``:

.. list-table:: Partition clock arrival on the frozen outline (ps, late derate)
   :header-rows: 1

   * - Run
     - SS mean
     - SS latest (register or register file)
     - TT mean
     - FF mean
     - Gated against ungated mean, SS
     - Top's final layout
   * - Release 1.1
     - 319.2
     - 364.4
     - 241.8
     - 199.5
     -
     - setup +17.7 ps, hold +2.4 ps at TT (sign-off)
   * - 46, gates as synthesized
     - 344.6
     - 394.5
     - 258.0
     - 210.4
     - +0.6
     - setup +0.18 ps, hold -2.20 ps at FF on ``m0_axis_tready`` into
       ``g_part[0].u_collector.count[2]`` (flow)
   * - 47, every gate ICGx4 SLVT
     - 272.8
     - 315.8
     - 208.4
     - 173.3
     - +1.2
     - not built
   * - 48, group gates ICGx4 SLVT
     - 290.9
     - 343.8
     - 219.2
     - 179.9
     - +2.9
     - setup +2.0 ps, hold +10.7 ps (flow)

The lanes' own trees are shallower than in release 1.1, since 10,546 of
their registers now hang below the group gates, so even with the lanes'
gates as released the insertion comes out 28 ps earlier at SS and 20 ps
earlier at FF. The top balances its strips against the partitions' views as
before (the partition's insertion from its view fell from 327.5 ps in run 46
to 267.5 ps). In run 48 the top's worst setup is the same ready path as its
worst hold in run 46, +2.0 ps in the flow, and the west stream input into the
deframer follows at +3.4 ps, so the window on those ports has moved from hold
to setup rather than widened. Run 48's flow is the one that ``make signoff``
now runs (commit 9c4da89).

Pins as released
----------------

The partition's pin stage let the pin placer put every port by the netlist's
connections, so the gated netlist moved 279 of the 284 signal pins of release
1.1, and the partition's abstract with them. Commit 97ef355 places them from
a table that ``flow/slice/freeze_pins.py`` wrote from release 1.1's routed
partition (commit 1b7cfe7), and the stage fails on a port that the table does
not place. The script itself failed, as it must, on a DEF without units or
pins. With the pins in place (run 49, ``make final-slice clock-slice``), the
tree came back to release 1.1's insertion to within 2 ps at every corner:

.. list-table:: Partition clock arrival, run 49 (ps, late derate)
   :header-rows: 1

   * - Corner
     - Registers, mean
     - Latest register or register file
     - Release 1.1, mean and latest
   * - SS
     - 318.5
     - 366.2
     - 319.2, 364.4
   * - TT
     - 240.6
     - 274.3
     - 241.8, 275.4
   * - FF
     - 197.8
     - 224.0
     - 199.5, 227.5

The flow's final timing read +11.8 ps of setup and +30.7 ps of hold at SS and
+13.2 ps of hold at FF. Against release 1.1's final partition DEF, the pins
of run 49's final DEF sit in the same places on the same layers in the same
order, the die is the same and none of the 48 macros moved. We compared them
with a short script that reads the two DEFs' DIEAREA, PINS and COMPONENTS
sections (the placement status, PLACED or FIXED, left out):

::

    partition: die same (DIEAREA ( 0 0 ) ( 400032 84240 ) ;); 284 and 284 pins, order same,
      0 differ in place or layer; 48 and 48 macros and blocks, 0 moved

The clean ``make signoff`` of commit 97ef355 (run 50) built both levels on
this flow. Its final layouts against release 1.1's (the same script on the
partition's abstract and on both final DEFs):

::

    partition abstract: size 400.032 x 84.24 -> 400.032 x 84.24; 284 and 284 signal pins; 0 differ in shape or layer
    top: die same (DIEAREA ( 0 0 ) ( 470448 362880 ) ;); 532 and 532 pins, order same, 0 differ in place or layer;
      12 and 12 macros and blocks, 0 moved
    partition: die same (DIEAREA ( 0 0 ) ( 400032 84240 ) ;); 284 and 284 pins, order same, 0 differ in place or layer;
      48 and 48 macros and blocks, 0 moved

The top's sign-off on run 48's layouts
--------------------------------------

Beside run 50, the sign-off command ran once on the top of commit 9c4da89
(run 48's flow, the partition's pins not yet frozen), with its own out folder
and without a run of the partition's own (run 51). It passed 28 checks,
DRC, LVS, gate-level simulation, the RTL check and the power goal among them,
and failed ``levels``, since no partition run had judged that GDS, and
``record``, whose figures were release 1.1's. Its slack against release
1.1's sign-off, in ps:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
     - Run 51
   * - Setup, SS
     - +17.7 (``m0_axis_tready`` to ``count``)
     - +2.2 (the same path)
   * - Hold, SS / TT / FF
     - +4.0 / +2.4 / +4.7 (``m<p>_axis_tready``)
     - +22.7 / +15.9 / +10.2
   * - Shift setup, SS
     - above 5 ns
     - +5,090

The setup margin on the ready path shrank by 15.5 ps and the hold margin on
it grew by 13.5 ps at TT. The window between them is about as wide as in
release 1.1, and it sits where the top's tree put the collectors' gated clock
against the mean arrival that the port budgets count from. Run 48's
partition was 20 to 28 ps earlier than release 1.1's, so the balance moved.
With the pins frozen (run 50) the partition's insertion is release 1.1's
again, and the top's flow read +12.3 ps of setup and +0.2 ps of hold there;
the top's sign-off of that layout has not run yet.

The final RTL
-------------

Commit 8fd3170 builds each gated word as a register of its own (run record
Power, Release 1.2 partition sign-off). Its function is the same, but its
netlist places and clocks differently, and continuous integration's dry run
of it (run 52) read the partition's tree 30 ps earlier at SS than release
1.1's again, as in run 48. Run 49's match to within 2 ps therefore came from
that one placement, not from the pins alone. The pins, die and macros of run
52 are release 1.1's, by the same comparison as above, and the top's flow met
setup by +12.6 ps and hold by +10.2 ps on it.

.. list-table:: Partition clock arrival, run 52 (ps, late derate)
   :header-rows: 1

   * - Corner
     - Registers, mean
     - Latest register or register file
     - Gated against ungated mean
     - Release 1.1, mean and latest
   * - SS
     - 288.8
     - 331.2
     - +2.1
     - 319.2, 364.4
   * - TT
     - 217.0
     - 247.3
     - +1.5
     - 241.8, 275.4
   * - FF
     - 177.4
     - 204.5
     - +1.1
     - 199.5, 227.5
