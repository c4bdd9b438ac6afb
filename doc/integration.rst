Turquoise-VSC integration notes
===============================

``vsc_top`` is delivered as one hard block on ASAP7. It holds four placements
of the hardened partition ``vsc_slice`` (``u_slice0`` in the north to
``u_slice3`` in the south) between a west strip with the input deframer,
router, header queues and register port, and an east strip with the output
collectors. Bricks arrive from the DMA at the west edge, voxels leave for the
volume writer at the east edge, and the register port sits at the west end of
the north edge. Clock, reset and scan enter at the south edge. What the ports
carry, their handshakes and the behaviour under reset are specified in the
interface specification, and the formats and registers in the specification.

Unless a table names another source, the figures below come from the release
run of commit aeff5b3 (make signoff and signoff run --release). A clean clone
rebuilt both levels to GDS and hand-off views, ran the sign-off command at
both levels and then the project's own checks, and the figures are read from
its sign-off reports and the flow's reports on its layouts. Both levels ended
SIGNOFF PASS, and two of the own checks each missed one item (see Known
limits).

Commit 7c04895 rebuilt the partition's clock tree and commit 18b2e5b
corrected the top's GDS merge, after release 1.0. The closure runs of those
commits (the run record Closure, and the README) met both of those items, and
the closure run of 0117f4f gave SIGNOFF PASS at both levels from one ``make
signoff`` with every own check passing; its figures are in the README's
targets table. Below, a figure comes from that
run only where its row says so; the rest are release 1.0's.

Release 1.2
-----------

Release 1.2 takes power back without changing what the chip sees at the
block's ports, and mends the register crossing under a stopped clock. Its
figures come from the sign-off of commit e61374c (run 55, see the README).
Commit 686ee02 corrects an M3 spacing fault in release 1.2's top GDS, with
the wiring of two nets moved and the same figures, and both abstracts now
carry the metal that stands past their outlines (release notes, Top spacing
correction after release 1.2). For the chip the changes are these:

- Power on the sustained workload at TT: 116.9 mW for each partition against
  146.3 mW in release 1.1, and 502.7 mW for the block against 620.5 mW. The
  SRAMs are still counted at the power that the requirements assume.
- Either clock may be stopped, or not yet started, while its own reset is
  asserted. A register access raised then is held until the core is out of
  reset, and a register side without a clock makes no access (interface
  specification, Resets).
- The register port's two handshake synchronizers' first stages are on the
  scan chains, so the top's chains 18 and 19 are one flop longer (see Scan
  and test mode).
- The registers and their function are release 1.1's, with ``ID`` 0x56534302,
  now built from the RTL rather than by an ECO.
- The outline, the pins and their order, the macros' places, the partition's
  abstract and both levels' constraints are release 1.1's. The partition's
  pins come from a table written from release 1.1's layout, and the
  abstract's pins were compared with release 1.1's and found unchanged (run
  record Register-group clock gates).
- The partition's clock insertion, which its timing views carry, is 22 to
  30 ps earlier than release 1.1's (run record Register-group clock gates),
  and the top's tree is balanced against it. Each partition now holds 206
  clock gates, two for the lanes and 204 for register groups, all held open
  by ``scan_en`` or ``test_mode``, so shift and capture clock every register.

Release 1.1
-----------

Release 1.1 changes the top by an ECO on its routed layout, and nothing else.
For the chip the changes are these:

- ``ID`` reads 0x56534302 (0x56534301 in release 1.0), so firmware can tell
  the two apart.
- ``BRICKS_IN``, ``BRICKS_DONE`` and ``VOXELS_OUT`` are WC: a write of any
  value clears the counter without a core reset. Reads are unchanged. The
  interface specification (Counters) gives the window of ``clk`` edges that a
  clear or a read takes, and what a clear does when a reset meets it.
- Ports, pin shapes and order, the outline, the clock tree, the scan chains
  and every cell of release 1.0 stay where they were; the ECO's sign-off
  checks that (``frozen``). The partition is release 1.0's.

Release 1.1's views are rebuilt from its commit, 1b7cfe7: there ``make
signoff`` builds the release and the ECO, and ``make handoff-eco`` writes the
changed top's views into build/handoff/vsc_top_eco/ exactly as ``make
handoff`` writes release 1.0's (the files keep the names ``vsc_top.*``, since
the module is still ``vsc_top``). Later commits carry the counter clear in the
RTL itself and no longer hold the ECO. The section Hand-off views describes
release 1.0's set, which has the same files.

