Mutation runs
=============

The sign-off command's mutation check on the top (``--only mutants -j 6``,
about ten minutes) drew 30 mutants over all modules and 20 in control logic.
The first complete draw met both bars (26 of 30 and 18 of 20 caught) and left
six survivors.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Place
     - Cause
     - Answer
   * - 2
     - ``vsc_coord.sv``, blend weight 255 for a footprint of four grid steps
       or more, in lane 4
     - No brick reached lane 4 with a large footprint and enough contrast
       between levels 1 and 2 for t = 253 and t = 255 to differ
     - Three high-contrast bricks in the edges case, and every edge brick
       sent to every lane: caught
   * - 99
     - ``vsc_coord.sv``, level pair stuck at (0, 1) in lane 6
     - The router's preference for low lanes kept level-2 bricks off lanes 4
       to 7
     - The edges, back-pressure and malformed runs steer their bricks to
       every lane: caught
   * - 6, 94
     - ``vsc_hdrq.sv``, the header credit of lane 3's queue stuck at 1 or
       inverted
     - A header is complete in the queue at least 39 cycles after its brick
       is routed, and by then the lane's previous header has become active
       and returned the credit, because the router sends a lane at most two
       bricks. The credit never blocks a read at the ports.
     - None possible; the credit stays as a guard of the specification's
       flow control
   * - 23, 31
     - ``vsc_coord.sv``, a buffer's tag written again at a later voxel
     - The rewrite holds a different tag only once a later brick has started
       in the same buffer, about 70 cycles after every voxel of the older
       brick has been pushed
     - None possible
