Partition outline and the first placements
==========================================

The first placed partition kept the plan's 80 um height. At 62% utilization
of the synthesized area it came to 421.2 x 79.92 um and met timing (WNS
+20.7 ps), but the die built around four such partitions was 491.6 x 345.6 um,
an aspect of 1.42 against the outline's 1.3:1:

::

    die aspect 1.422 (target 1.25 to 1.35)  FAIL

The floorplan now takes the strips and channels from the top's settings and
picks the partition height, in steps of 2.16 um (eight rows), that brings the
die nearest 1.3:1. That gave 399.6 x 84.24 um at the same utilization.

The shorter partition then missed timing at the placer's density of 0.70.
All 125 failing endpoints were the lane output FIFO's inputs, fed straight
from the interpolator's last rounded sum. Lane 1's FIFO sits near the output
packer, about 130 um from its interpolator:

::

    startpoint  g_lane[1].u_lane.u_interp.blend_product_high[...]
    endpoint    g_lane[1].u_lane.u_fifo...
    slack       -58.9 ps

A density of 0.80 kept the cells closer and gave +5.96 ps, and we also
registered the voxel before the FIFO push in the RTL (one cycle of latency,
32 of the 40 allowed), so the next placement has that margin back.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Density
     - WNS (ps)
     - TNS (ps)
   * - 3
     - 421.2 x 79.92
     - 0.70
     - +20.7
     - 0
   * - 4
     - 399.6 x 84.24
     - 0.70
     - -58.9
     - -2,824
   * - 5
     - 399.6 x 84.24
     - 0.80
     - +5.96
     - 0

The top placed at +37.4 ps against run 3's abstract. It has to be placed again
with the new outline, and neither level has a clock tree yet.
