Turquoise-VSC specification
===========================

Turquoise-VSC is the volume scan converter of the 4D ultrasound SoC. It takes
detected 16-bit echo samples on the acquisition grid, in bricks of 8 x 8 beams
by 32 samples, and resamples them onto a Cartesian output volume. Each brick
arrives on one 128-bit AXI4-Stream, led by a header that gives the brick's
output box and a quadratic map from voxel index to sample coordinates. A lane
builds a 2x2x2 mip pyramid of the brick as it loads, then steps through the
voxels of the box, picks two adjacent pyramid levels from the local footprint
and blends a trilinear sample from each. Eight lanes run side by side at
1.45 GHz, one voxel per lane per cycle.

The block has two levels. The top (``vsc_top``) holds the input deframer, the
brick router, eight header queues, the output collector and the register port.
The partition (``vsc_slice``) is hardened once and placed four times
(``u_slice0`` to ``u_slice3``). Each copy carries ``LANES`` = 2 voxel lanes and
drives one east output stream.

Brick and header formats
------------------------

Input frame
~~~~~~~~~~~

A frame is 8 header beats followed by 256 sample beats, 264 beats in all, and
``s_axis_tlast`` marks beat 263. A header beat carries four 32-bit header words,
word ``4k + j`` of beat ``k`` in ``tdata[32j+31:32j]``.

A sample beat carries eight consecutive samples of one beam, sample ``i`` of the
beat in ``tdata[16i+15:16i]``. Sample beats run through the brick with the
sample index fastest, then beam x, then beam y. Sample beat ``n`` (0 to 255)
therefore holds beam ``x = (n >> 2) & 7``, ``y = n >> 5`` and samples
``z = 8 (n & 3) + i``.

Header words
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 15:0
     - ``tag``, copied into every output beat of the brick
   * - 0
     - 20:16
     - ``size_x``, voxels along x, 0 to 31
   * - 0
     - 25:21
     - ``size_y``, voxels along y, 0 to 31
   * - 0
     - 30:26
     - ``size_z``, voxels along z, 0 to 31
   * - 0
     - 31
     - reserved, written as 0 and ignored
   * - 1 to 10
     - 31:0
     - terms of coordinate ``u`` (beam x)
   * - 11 to 20
     - 31:0
     - terms of coordinate ``v`` (beam y)
   * - 21 to 30
     - 31:0
     - terms of coordinate ``w`` (sample)
   * - 31
     - 26:0
     - box origin in the output volume (x in 8:0, y in 17:9, z in 26:18) for
       the volume writer; the block neither uses nor forwards it

The ten terms of a coordinate ``c`` stand in this order: ``C0``, ``Cx``,
``Cy``, ``Cz``, ``Cxx``, ``Cyy``, ``Czz``, ``Cxy``, ``Cxz``, ``Cyz``. Each is a
signed two's complement number with 20 fraction bits (Q12.20), in units of the
level-0 grid (beams for ``u`` and ``v``, samples for ``w``). ``C0`` is the
coordinate at the box origin, ``Cx``, ``Cy`` and ``Cz`` are its first forward
differences there, and the rest are the second differences, pure and mixed. The
mixed terms are needed because a beam coordinate such as ``atan(x/z)`` has a
large ``xz`` term (see the design review).

Box
~~~

The box holds ``size_x * size_y * size_z`` voxels, visited with x fastest, then
y, then z. A box with any size of 0 is empty: the lane frees the brick's buffer
once it is loaded and produces no output beat for it.

Reference arithmetic
--------------------

All arithmetic below is exact integer arithmetic. ``>>`` is an arithmetic
(floor) shift of a signed value. The Python reference model and the RTL agree
on it bit for bit.

Pyramid
~~~~~~~

Level 0 is the brick itself, ``s0[x][y][z]`` with x and y from 0 to 7 and z
from 0 to 31, 16-bit unsigned. Each coarser level is the rounded mean of
2x2x2 boxes of the level below::

    s1[X][Y][Z] = (sum of s0[2X+a][2Y+b][2Z+c], a, b, c in {0, 1}) + 4) >> 3
    s2[X][Y][Z] = (sum of s1[2X+a][2Y+b][2Z+c], a, b, c in {0, 1}) + 4) >> 3

Level 1 is 4 x 4 x 16 and level 2 is 2 x 2 x 8 samples, both 16 bits.