Die and layers
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Outline
     - 470.448 x 362.880 um (1.296:1), a rectangle with its origin at the
       south-west corner and the long side west to east
     - top floorplan report
   * - Partitions
     - four of 400.032 x 84.240 um at x = 45.360 um, each with a 6.480 um
       channel to the north of it, and ``u_slice3`` on the south edge
     - top floorplan report
   * - Strips
     - west 45.360 um, east 25.056 um, the full height of the die
     - top floorplan report
   * - Signal layers
     - M1 to M7. Over the partitions the top routes only on M7, north to
       south.
     - sign-off ``routing`` (no net above M7)
   * - Power layers
     - M8 and M9 carry only VDD and VSS, over the whole die. The grid also
       uses M1, M2 and M5 to M7.
     - sign-off ``routing``, flow grid stage
   * - Obstructions in the abstract
     - M1 to M9 and the threshold implant layers, over the whole outline and
       not past it
     - ``make handoff`` summary
   * - Pin shapes
     - M4 pins 0.084 x 0.024 um on the west and east edges, M5 pins
       0.024 x 0.084 um on the north and south edges, ``clk`` and ``rst_n``
       0.032 x 0.070 um on M7 on the south edge
     - final DEF

Nothing at the chip level may route over the block, on any layer. Chip-level
wires reach each pin from outside the outline on the pin's own layer. The
supplies are taken at the bumps on M9 (see Supplies and bumps).

Pins by edge
------------

Positions are along the edge from the die's origin, in um, from the final DEF
of the top. Budgets are the share of the period left to the logic outside the
block, counted from the mean clock arrival at the block's registers (see Port
budgets). In ``shift`` every port gets 40% of 10 ns. A range gives the
first and last bit. Twelve bits on the north and south edges sit up to
0.24 um off the stated pitch, so the chip's router should take each position
from the abstract.

West edge, input stream (M4, pitch 0.192 um, centred at mid-height):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Position (y)
     - Clock
     - Budget outside
   * - ``s_axis_tvalid``
     - in
     - 1
     - 193.932
     - ``clk``
     - 310 ps
   * - ``s_axis_tready``
     - out
     - 1
     - 193.740
     - ``clk``
     - 310 ps
   * - ``s_axis_tlast``
     - in
     - 1
     - 193.548
     - ``clk``
     - 310 ps
   * - ``s_axis_tdata[127:0]``
     - in
     - 128
     - bit 0 at 193.356 down to bit 127 at 168.972
     - ``clk``
     - 310 ps

East edge, output streams (M4, pitch 0.384 um, each port centred beside its
partition). The port ``m<p>_axis`` carries partition ``p``'s lanes ``2p`` and
``2p + 1``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - ``p`` = 0
     - ``p`` = 1
     - ``p`` = 2
     - ``p`` = 3
     - Clock
     - Budget outside
   * - ``m<p>_axis_tdata[63:0]``, bit 0 to bit 63
     - out
     - 64
     - 327.132 to 302.940
     - 236.412 to 212.220
     - 145.692 to 121.500
     - 54.972 to 30.780
     - ``clk``
     - 345 ps
   * - ``m<p>_axis_tid``
     - out
     - 1
     - 302.556
     - 211.836
     - 121.116
     - 30.396
     - ``clk``
     - 345 ps
   * - ``m<p>_axis_tvalid``
     - out
     - 1
     - 302.172
     - 211.452
     - 120.732
     - 30.012
     - ``clk``
     - 345 ps
   * - ``m<p>_axis_tlast``
     - out
     - 1
     - 301.788
     - 211.068
     - 120.348
     - 29.628
     - ``clk``
     - 345 ps
   * - ``m<p>_axis_tready``
     - in
     - 1
     - 301.404
     - 210.684
     - 119.964
     - 29.244
     - ``clk``
     - 345 ps

