Turquoise-VSC integration notes
===============================

``vsc_top`` is delivered as a hard block on ASAP7, about 442 x 344 um at the
starting floorplan. It uses M1 to M7 for signals and M8 and M9 for power, so
nothing at the chip level routes over it. Its stream input faces the DMA on
the west edge, its four output streams face the volume writer on the east
edge, and its register port sits at the west end of the north edge. Clock,
resets and scan enter at the south edge. The ports, their budgets and the
handshakes are specified in the interface specification. Figures and sign-off
status stand in the README.

Hand-off views
--------------

The Makefile builds every view from the routed layout of both levels.

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Corners or modes
   * - GDS
     - The merged layout, with the four partitions, the 200 macros and the
       kit's cells
     -
   * - LEF
     - Abstract of ``vsc_top``: outline, pins, obstructions on M1 to M7, and
       the supply pins on M9
     -
   * - Liberty
     - Timing model of ``vsc_top`` with its clock insertion
     - SS (0.63 V, 100 C), TT (0.7 V, 25 C), FF (0.77 V, 0 C)
   * - Netlist
     - Verilog of the routed design with the scan chains stitched, and
       ``vsc_slice`` as its own module
     -
   * - SPEF
     - Parasitics of the top and of ``vsc_slice``, the latter read at each
       of ``u_slice0`` to ``u_slice3``
     - one set, as ASAP7 has one RC deck
   * - SDC
     - The block's constraints
     - ``func`` and ``shift``

The macros have typical views only. Their timing carries a 10% derate, and
figures that rest on them are estimates.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Provide
   * - ``clk``
     - 689.6 ps (1.45 GHz) in function, 10 ns in scan shift
   * - ``reg_clk``
     - 10 ns, asynchronous to ``clk``, also in scan shift
   * - ``rst_n``
     - Active low, may assert at any time, at least 16 cycles of a running
       ``clk``
   * - ``reg_rst_n``
     - Active low, may assert at any time, at least 4 cycles of a running
       ``reg_clk``

The resets need no order between them and may overlap. The port budgets count
from the mean clock arrival at the block's registers, so the chip balances its
clock tree against the block's insertion, which the Liberty view gives.

DMA
---

The DMA sends one frame a brick, 8 header beats and 256 sample beats, with
``tlast`` on beat 263, in the format of the specification (Brick and header
formats). It should offer beats back to back, and then a good frame takes 264
cycles. Header word 31 carries the box origin for the volume writer, and the
block neither uses nor forwards it. When ``rst_n`` asserts, the DMA abandons
the frame that it was sending and starts again with a header once
``s_axis_tready`` rises. The bricks that were in the block are lost and must
be sent again.

Volume writer
-------------

Each east port ``m<p>_axis`` carries partition ``p``'s two lanes. A beat holds
two voxels, the beat index and the brick's tag. ``tid`` names the lane, and
``tlast`` ends a brick within its ``tid``, so the writer keeps one packet open
for each ``tid`` of each port and places the beats by tag and beat index. The
writer finds the box's origin by tag. Flow control between the partitions and
the collector is by credits inside the block, and the writer sees only
``tready``. It may hold ``tready`` low at any time without loss, but needs it
high in every cycle for the full eight voxels per cycle. A core reset drops
``tvalid`` in the middle of a brick, and the writer discards bricks that ended
without ``tlast``.

Scan
----

Scan is full scan with 20 chains, shifted at 10 ns with ``scan_en`` and
``test_mode`` both high. Bits 15:0 of ``scan_in`` and ``scan_out`` are the
partitions' chains (``4p + 3`` to ``4p`` for ``u_slice<p>``), bits 18:16 the
top's ``clk`` chains and bit 19 the top's ``reg_clk`` chain, which shifts on
``reg_clk``. No chain mixes clocks. Each chain may invert what it shifts, and
the scan shift simulation reports each chain's length and polarity. In
function both scan controls are held low.

Power
-----

The block has one supply, VDD and VSS, 0.7 V typical and 0.63 V at SS. It is
fed at a bump array on M9 with a 30 um pitch, VDD and VSS alternating, 154
sites over the starting die. The estimate is 750 mW at the typical corner and
full activity, 1.07 A on each rail, about 5 W/mm2. Inside the block, static IR
drop is held to 2.5% per rail, 1.75% in the top grid and 0.75% in the
partitions, and the chip's drop up to the bumps comes on top of that.