Voxel coordinates
~~~~~~~~~~~~~~~~~

For voxel ``(i, j, k)`` of the box, coordinate ``c`` is, modulo 2^32::

    c(i, j, k) = C0 + i Cx + j Cy + k Cz
               + i (i - 1) / 2 Cxx + j (j - 1) / 2 Cyy + k (k - 1) / 2 Czz
               + i j Cxy + i k Cxz + j k Cyz

which is exactly what a forward-difference stepper gives. The local
differences at the voxel, also modulo 2^32 and read as signed, are::

    dx_c = Cx + i Cxx + j Cxy + k Cxz
    dy_c = Cy + j Cyy + i Cxy + k Cyz
    dz_c = Cz + k Czz + i Cxz + j Cyz

Level pair and blend
~~~~~~~~~~~~~~~~~~~~

The footprint ``m`` is the largest magnitude of the nine local differences
(``dx``, ``dy`` and ``dz`` of ``u``, ``v`` and ``w``), taken as an unsigned
32-bit number (the magnitude of -2^31 is 2^31). Its level of detail is read
from its leading one:

- ``m < 2^20`` (under one grid step): pair (0, 1), blend ``t = 0``;
- otherwise let ``p`` be the position of the leading one (20 to 31),
  ``e = p - 20`` and ``q = (m >> (p - 8)) & 255``, the eight bits below it;
- ``e = 0``: pair (0, 1), ``t = q``;
- ``e = 1``: pair (1, 2), ``t = q``;
- ``e >= 2``: pair (1, 2), ``t = 255``.

The pair is (L, L + 1) and ``t`` (0 to 255) is the weight of level L + 1 in
256ths, so ``q`` stands for the fraction of log2(m) in a linear
approximation.

Level coordinates, valid regions and clamping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A level-1 sample is centred at 2X + 0.5 and a level-2 sample at 4X + 1.5 on the
level-0 grid. The coordinate on level L, with 8 fraction bits, is::

    level 0:  c8 = c >> 12
    level 1:  c8 = (c - 2^19) >> 13
    level 2:  c8 = (c - 3 * 2^19) >> 14

It is clamped to ``0 <= c8 <= 256 (N - 1) - 1``, where N is the level's size
along that axis (8, 4, 2 for ``u`` and ``v``; 32, 16, 8 for ``w``). Then the
lower corner is ``c8 >> 8`` (0 to N - 2) and the fraction ``f = c8 & 255``.
A coordinate at or past the last sample therefore reads the last sample with a
weight of 255/256, and the error is at most 1/256 of the last step.

The valid region of a level is where no clamp acts: for ``u`` and ``v`` from 0
to 7 (level 0), 0.5 to 6.5 (level 1) and 1.5 to 5.5 (level 2); for ``w`` from 0
to 31, 0.5 to 30.5 and 1.5 to 29.5. A header's box must lie inside the valid
region of the coarsest level that its voxels use, and the DMA overlaps bricks
by enough beams and samples to make that possible. Outside it the result is
the clamped one above, never an error.

Interpolation
~~~~~~~~~~~~~

With ``lerp(a, b, f) = a + ((f * (b - a) + 128) >> 8)``, the trilinear sample
of level L from the corner ``(x0, y0, z0)`` and fractions ``fu``, ``fv``,
``fw`` is taken along x, then y, then z::

    p[b][c] = lerp(s[x0][y0+b][z0+c], s[x0+1][y0+b][z0+c], fu)
    q[c]    = lerp(p[0][c], p[1][c], fv)
    r       = lerp(q[0], q[1], fw)

and the voxel is ``lerp(r_L, r_(L+1), t)``. Every lerp result lies between its
two inputs, so all values stay 16-bit unsigned.

Output beats
~~~~~~~~~~~~

A lane's voxels go out two to a beat, in box order:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - voxel ``2n``
   * - 31:16
     - voxel ``2n + 1``, or 0 in the last beat of a box with an odd voxel count
   * - 47:32
     - beat index ``n`` within the brick
   * - 63:48
     - ``tag``

``m<p>_axis_tid`` is the lane within partition ``p`` (0 for the west lane, 1
for the east lane), so the block's lane number is ``2p + tid``.
``m<p>_axis_tlast`` marks the last beat of a brick within its ``tid``. The
beats of the two lanes interleave in any order.