North edge, register port (M5, pitch 0.48 um, over the west strip):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Position (x)
     - Clock
     - Budget outside
   * - ``reg_clk``
     - in
     - 1
     - 1.980
     -
     -
   * - ``reg_rst_n``
     - in
     - 1
     - 2.460
     - ``reg_clk``
     - 4.0 ns
   * - ``reg_req``
     - in
     - 1
     - 2.940
     - ``reg_clk``
     - 4.0 ns
   * - ``reg_we``
     - in
     - 1
     - 3.420
     - ``reg_clk``
     - 4.0 ns
   * - ``reg_ack``
     - out
     - 1
     - 4.140
     - ``reg_clk``
     - 4.0 ns
   * - ``reg_addr[15:0]``
     - in
     - 16
     - bit 0 at 4.380 to bit 15 at 11.580
     - ``reg_clk``
     - 4.0 ns
   * - ``reg_wdata[31:0]``
     - in
     - 32
     - bit 0 at 12.060 to bit 31 at 26.940
     - ``reg_clk``
     - 4.0 ns
   * - ``reg_rdata[31:0]``
     - out
     - 32
     - bit 0 at 27.420 to bit 31 at 42.300
     - ``reg_clk``
     - 4.0 ns

South edge, clock, reset and test:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Layer
     - Position (x)
     - Clock
     - Budget outside
   * - ``clk``
     - in
     - 1
     - M7
     - 244.112, below the partitions' clock pins
     -
     -
   * - ``rst_n``
     - in
     - 1
     - M7
     - 238.672
     - ``clk``
     - 275.8 ps (40%)
   * - ``scan_en``
     - in
     - 1
     - M5
     - 12.012
     - ``clk``
     - 275.8 ps (40%)
   * - ``test_mode``
     - in
     - 1
     - M5
     - 12.492
     - ``clk``
     - 275.8 ps (40%)
   * - ``scan_in[19:0]``
     - in
     - 20
     - M5
     - bit 0 at 12.972 to bit 19 at 22.092, pitch 0.48
     - ``clk``, bit 19 ``reg_clk``
     - 40% of the bit's clock
   * - ``scan_out[19:0]``
     - out
     - 20
     - M5
     - bit 0 at 22.572 to bit 19 at 31.692, pitch 0.48
     - ``clk``, bit 19 ``reg_clk``
     - 40% of the bit's clock

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Relation
   * - ``clk``
     - 689.6 ps (1.4501 GHz)
     - 10 ns (100 MHz)
     - core, partitions and scan
   * - ``reg_clk``
     - 10 ns (100 MHz)
     - 10 ns
     - asynchronous to ``clk`` in both modes

Both clocks are timed with 20 ps of setup and 8 ps of hold uncertainty and a
5% derate, early and late, on cells and nets (10% on the SRAMs). The chip
should deliver each clock with no more uncertainty than that.

Insertion delay, in ps, from the block's clock pin to the registers that it
clocks. Shift mode uses the same trees, and sign-off reads the same arrivals
there.

.. list-table::
   :header-rows: 1

   * - Path
     - SS
     - TT
     - FF
     - Source
   * - ``clk`` to the top's registers, mean
     - 524.3
     - 391.4
     - 314.9
     - top sign-off ``clocks``
   * - ``clk`` to the top's registers, earliest to latest, derated
     - 475.5 to 590.6
     -
     -
     - ``make clock-top``
   * - ``clk`` to each partition's clock pin
     - 188.2 to 242.0
     -
     -
     - ``make clock-top``
   * - Partition clock pin to its registers, mean
     - 357.2
     - 264.8
     - 212.7
     - partition sign-off ``clocks``
   * - Partition clock pin to its registers and register files, earliest to
       latest, derated
     - 285.1 to 364.4
     - 217.2 to 275.4
     - 179.0 to 227.5
     - ``make clock-slice``, closure run of 7c04895 (313.0 to 406.8 at SS
       in release 1.0)
   * - ``clk`` clock tree path of the top's timing view, rising, min to max
     - 441.6 to 541.5
     - 334.4 to 405.8
     - 270.0 to 330.7
     - ``make handoff``
   * - ``reg_clk`` to its registers, mean
     - 63.1
     - 45.7
     - 35.9
     - top sign-off ``clocks``
   * - ``reg_clk`` clock tree path of the top's timing view, rising, min to max
     - 44.8 to 50.4
     - 34.2 to 38.7
     - 27.6 to 31.6
     - ``make handoff``

The top's tree is built against the partitions' own trees. Its trunk runs
north on M7 from the ``clk`` pin along the line of the partitions' clock pins,
which sit at the middle of each partition's north edge, and splits into two
equal runs in the channel above ``u_slice2``. In each channel a drop buffer
stands beside the partition's clock pin, and the strips' registers and clock
gates take their own branches along the channels. The flow treats each
partition, with the insertion that its slow timing view gives (about 343 ps),
and each strip branch as a group. It puts delay buffers in front of a group
until the group comes within 12 ps of the latest one, and trims them again on
the routed wires. On the routed top at SS the groups arrive from 553.6 to
584.4 ps, partitions included. The partition's port budgets allow up to 60 ps
between a top register and the partition register that it talks to. Flat
timing across both levels (``make check-flat``) meets in both modes, setup
+9.3 ps at SS and hold +6.6 ps at FF, and the clock arrivals across a
partition's edge differ by at most 58.6 ps on the 1,092 paths that cross one
(see Known limits).

For the chip the block behaves like one register bank whose clock arrives
about 524 ps (SS) after the ``clk`` pin. The chip balances the DMA's and the
volume writer's registers against that insertion, which the timing views
carry as their clock tree path, and likewise the register requester against
the ``reg_clk`` insertion of about 63 ps.

Resets
------

Both resets are active low, asserted asynchronously and released through
two-stage synchronizers inside the block. They need no order between them and
may overlap. Either clock may be stopped, or not yet started, while its own
reset is asserted, and ``reg_clk`` also while no access is in progress. The
other side runs on. The interface specification (Resets) gives the full
behaviour.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does alone
   * - ``rst_n``
     - 16 cycles of a running ``clk``
     - Clears the core, the partitions, the collectors, the registers and the
       core side of the register crossing. ``s_axis_tready`` and every
       ``m<p>_axis_tvalid`` fall at once. Bricks in flight and beats held at
       the east ports are lost, and a brick cut off this way has no
       ``tlast``. After the release ``s_axis_tready`` stays low until every
       lane is free (at most 32 cycles). A register access that meets the
       reset is held and completes after it.
   * - ``reg_rst_n``
     - 4 cycles of a running ``reg_clk``
     - Clears the register side of the crossing. ``reg_ack`` falls at once,
       and an access in progress is abandoned (a write may or may not have
       taken effect). The streams and the registers' contents are not
       disturbed.

A beat may be offered in the first ``clk`` cycle after ``rst_n`` is released
and a request may start in the first ``reg_clk`` cycle after ``reg_rst_n`` is
released. Each is taken once the logic behind the port is ready. The
constraints bound ``rst_n`` to the synchronizers' clear pins at two ``clk``
periods and ``reg_rst_n`` at one ``reg_clk`` period, so the chip's reset
drivers need only meet the 40% port budget. The resets also pass their
synchronizers in test mode.

When ``rst_n`` asserts, the DMA abandons the frame that it was sending and
offers a header as its next beat once ``s_axis_tready`` rises. The volume
writer discards a brick that ended without ``tlast``.

Port budgets
------------

Every input and output delay counts from the mean clock arrival at the top's
own registers of the port's clock, so the insertion above takes nothing from
the budgets. Each port meets one register beside its pin. The constraints
assume the same outside world at every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, max (in and out)
     - Outside, min
     - Inside at SS
     - Worst sign-off slack
   * - ``s_axis_*``
     - ``clk``
     - 310 ps
     - 0
     - 359.6 ps
     - setup +16.7 ps (``s_axis_tdata[54]``)
   * - ``m<p>_axis_*``
     - ``clk``
     - 345 ps
     - 0
     - 324.6 ps
     - input setup +9.3 ps and hold +6.6 ps at FF (``m2_axis_tready``),
       output setup +80.8 ps (``m3_axis_tdata[30]``)
   * - ``reg_*``, ``reg_rst_n``
     - ``reg_clk``
     - 4.0 ns
     - 0
     - 5.98 ns
     - input hold +9.9 ps at FF (``reg_wdata[0]``), output hold +58.4 ps
       at FF (``reg_rdata[25]``)
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[18:0]``,
       ``scan_out[18:0]``
     - ``clk``
     - 275.8 ps
     - 0
     - 393.8 ps
     - recovery +175.3 ps (``rst_n``), hold +40.6 ps at FF
       (``scan_in[15]``)
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``reg_clk``
     - 4.0 ns
     - 0
     - 5.98 ns
     -
   * - Every port in ``shift``
     - its clock at 10 ns
     - 4.0 ns
     - 0
     - 5.98 ns
     - setup +5.01 ns (``scan_out[17]``)