Banks
-----

Banking by coordinate parity puts the eight corners of any 2x2x2 neighbourhood
in eight different banks at every level. Bank ``b = 4 (x & 1) + 2 (y & 1) +
(z & 1)`` holds the samples of its parity.

.. list-table::
   :header-rows: 1

   * - Level
     - Storage per lane
     - Word
     - Address within a bank
   * - 0
     - 16 fakeregfile_64x64, one for each bank and buffer
     - 4 samples of one beam with one z parity, sample ``(z >> 1) & 3`` in
       bits ``16s+15:16s``
     - ``16 (y >> 1) + 4 (x >> 1) + (z >> 3)``, 0 to 63
   * - 1
     - 8 fakeregfile_32x46, one for each bank; the address MSB is the buffer
     - 2 samples, sample ``(Z >> 1) & 1`` in bits ``23s+15:23s`` (bits 22:16
       and 45:39 unused)
     - ``16 buffer + 8 (Y >> 1) + 4 (X >> 1) + (Z >> 2)``
   * - 2
     - flops, 2 buffers of 2 x 2 x 8 samples
     -
     -

Each level-0 sample beat writes exactly two words, one per z parity, into the
two banks of its beam's (x, y) parity. A level-0 read of a bank, from the
registered address to the registered word, takes one cycle, and includes the
2:1 buffer select, which is registered with the address. The choice of one of
the four samples in the word follows the tap register.

Throughput and latency
----------------------

A lane issues one voxel per cycle when it has a loaded brick and output room.
The input stream carries one brick every 264 cycles, so a brick of V voxels
keeps the block busy at ``min(8, V / 264)`` voxels per cycle. The next brick's
first voxel follows the last voxel of the current brick in the next cycle: its
header is preloaded in the lane, and the buffer select travels with each
voxel's address. The sustained rate is measured over several bricks per lane
with every gap counted.

Latency is counted from the cycle in which the brick's last sample beat is
accepted at the west port to the cycle in which its first output beat is
valid at an east port, for a brick that reaches an idle lane with
``m<p>_axis_tready`` high. The limit is 40 cycles.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - West input register and deframer
     - 2
   * - Router and west-strip bus to the partition
     - 2
   * - Partition input register and crossing to the far lane
     - 2
   * - Level-0 write of the last beat
     - 1
   * - Level-1 and level-2 completion
     - 5
   * - Buffer swap and first address issue (coordinates precomputed from the
       header)
     - 2
   * - Bank read, registered address to registered tap data
     - 1
   * - Tap select and quadrilinear blend
     - 12
   * - Voxel pairing and partition output register
     - 3
   * - Crossing the near lane, collector, east output register
     - 3
   * - Total
     - 33

Flow control
------------

No stall runs back through the interpolator. A lane issues a voxel only when
its output FIFO has room for every voxel in flight (credit issue), so
back-pressure stops issue and never freezes the pipeline. Across the partition
boundary both sides register their signals, and flow control is by credits:

- ``vox_*``: the collector in the top holds 8 beats for each partition and
  returns one ``vox_credit`` pulse for each beat that leaves it. The partition
  starts with 8 credits after reset and sends a beat only while it holds one.
- ``hdr_*``: each lane holds one preloaded header. The partition returns one
  ``hdr_credit`` pulse for a lane when that lane's preload slot empties, and
  the top then sends the lane's next header as 31 consecutive words (words 0 to
  30) with ``hdr_valid``. The top starts with one credit for each lane.

Brick routing
-------------

The router picks a lane when it accepts the first header beat of a frame: the
lowest-numbered enabled lane that is idle (``lane_busy`` low), else the
lowest-numbered enabled lane that can take a brick (``lane_free`` high). While
no enabled lane can take a brick, ``s_axis_tready`` stays low at the first
header beat. The router stages the 32 header words in flops, and drains words
0 to 30 into the lane's header queue during the sample beats, one word a
cycle, so that the stream runs at one beat a cycle through the header. A lane
holds at most two bricks (one converting, one loading), and ``lane_free`` is
low while it holds two. Frames are at least 264 beats apart, which is far
longer than the round trip of ``lane_free``, so the router never sends a lane
a third brick.

Header queue
~~~~~~~~~~~~