.. list-table::
   :header-rows: 1

   * - Assumption outside
     - Value
   * - Driver of every input
     - ``BUFx2_ASAP7_75t_R``
   * - Load on every output
     - 4 fF
   * - Uncertainty
     - 20 ps setup, 8 ps hold
   * - Derate
     - 5% early and late

In ``func`` the scan ports carry no data, so their setup is not timed there,
but their hold is. ``scan_en`` and ``test_mode`` are held constant in each
mode. The hold margin of +6.6 ps at FF on ``m<p>_axis_tready`` is the block's
smallest, so the volume writer must not change ``tready`` before the mean
clock arrival at the block's registers (the minimum of 0 ps).

Streams and flow control
------------------------

The DMA sends one frame a brick, 8 header beats and 256 sample beats, with
``tlast`` on beat 263, in the format of the specification (Brick and header
formats). Offered back to back, a good frame moves in 264 cycles.
``s_axis_tready`` comes from a register and does not wait for ``tvalid``.

Each east port carries two voxels, the beat index and the brick's tag in a
beat. ``tid`` names the lane, and ``tlast`` ends a brick within its ``tid``,
so the writer keeps one packet open for each ``tid`` of each port. It may hold
``tready`` low at any time without loss, but needs it high in every cycle for
the full rate of eight voxels per cycle. Header word 31 carries the box origin
for the writer, and the block neither uses nor forwards it.

Scan and test mode
------------------

Scan is full scan. Every flop is on a chain except the two stages of each
reset synchronizer. Chains never mix clocks. Each lane, header queue and
collector has its own clock gate. The partitions' gates stay open while
``scan_en`` or ``test_mode`` is high, the header queues' and collectors' while
``scan_en`` is high.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``clk``
     - ``reg_clk``
   * - ``func``
     - 0
     - 0
     - 689.6 ps
     - 10 ns
   * - ``shift``
     - 1
     - 1
     - 10 ns
     - 10 ns
   * - Capture
     - 0
     - 1
     - 10 ns
     - 10 ns

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bit
     - Chain
     - Clock
     - Length (flops)
     - Shifted pattern leaves
   * - ``4p`` (``p`` = 0 to 3)
     - ``u_slice<p>`` chain 0
     - ``clk``
     - 4,894
     - as it entered
   * - ``4p + 1`` to ``4p + 3``
     - ``u_slice<p>`` chains 1 to 3
     - ``clk``
     - 4,895 each
     - inverted
   * - 16 and 17
     - top
     - ``clk``
     - 1,770 each
     - as it entered
   * - 18
     - top
     - ``clk``
     - 1,771
     - inverted
   * - 19
     - top
     - ``reg_clk``
     - 61
     - inverted

ASAP7's scan flop has only an inverted output, so each flop inverts what it
shifts and a chain of odd length inverts the pattern. A full load of the
longest chain takes 4,895 shifts, 48.95 us at 10 ns. The lengths come from the
scan chain reports of both levels' final layouts. The scan shift simulation
(``make check-scan-final``) shifted a random stream through all 20 chains of
those layouts and found no wrong bit. The 16 partition chains cross the top
from ``scan_in`` to the partitions without a register.

Supplies and bumps
------------------

The block has one supply, VDD and VSS, at 0.63 V (SS), 0.70 V (TT) and 0.77 V
(FF). The supply pins are the top grid's M9 straps, 1.6 um wide and running
north to south, VDD and VSS alternating every 2.7 um, 87 of each. The
abstract also lists the grid's shapes on M1, M2, M6 and M8 as pin shapes.

.. list-table::
   :header-rows: 1

   * - Bump plan
     - Value
   * - Pitch
     - 27.0 um, a 17 x 13 array of 221 sites over the die
   * - Site centres
     - x = (c + 0.5) 27 um for c = 0 to 16, y = (r + 0.5) 27 um for r = 0 to 12
   * - Nets
     - VDD where c + r is even (111 bumps), VSS where it is odd (110)
   * - Pad
     - 16 um, landing on every M9 strap of its net that passes under it
   * - Feed points in sign-off
     - on those straps every 2 um across the pad, 2,997 for VDD and 2,970
       for VSS

The grid stage of the top's flow writes the bump plan, and the top's sign-off
configuration takes its feed points from it. The specification's estimate of
the pitch (Power grid) was 30 um, and the flow tightened it to 27 um.

The static IR limit of 2.5% per rail is shared between the levels, because
their drops add. The chip's drop up to the bumps comes on top of it.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Where the worst drop sits
   * - Partition, from its M6 supply pins
     - 0.75%
     - 0.44% (3.10 mV)
     - 0.59% (4.16 mV)
     - a hold buffer (VDD) and a clock buffer (VSS) in lane 0
   * - Top, from the bumps to the partitions' pins and the strips' cells
     - 1.75%
     - 0.63% (4.40 mV)
     - 1.52% (10.7 mV)
     - the clock trunk in the channel above ``u_slice1`` (VDD),
       ``u_slice2``'s supply pins (VSS)
   * - Sum
     - 2.5%
     - 1.07%
     - 2.12%
     -

.. list-table::
   :header-rows: 1

   * - Power on the sustained workload at TT
     - Value
   * - Partition
     - 146.1 mW
   * - Block
     - 619.8 mW, about 0.89 A on each rail, 8 mA a bump on average
   * - Specification's estimate at full activity
     - 750 mW

Sign-off counts each SRAM at the power that the statement of work assumes
(1.5 mW a register file, 2 mW a header queue at full activity) in place of
the kit's typical-only views, so the power and IR figures are estimates.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final databases
into build/handoff/vsc_top/ and build/handoff/vsc_slice/. The chip needs the
top's set. The partition's set serves a flat or hierarchical check of the
block, and the top's netlist instantiates ``vsc_slice`` by name.

.. list-table::
   :header-rows: 1

   * - View
     - File of the top
     - Content
   * - GDS
     - ``vsc_top.gds``
     - The merged layout: the top's cells, the four partitions' layouts and
       the kit's cells. The eight header queues and the partitions' register
       files are empty cells of the right name, because the kit ships no
       layout for them, and their LEF views stand for them.
   * - LEF abstract
     - ``vsc_top.lef``
     - Outline, 532 signal pins, VDD and VSS pins, and obstructions on M1 to
       M9, clipped to the outline, with the layout's own metal past the
       outline added back in its exact shape
   * - Liberty
     - ``vsc_top_SS.lib``, ``vsc_top_TT.lib``, ``vsc_top_FF.lib``
     - Timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C) in ``func``, with propagated clocks and the clock tree
       paths. Each pin names VDD and VSS as its supplies.
   * - Netlist
     - ``vsc_top.v``
     - The final netlist, scan chains stitched, ``vsc_slice`` as a cell
   * - Netlist with supplies
     - ``vsc_top.pg.v``
     - The same cells with their VDD and VSS connections, fillers, decaps and
       taps left out
   * - SPEF
     - ``vsc_top.spef``
     - One extraction of the top, which serves every corner because the
       kit's rules hold one RC model. The partition's own SPEF is in its set.
   * - SDC
     - ``vsc_top.func.sdc``, ``vsc_top.shift.sdc``
     - The constraints of each mode as the timer holds them on the final
       layout
   * - Manifest
     - ``MANIFEST.json``, ``SUMMARY.txt``
     - The commit, the source databases and a checksum of every view, and a
       summary of the abstracts' pins and the timing views' arcs

The partition's abstract in the hand-off set is the one that the top places.
It is written with ``write_abstract_lef -bloat_occupied_layers`` in the
partition's SS timing session on its final routed database, and its
obstructions are then clipped to the outline, which they overstepped by 23 nm
at the north and south edges on every layer. It gives the outline of
400.032 x 84.24 um (class BLOCK) and 284 signal pins of 24 x 84 nm on the
edges: ``clk`` on M5 in the middle of the north edge, the stream, control and
scan inputs on M4 on the west edge, and the output stream on M4 on the east
edge. VDD and VSS are its 93 M6 straps each. M1 to M6 and the
threshold-voltage layers are blocked over the whole outline, so that the top
routes over a partition on M7 and above only. It
leaves out the inner wiring, antenna data for the pins, the M5 straps and the
M1 and M2 rails as supply pins, a clock use on ``clk`` (it is a signal pin),
and symmetry and site.

The partition's GDS holds metal past its north and south edges: the row rails
on M1 and M2 (9 nm past) and the grid's via stacks on them up to M5 (17 nm on
M3, 23 nm on M5), with their cuts. These shapes are read from the GDS and
added to the abstract as obstructions of their exact shape, so that the top's
router keeps its spacing to them while the clock pin stays open. The top's
abstract is made the same way from the top's GDS, whose rails, via stacks and
M9 straps also stand up to 23 nm past its north and south edges. A neighbour
of the block must keep its spacing to those obstructions.