Each lane has a 256x32 single-port queue that holds eight headers of 32
words. A write from the staging buffer has priority over a read for the
partition in the same cycle, and the read then waits a cycle. Reads never
overtake writes of the same header: a header is sent to the partition only
once all 31 of its words are written.

Deframer
--------

The deframer counts beats and enforces the frame of 8 header beats and 256
sample beats:

- A frame whose ``tlast`` comes early is padded: the missing sample beats are
  written as zero samples, ``STATUS.short_frame`` is set, and a header-only
  frame is padded in the same way.
- A frame with beats past the 264th drops them up to and including the beat
  with ``tlast`` and sets ``STATUS.long_frame``.
- A frame whose beat 263 lacks ``tlast`` is taken as long.

A lane therefore always completes the buffer that it loads.

After a core reset the deframer expects a header. The DMA must abandon the
frame that it was sending whenever ``rst_n`` is asserted, and offer a header
as its next beat.

Registers
---------

The register port is a four-phase request and acknowledge interface on
``reg_clk``. See the interface specification for the port timing. Addresses
are byte addresses of 32-bit registers; other addresses read as 0 and ignore
writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x56534301
     - block identifier and version
   * - 0x0004
     - ``CTRL``
     - RW
     - 0x000000FF
     - 7:0 ``lane_enable``, one bit per lane
   * - 0x0008
     - ``STATUS``
     - RO, W1C
     - 0
     - 0 ``short_frame`` (W1C), 1 ``long_frame`` (W1C), 15:8 ``lane_busy``
       (RO), 23:16 ``lane_free`` (RO)
   * - 0x000C
     - ``BRICKS_IN``
     - RO
     - 0
     - frames accepted, wrapping
   * - 0x0010
     - ``BRICKS_DONE``
     - RO
     - 0
     - bricks whose last beat left an east port (empty bricks produce none),
       wrapping
   * - 0x0014
     - ``VOXELS_OUT``
     - RO
     - 0
     - voxels that left the east ports, wrapping

The registers are in the ``clk`` domain and are reset by ``rst_n``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function period
     - Shift period
     - Use
   * - ``clk``
     - 689.6 ps (1.4501 GHz)
     - 10 ns
     - core, partitions and scan
   * - ``reg_clk``
     - 10 ns
     - 10 ns
     - register port, asynchronous to ``clk``

The modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift``
(``scan_en`` = 1, ``test_mode`` = 1).

``rst_n`` and ``reg_rst_n`` are asserted asynchronously at the ports and
released through two-stage synchronizers. Every other register is reset
synchronously. The first stage of each synchronizer is cleared asynchronously
and gates the port handshakes (``s_axis_tready``, ``m<p>_axis_tvalid``,
``reg_ack``) directly, so no port accepts a transfer from the moment its reset
asserts. The core reset reaches the partitions through two register stages
and the partition's input register. Each lane's clock gate is forced open
while the lane's reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does alone
     - Minimum length
   * - ``rst_n``
     - Clears the deframer, router, header queues' pointers, lanes, collector,
       registers and the core side of the register crossing. Bricks in flight
       are lost. ``s_axis_tready`` and every ``m<p>_axis_tvalid`` fall at once
       and stay low until the reset has passed the synchronizer;
       ``s_axis_tready`` then stays low until every lane reports
       ``lane_free``. A register access that arrives during the reset is held
       and completes after it.
     - 16 cycles of a running ``clk``
   * - ``reg_rst_n``
     - Clears the register side of the crossing. ``reg_ack`` falls at once. An
       access in progress is abandoned; a write may or may not have taken
       effect. The core and its traffic are not disturbed.
     - 4 cycles of a running ``reg_clk``

Both resets together do both, and an access can start in the first
``reg_clk`` cycle after ``reg_rst_n`` is released; it completes once the core
is out of reset.

Scan is full scan, all flops except the synchronizers' first stages. Chains
never mix clocks: four chains in each partition, three ``clk`` chains and one
``reg_clk`` chain in the top. The top's ``scan_in[15:0]`` and
``scan_out[15:0]`` feed the partitions' chains (partition ``p`` takes bits
``4p + 3`` to ``4p``), and bits 19 to 16 are the top's own. Each lane has one
clock gate, with its test enable on ``scan_en``; the header queues and the top
logic have their own gates.