The header queues in the top and the level-0 and level-1 register files in
the partitions have typical-only views in the kit. Every corner uses them with
a 10% derate, so each timing arc that runs through an SRAM, and every power
and IR figure, is an estimate. The Liberty views say so in their headers.
Their setup, hold, pulse width and period checks already hold the
constraints' derates, so a chip timer should not derate them again. Their
clock-to-output arcs and clock tree paths hold none.

``make check-handoff`` fails if any hand-off view names the withdrawn
fakeregfile_128x64 (GDS files are read by cell name). In the release run it
read the 27 files that ``make handoff`` wrote and found none.

Kit set-up
----------

Every flow step reads a run-time copy of the ASAP7 kit that ``make kit``
builds in build/kit/. The target runs two scripts:

::

    python3 flow/kit/setup_kit.py --out build/kit
    python3 flow/kit/macro_power.py --lib-dir build/kit/asap7/lib/NLDM \
        --out build/kit/power fakeregfile_64x64 fakeregfile_32x46 fakeram7_256x32

``setup_kit.py`` copies the platform (``--platform``, by default
``$FLOW_HOME/platforms/asap7``) and the netlist folder of the PDK (``--pdk``,
by default ``$PDK_ROOT/asap7``) into build/kit/asap7/ and build/kit/pdk/. It
leaves out every file named after the withdrawn fakeregfile_128x64 (its LEF,
its Liberty and its Verilog model) and stops if any other file mentions the
macro. It unpacks the gzipped Liberty files and points the layout viewer's
technology file at the copy. It writes build/kit/manifest.json with the
sources, the files left out, the checksum of every file written and one
checksum of all inputs. When that checksum is unchanged, it leaves the copy as
it is (``--force`` rebuilds it). ``macro_power.py`` then writes copies of the
three SRAM Liberty views without their own power, which sign-off reads
together with the assumed power per instance. ``make check-withdrawn`` checks
the build folder for the withdrawn macro.

Known limits
------------

- ``make signoff`` ran on a clean clone of commit aeff5b3 in 2 h 02 min and
  ended SIGNOFF PASS at both levels, with 27 checks passed in the partition
  and 28 in the top. The clone stood outside the project folder, so the lock
  check had no locked limits to compare and did not apply. The partition's
  ``signoff run --release`` that followed, with the locked limits in reach,
  ended SIGNOFF PASS with 29 checks passed, the lock check included, and the
  top's with 30 checks passed.
- The block counts as signed off only when the project's own checks pass
  too. In release 1.0 one of them missed one item: ``make check-targets``
  passed 9 of its 10 items, the partition's latest late-derated clock arrival
  being 406.8 ps at SS, at a register file's clock pin, against the
  specification's 400 ps. ``make signoff`` stopped there, so ``make
  check-flat`` and ``make check-handoff`` ran after it in the same clone.
  The closure run of 7c04895 passed all 10 items, at 364.4 ps.
- The closure run's ``make signoff`` ended SIGNOFF PASS in the partition and
  SIGNOFF FAIL in the top on one DRC rule, which the top's GDS merge caused
  and commit 18b2e5b corrects; the top's GDS and hand-off views of that
  commit differ from release 1.0's merge in the partition's via cell names
  (run record Closure). The closure run of 0117f4f, on the same layouts with
  the corrected merge, ended SIGNOFF PASS at both levels.
- Flat timing meets in all four sessions. The release run's flat timing read
  the clock across a partition's edge from each path's clock skew, which
  holds the setup uncertainty, and reported up to 79.4 ps against 60 ps. Read
  as the difference of the two registers' clock arrivals, the same layouts
  give at most 58.6 ps, from the router's sample registers into the
  partitions' input registers: within the bound, with little to spare.
- Hold at FF on the collectors' ``m<p>_axis_tready`` paths is +6.6 ps in
  release 1.0, and +2.4 ps at TT (+4.7 ps at FF) in the closure run of
  7c04895. The clock across a partition's edge reads 49.4 ps there.
- The SRAMs' views are typical only, so timing through them, power and IR are
  estimates.
- At the top, mutants 6, 23 and 31 of the draw over all modules (27 of 30
  caught) and 95 of the control draw (19 of 20) were not caught. No output of
  the block can show them (run record Mutation runs).
