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
once it is loaded and the lane's earlier brick is converted, and produces no
output beat for it.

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

The subtraction is done in 33 bits, without wrapping, so a coordinate near
-2^31 clamps low at every level. The result is clamped to
``0 <= c8 <= 256 (N - 1) - 1``, where N is the level's size
along that axis (8, 4, 2 for ``u`` and ``v``; 32, 16, 8 for ``w``). Then the
lower corner is ``c8 >> 8`` (0 to N - 2) and the fraction ``f = c8 & 255``.
A coordinate at or past the last sample therefore reads the last sample with a
weight of 255/256, and the error is at most 1/256 of the last step.

The valid region of a level is where no clamp acts: for ``u`` and ``v`` from 0
to 7 (level 0), 0.5 to 6.5 (level 1) and 1.5 to 5.5 (level 2); for ``w`` from 0
to 31, 0.5 to 30.5 and 1.5 to 29.5. The lower edge is inside the region, and at
the upper edge the clamp already acts (weight 255/256 on the last sample). A
header's box must lie inside the valid region of the coarsest level that its
voxels use, where level L + 1 counts as used only when ``t`` is above 0, and
the DMA overlaps bricks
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
two inputs, so all values stay 16-bit unsigned. The product ``f * (b - a)``
needs 26 signed bits, and the shift floors, so the lerp is not symmetric:
``lerp(0, 65535, 255)`` is 65279 and ``lerp(65535, 0, 255)`` is 256.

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
``m<p>_axis_tlast`` marks the last beat of a brick within its ``tid``. While
both lanes have beats waiting, their beats alternate.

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

Memories
~~~~~~~~

The block holds 200 macros, 48 in each partition and 8 in the top. The
withdrawn 128x64 two-clock 1R1W appears nowhere: the technology set-up builds a
run-time copy of the kit without it, and every flow step reads that copy.

.. list-table::
   :header-rows: 1

   * - Store
     - Macro or cell
     - Size (um)
     - Per lane
     - Block
     - Contents of one lane
   * - Level 0
     - fakeregfile_64x64 (1R1W)
     - 8.36 x 28
     - 16
     - 128
     - 2 buffers of 2,048 samples, 65,536 bits, which fill the macros
   * - Level 1
     - fakeregfile_32x46 (1R1W)
     - 6.08 x 16.8
     - 8
     - 64
     - 2 buffers of 256 samples (4 x 4 x 16), 8,192 of the 11,776 bits
   * - Level 2
     - flops
     -
     - 1,024 flops
     - 8,192 flops
     - 2 buffers of 32 samples (2 x 2 x 8) of 16 bits
   * - Header queue
     - fakeram7_256x32 (1RW)
     - 8.36 x 42
     - 1, in the top
     - 8
     - eight headers of 32 words
   * - Header staging
     - flops
     -
     -
     - 1,024 flops
     - 32 words of 32 bits in the router, shared by all lanes

A partition's 48 macros cover 9,125 um2 (32 x 234.1 plus 16 x 102.1) and the
top's eight cover 2,809 um2. The macros' Liberty views are typical only, so
every figure that rests on their timing or power is an estimate.

Throughput and latency
----------------------

A lane issues one voxel per cycle when it has a loaded brick and output room.
The input stream carries one brick every 264 cycles, so a brick of V voxels
keeps the block busy at ``min(8, V / 264)`` voxels per cycle. The next brick's
first voxel follows the last voxel of the current brick in the next cycle: its
header is preloaded in the lane, and the buffer select travels with each
voxel's address. The sustained rate is measured over several bricks per lane
with every gap counted. At eight voxels per cycle each of the four east ports
carries one beat of two voxels in every cycle.

.. list-table::
   :header-rows: 1

   * - Case
     - Box
     - V
     - V / 264
     - Voxels per cycle
     - Set by
   * - Far field
     - 12 x 12 x 16
     - 2,304
     - 8.73
     - 8
     - the lanes
   * - Near field
     - a few voxels on a side
     - about 190
     - 0.72
     - 0.72
     - the input stream

In the far field each lane receives a brick every 8 x 264 = 2,112 cycles and
takes 2,304 cycles to convert it, so every lane stays busy and the stream
waits at a frame's first beat while every lane holds two bricks. In the near
field a lane converts its brick in about 190 cycles and then waits for its
next brick.

Volume rate
~~~~~~~~~~~

A volume of 512 x 512 x 384 holds N = 100,663,296 voxels, and at 60 volumes a
second the block has 1.45 GHz / 60 = 24.17 million cycles for each. We assume
far-field bricks of 2,304 voxels and near-field bricks of 190, and let ``s`` be
the share of the volume's voxels that lies in near-field bricks. V counts the
voxels of a brick's own box, so the overlap between bricks costs input beats
but no voxels. Counting the two kinds of brick one after the other gives::

    cycles = (1 - s) N / 8 + s N 264 / 190

which is pessimistic, because in a mixed stream the lanes convert far-field
bricks while the input feeds near-field ones. Reloads cost no lane cycles,
since a lane loads one buffer while it converts from the other.

.. list-table::
   :header-rows: 1

   * - Near-field share ``s``
     - Far-field bricks
     - Near-field bricks
     - Cycles a volume (million)
     - Volumes per second
   * - 0
     - 43,691
     - 0
     - 12.58
     - 115
   * - 5% (planned)
     - 41,506
     - 26,490
     - 18.95
     - 76.5
   * - 9.1%
     - 39,715
     - 48,212
     - 24.17
     - 60.0

Eight lanes therefore meet 60 volumes a second while near-field bricks carry
at most 9.1% of the voxels. At the planned 5% about a fifth of the cycles are
spare.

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
   * - Partition input register and crossing to the far lane (lane 0 takes 1)
     - 2
   * - Lane input register
     - 1
   * - Level-0 write of the last beat
     - 1
   * - Level-1 and level-2 completion (level 1 reads its neighbour beams back from level 0)
     - 3
   * - First address issue (coordinates and header precomputed)
     - 1
   * - Bank read, registered address to registered tap data
     - 1
   * - Tap and corner select
     - 1
   * - Lerps along x, y and z
     - 9
   * - Blend
     - 3
   * - Output FIFO input register
     - 1
   * - Voxel pairing and partition output register
     - 3
   * - Crossing the near lane, collector, east output register
     - 2
   * - Total, as measured by the testbench's latency run
     - 32
   * - Margin to the limit of 40
     - 8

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
words. A drain from the staging buffer goes before a read for the partition.
A read does not start while a drain into the same queue is pending, and a
drain that becomes ready while a read is under way waits for its end (at most
31 cycles, which the staging buffer absorbs within the 256 sample beats). The
two never meet on the macro, so a header always reaches the partition as 31
consecutive words. Reads never overtake writes of the same header: a header is
sent to the partition only once all 31 of its words are written.

Deframer
--------

The deframer counts beats and enforces the frame of 8 header beats and 256
sample beats:

- A frame whose ``tlast`` comes early is padded: the missing sample beats are
  written as zero samples at one beat a cycle, ``STATUS.short_frame`` is set,
  and a header-only frame is padded in the same way. Header words that a frame
  lacks, when ``tlast`` comes within the header, read as zero.
- A frame with beats past the 264th drops them up to and including the beat
  with ``tlast`` and sets ``STATUS.long_frame``.
- A frame whose beat 263 lacks ``tlast`` is taken as long. Its brick closes at
  beat 263 and converts normally, and everything up to and including the next
  ``tlast`` is dropped, which in practice loses the next frame whole.

The status bit is set two ``clk`` cycles after the edge that takes the beat
with the early ``tlast``, or beat 263 without ``tlast``, at the port. In a
frame of two or three beats whose first beat still waits in the router for an
enabled lane, it is set only once the router takes that beat. Both status bits
stay set until software clears them.

A lane therefore always completes the buffer that it loads. While the deframer
pads, ``s_axis_tready`` is low, so the next frame waits for the padding to end.

After a core reset the deframer expects a header. The DMA must abandon the
frame that it was sending whenever ``rst_n`` is asserted, and offer a header
as its next beat.

Registers
---------

The register port is a four-phase request and acknowledge interface on
``reg_clk``. See the interface specification for the port timing. Addresses
are byte addresses of 32-bit registers; other addresses read as 0 and ignore
writes. No register has a writable field above bit 7, so bits 31:8 of every
write are ignored.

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
     - 0x56534302
     - block identifier and version (0x56534301 in release 1.0)
   * - 0x0004
     - ``CTRL``
     - RW
     - 0x000000FF
     - 7:0 ``lane_enable``, one bit per lane
   * - 0x0008
     - ``STATUS``
     - RO, W1C
     - 0x00FF0000
     - 0 ``short_frame`` (W1C), 1 ``long_frame`` (W1C), 15:8 ``lane_busy``
       (RO), 23:16 ``lane_free`` (RO). A read sees a brick in
       ``lane_busy``, or a lane's second brick in ``lane_free``, if its F
       (interface specification, Counters) is at least 5 ``clk`` cycles
       after the edge at which the west port takes the brick's beat 8, and
       not if F is at most 3 cycles after it. At 4 cycles either can happen.
       For lanes 1, 3, 5 and 7 the figures are 6 and 4, and 5 can go either
       way.
   * - 0x000C
     - ``BRICKS_IN``
     - WC (RO in release 1.0)
     - 0
     - frames accepted, wrapping
   * - 0x0010
     - ``BRICKS_DONE``
     - WC (RO in release 1.0)
     - 0
     - bricks whose last beat left an east port (empty bricks produce none),
       wrapping
   * - 0x0014
     - ``VOXELS_OUT``
     - WC (RO in release 1.0)
     - 0
     - voxels that left the east ports, wrapping

The registers are in the ``clk`` domain and are reset by ``rst_n``. The reset
value of ``STATUS`` is the one read once every lane has left reset, with the
W1C bits at 0 and every lane free.

A write of any value to a WC register clears it, and reads are as for RO.
Release 1.1 made the three counters WC, so that software can zero them at the
start of each volume without the core reset, which would drop the bricks in
flight. In release 1.0 they were read-only and ignored writes. The interface
specification (Counters) gives the window of ``clk`` edges within which a
clear or a read takes the events at the ports.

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

The block is timed in two modes, ``func`` (``scan_en`` = 0, ``test_mode`` =
0) and ``shift`` (``scan_en`` = 1, ``test_mode`` = 1).

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``clk``
     - ``reg_clk``
     - Port budgets
   * - ``func``
     - 0
     - 0
     - 689.6 ps
     - 10 ns
     - see Port budgets
   * - ``shift``
     - 1
     - 1
     - 10 ns
     - 10 ns
     - 40% of the port's clock, in and out

Both modes take 20 ps of setup and 8 ps of hold uncertainty, and a 5% derate,
early and late, on cells and nets, with 10% on the macros, whose views are
typical only. Capture cycles run at the shift period with ``scan_en`` low.
Their paths are the functional ones, which ``func`` already times at
689.6 ps.

``rst_n`` and ``reg_rst_n`` are asserted asynchronously at the ports and
released through two-stage synchronizers. Every other register is reset
synchronously. Both stages of each synchronizer are cleared asynchronously,
and its output gates the port handshakes (``s_axis_tready``,
``m<p>_axis_tvalid``, ``reg_ack``) directly, so no port accepts a transfer
from the moment its reset asserts. The same outputs mask the request and
acknowledge levels of the register crossing, so each side shows the other no
access while its own reset is asserted, whether its clock runs or not. The
first stage feeds nothing but the second, so only the second stage's output
reaches logic at the release. The core reset reaches the partitions through
two register stages and the partition's input register. Each lane's clock gate is forced open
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

The core reset's 16 cycles cover the synchronizer (2), the distribution (2),
the partition's input register (1), the opening of the lanes' clock gates (1)
and the cycle in which every register takes its reset (1), more than twice
over. The register reset's 4 cycles cover its synchronizer (2), the reset
cycle (1) and one spare. The interface specification gives what each reset
shows at the ports.

Scan chains
~~~~~~~~~~~

Scan is full scan, all flops except the two stages of each reset
synchronizer, which carry the asynchronous clear. Chains
never mix clocks: four chains in each partition, three ``clk`` chains and one
``reg_clk`` chain in the top. The top's ``scan_in[15:0]`` and
``scan_out[15:0]`` feed the partitions' chains (partition ``p`` takes bits
``4p + 3`` to ``4p``), and bits 19 to 16 are the top's own. Each lane has one
clock gate, with its test enable on ``scan_en``; the header queues and the top
logic have their own gates.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Level
     - Clock
   * - 3:0
     - ``u_slice0`` (its ``scan_in[3:0]``)
     - ``clk``
   * - 7:4
     - ``u_slice1``
     - ``clk``
   * - 11:8
     - ``u_slice2``
     - ``clk``
   * - 15:12
     - ``u_slice3``
     - ``clk``
   * - 18:16
     - top
     - ``clk``
   * - 19
     - top
     - ``reg_clk``

The chains are stitched in the layout by placement, and each level balances
the lengths of its ``clk`` chains. The RTL ties ``scan_out`` low. ASAP7's scan
flop has an inverted output only, so a chain may invert what it shifts. The
scan shift simulation shifts a pattern through every chain and checks that it
comes out after the chain's length, inverted where the chain inverts.

Floorplan
---------

Partition
~~~~~~~~~

The partition's area follows from the estimates, at 62% utilization counted
as cells and macros over the partition's area:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - 72,000 cells at about 0.13 um2
     - 9,360
   * - 32 level-0 macros, 8.36 x 28 um
     - 7,491
   * - 16 level-1 macros, 6.08 x 16.8 um
     - 1,634
   * - Total
     - 18,485
   * - Needed at 62%
     - 29,815
   * - Starting outline from the estimates, 372 x 80 um
     - 29,760 (62.1%)

The first synthesis gave 76,196 cells and 11,742 um2 of cells against the
estimate's 72,000 and 9,360 um2, so the planned size of a partition is now
76,000 cells, and the top's 16,000 (first synthesis 16,044) against the
estimate's 25,000. With the macros that needs 33,660 um2 at 62%. The
register gates of release 1.2 take the enable muxes off 8,738 registers, and
its synthesis gives 63,141 cells (10,492 um2) for a partition and 16,658 for
the top, so the planned sizes are now 63,000 and 17,000 cells. The outline
stays as fixed at RTL freeze, where the gated netlist starts at 58.2%
utilization, because release 1.2 keeps release 1.1's outline, pins and
macros.

Two rows of 28 um macros stand flush with the north and south edges and leave
a band between them. The flow picks the height, in steps of eight rows
(2.16 um), that brings the die nearest 1.3:1 with the strips and channels
below, and sets the width from the synthesized area at 62%. That gave
400.032 x 84.24 um for the netlist frozen at RTL freeze, about 200 um a lane,
with lane 0 in the west half and lane 1 in the east half, and the floorplan
stage now takes that outline as fixed. At the plan's 80 um height the partition came to 421 um wide
and the die to 1.42:1.

Each level-0 bank's two buffers form a facing pair, the west one mirrored (MY,
pins east) and the east one unmirrored (R0, pins west), with the pins toward a
shared channel. The channel holds the write fanout, the buffer select and the
tap register, and carries about 210 wires between the pins and the band (tap
data out, write data and mask in, addresses and enables). An 8 um channel
gives about 220 M3 and 165 M5 tracks for them. Level-1 banks pair up the same
way (banks 0 and 1, 2 and 3 in the north row, 4 and 5, 6 and 7 in the south
row) with a 6 um channel, and stand flush with the edge, leaving 11.2 um
toward the band. Pairs stand back to back along the row. Macros face only R0
and MY.

.. list-table::
   :header-rows: 1

   * - Part of a row
     - Width (um)
   * - Four level-0 pairs (banks 0 to 3 north, 4 to 7 south), 2 x 8.36 + 8
     - 98.88
   * - Two level-1 pairs, 2 x 6.08 + 6
     - 36.32
   * - Row
     - 135.20
   * - Left of the lane's 186 um
     - 50.80

Of the 50.8 um left, 55% (about 28 um) goes to the pyramid builder at the
lane's west end, where the samples arrive, and the rest (about 23 um) to the
output FIFO at the east end. The coordinate unit and the interpolator fill the
band between the rows. Lane 0's FIFO and lane 1's builder meet at the middle
of the partition, so the clock pin there has no macro beside it. Every macro
keeps a 1 um halo free of cells.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - North, at the middle
     - ``clk``
     - 1
   * - West
     - ``rst_n``, ``smp_*``, ``hdr_*``, ``lane_free``, ``lane_busy``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 214
   * - East
     - ``vox_*``
     - 68

Pins on the west and east edges are on M4, the clock pin on M5. The 214 west
pins take about 0.37 um each along 80 um, which is more than seven M4 tracks.

Die
~~~

The die is a rectangle of 470.4 x 362.9 um (1.30:1), long side west to east.
The four partitions stand in one column, ``u_slice0`` in the north to
``u_slice3`` in the south, each between a west strip of 45.4 um and an east
strip of 25.1 um. A 6.48 um channel runs north of each partition and holds
that partition's clock drop, and ``u_slice3`` stands on the south edge. So the
width is 45.4 + 399.6 + 25.1 = 470.4 um and the height
4 x 84.24 + 4 x 6.48 = 362.9 um. The widths are snapped to whole rows and
tracks. Data flows west
to east through each partition, so no top-level bus crosses one, and the top
routes over a partition only on M7, north to south. The channels are plain.

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Holds
   * - West strip
     - 45.4 x 362.9
     - Input ports, skid register, deframer and header staging at
       mid-height. The router and the sample bus fanning north and south,
       with a bus register beside each partition's west pins. Each
       partition's two header queues side by side (16.7 x 42 um) beside it.
       The register port at the north end.
   * - Partitions
     - 399.6 x 84.24 each
     - Two lanes each
   * - Channels
     - 399.6 x 6.48, four
     - Clock drop buffers, the strips' clock branches, power straps
   * - East strip
     - 25.1 x 362.9
     - One collector slice beside each partition's east edge, with its output
       port

The top's cells (25,000 at about 0.13 um2, 3,250 um2) and its eight macros
(2,809 um2) fill about a quarter of the strips. The strips are sized by the
buses and pins rather than by area.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - West, at mid-height
     - ``s_axis_*``
     - 131
   * - East, beside partition ``p``
     - ``m<p>_axis_*``
     - 68 each, 272
   * - North, at the west end
     - ``reg_clk``, ``reg_rst_n``, ``reg_*``
     - 85
   * - South
     - ``clk`` near x = 243 um, and ``rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in`` and ``scan_out`` at the west end
     - 44

After the first synthesis the partition's area A becomes the measured cell
area plus 9,125 um2, over 0.62. To keep the die near 1.3:1 its height H (um)
then follows from (70 + A / H) = 1.3 (4 H + 24), that is::

    H = (38.8 + sqrt(1,505 + 20.8 A)) / 10.4

with the width A / H. The starting area gives H = 79.5, so 80 um stands. At
90,000 cells, for example, A = 33,590 um2 and the partition becomes about 84 x
399 um in a die of 469 x 361 um. H never goes below 80 um, and a taller
partition widens the band between the rows.

Floorplan targets
~~~~~~~~~~~~~~~~~

The placement check holds each level to these targets.

.. list-table::
   :header-rows: 1

   * - Target
     - Partition
     - Top
   * - Starting utilization
     - 62%
     - not set (strips sized by buses)
   * - Macro orientation
     - R0 and MY
     - R0 and MY
   * - Macro halo
     - 1 um
     - 1 um
   * - Pin sides
     - clock north middle, inputs and status west, voxel stream east
     - as in the table above
   * - Channels
     - none inside
     - plain, 6 um, at most 12 um
   * - Routing layers
     - M1 to M6
     - M1 to M7 for signals, M8 and M9 for power only
   * - Scan chains
     - 4, on ``clk``
     - 3 on ``clk``, 1 on ``reg_clk``

Clock tree
----------

``clk`` enters at the south edge on the line of the partitions' clock pins,
near x = 243 um (the middle of a partition's north edge, about 10 um east of
the die's middle). The top's trunk runs north on M7 along that line, over the
partitions, splits into two equal runs from the channel above ``u_slice2``, and
drops into each partition's north channel to a buffer beside the partition's
clock pin. The strips take their branches along the channels. Each
partition's own tree then spans half its width and its height, about
200 + 84 um at most from the pin to a register, where a west pin would have
meant 400 um to the east edge.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget at SS
   * - Partition clock pin to its registers and macro clock pins
     - 400 ps
   * - Die clock pin to each partition's clock pin
     - 250 ps
   * - Die clock pin to the top's registers
     - the sum, balanced to the partitions' registers
   * - Port registers against the mean arrival of their level
     - 5% of the period, 34.5 ps
   * - A top register against the partition register that it talks to
     - 60 ps, without the derate

The first estimate (250 ps, 200 ps and 30 ps) assumed a tree of about seven
buffer levels at 25 to 35 ps a level. The routed partition's tree takes 289 to
367 ps at SS (mean 325 ps) and the top's trunk about 220 ps to the partitions'
pins, so the budgets above follow the routed trees. The port-register rule is
the sign-off command's for ASAP7, and its clocks check measures it at each
level. Insertion takes nothing from the port budgets, which count from the
mean arrival, and flat timing across both levels checks what the longer trees
cost in OCV. The partition's measured insertion goes into its timing views,
and the top's tree is balanced against it. A top register and the partition
register that it talks to then see the clock within 60 ps of each other,
which the partition's port budgets allow for. No single level sees both
registers, so the sign-off command does not measure this bound. Flat timing
(``make check-flat``) reads it on the final layouts at SS in ``func``: for
every path that crosses a partition's edge, the capturing register's clock
arrival minus the launching register's, with the derate taken off, since the
timing checks carry the derate already. Both arrivals are the late rising
arrival at the register's clock pin, from the same analysis; a path's own
clock skew would add the setup uncertainty and the pessimism credit of the
shared trunk.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

Each lane's gate opens whenever the lane has work, which on the sustained
workload is 93 to 98% of the cycles. Many of the lane's registers load far
less often. A lane takes a sample beat on at most one cycle in eight, since
one input stream feeds eight lanes, and a header word, a brick start, a row
or a plane start, or a write of the output FIFO come rarer still. These
register groups therefore sit behind gates of their own, below the lane's
gate. Each is a ``vsc_clkgate`` with its test enable on ``scan_en`` or
``test_mode``, so that shift and capture clock every register as before.

.. list-table::
   :header-rows: 1

   * - Group, per lane
     - Gates
     - Registers
     - Gate opens on
   * - Pyramid input stage (``in_data``, ``in_buffer``, ``in_beat``)
     - 1
     - 137
     - ``smp_valid``
   * - Pyramid read-back stage (``beat_pair``, ``neighbour``, buffer and beat)
     - 1
     - 461
     - ``in_valid``
   * - Pyramid partial sums (``half_a``, ``half_b``, buffer and beat)
     - 1
     - 153
     - ``group_valid``
   * - Pyramid level-1 stage (``level1``, buffer and beat)
     - 1
     - 73
     - ``half_valid``
   * - Level-2 accumulators, one gate a pair
     - 8
     - 304
     - the level-1 write that adds into the pair
   * - Level-2 samples, one gate a sample pair
     - 32
     - 1,024
     - ``l2_write`` to that buffer, x, y and pair
   * - Header words
     - 31
     - 992
     - ``hdr_valid`` with ``header_count`` at the word
   * - Second differences and box size
     - 1
     - 591
     - ``start``
   * - Row starts, plane starts
     - 2
     - 768
     - ``start``, or a step to a new row or plane
   * - Brick tags and output tags
     - 4
     - 64
     - ``start`` for the next buffer, the first issue of a buffer's brick
   * - Output FIFO entries
     - 19
     - 627
     - a store into the entry
   * - Total per lane
     - 101
     - 5,194
     -

The far lane's input register takes its 128 data bits behind a gate on
``smp_valid_q`` of its lane and its 32 header bits behind one on
``hdr_valid_q``, so a partition has 204 of these gates over 10,548 of its
19,579 registers. Every valid, ``last`` and other one-cycle flag still loads
every cycle, since a held flag would repeat its beat. The partition's
boundary input register stays ungated, because a gate there would put the
port's ``smp_valid`` on a gate's enable, and its D pins stop toggling anyway
once the top's copy of the bus holds its data.

A gate's enable is the group's load condition, decoded from registers in the
cycle in which a flop enable would be. None of the gated groups has a reset,
so no enable needs the reset term. After reset every enable is low, since it
includes a valid, ``header_full``, ``step_valid`` or a FIFO push, all of which
reset to 0, so no gate passes an unknown clock.

The tree builder takes the gates from the netlist. Each lane's gate drives a
subtree whose sinks are the ungated registers and the group gates, and each
group gate drives a subtree of its own, which the builder balances against
its neighbours by taking the gate's input from a higher level of the lane's
tree. The slowest gated subtree then sets the lane's insertion, so the tree
stage makes every group gate an ICGx4 in SLVT before it builds the tree. The
lanes' own gates stay as released. On the outline of release 1.1 the
partition's latest arrival is then 331.2 ps at SS against 364.4 ps in release
1.1, and the gated and ungated registers' means lie within 3 ps of each other
at every corner (run record Register-group clock gates). The insertion is 22
to 30 ps earlier than in release 1.1, because half of each lane's registers
now hang below the group gates and the lanes' own trees are shallower. The partition's timing views carry that, and the top balances its
strips against the views as before. Splitting each gate into copies of one
leaf each was tried as well. It kept the insertion close to release 1.1's but
left a final netlist that the equivalence proof could not pair with the RTL,
and its copies cost 4.3 mW of clock power.

In the top, each of the router's four copies of the sample bus loads its data
only on a beat for its own partition. Its valid and ``last`` load every cycle
and are zero without a beat. The collector's buffer entries load every beat
that arrives while the entry is next to be written, which keeps the east
port's ``tready`` off their 469 flops. The top has no new clock gate.

Power
-----

Release 1.1 draws 146.3 mW in each partition and 620.5 mW for the block at
TT on the testbench's sustained workload. The SRAMs account for 304 mW of
that at the power that the requirements assume for them (192 register files
at 1.5 mW and 8 header queues at 2 mW), which no logic change moves. The
logic and clock, 74.3 mW in each partition and 19.4 mW in the top's own
cells, carry every saving. Release 1.2 aims at 10% of the block's power on
the same workload, goals of at most 131.6 mW for ``vsc_slice`` and 558.4 mW
for ``vsc_top``, about a fifth of the logic and clock power. The top's figure
holds four partitions, so the partition's goal alone leaves the top
542.4 mW plus its own logic.

The breakdown of release 1.1 by unit and by group (run record Power) showed
where the power goes. In a partition, register clock pins take 30.8 mW and
the clock tree 16.8 mW, while leakage is 0.15 mW, so Vt changes have little
to win. 10,156 registers in each partition hold on most cycles of the
workload and take 17.2 mW, 16.1 mW of it in their clock pins, because each
lane's gate opens whenever the lane has work. The changes follow those
figures.

.. list-table::
   :header-rows: 1

   * - Change
     - Predicted, from release 1.1's breakdown
     - Measured, partition
   * - Register group gates in the lanes (Register clock gates)
     - 17.2 mW of holding registers, with their leaf buffers and enable
       muxes
     - level-2 flops 5.22 to 0.37 mW, header 3.83 to 0.35 mW, pyramid
       7.76 to 1.12 mW, FIFO 3.67 to 1.00 mW, stepper 13.57 to 7.79 mW
       (run 42)
   * - Far lane's input data gated on the registered valid
     - 0.42 mW of registers and the toggles behind them
     - 1.42 to 0.27 mW (run 42)
   * - Bus copies in the top that hold their data
     - 1.3 mW of the copies' data and the toggles of the partitions' input
       registers
     - partition input registers 1.56 to 1.06 mW (run 42)
   * - Whole partition
     - about 19 mW
     - 146.3 to 118.7 mW (run 42)

The collectors' buffer entries in the top now load only on a beat while they
are next to be written, which also takes the east port's ready off their
flops. Gates of their own at the top were tried and left out (run record
Power, run 43), since the top's tree builder put them a stage below their
neighbours and the east outputs then missed setup.

Power grid
----------

The partition grid has M1 and M2 rails, straps on M5 and M6 and M5 straps of
its own over the macros. Its supply pins are its M6 straps. The top grid
crosses them with M7 straps and carries M8 and M9 over the whole die, and the
block is fed at a bump array on M9. There is one supply, VDD and VSS, at
0.7 V typical.

.. list-table::
   :header-rows: 1

   * - Level
     - Macros
     - Logic
     - Total
   * - Partition
     - 48 x 1.5 = 72 mW
     - 98 mW
     - 170 mW
   * - Top
     - 8 x 2 = 16 mW
     - 54 mW
     - 70 mW
   * - Block
     - 304 mW
     - 446 mW
     - 750 mW

These are estimates at the typical corner and full activity, with 1.5 mW for
each 1R1W and 2 mW for each 256x32. They give 1.07 A on each rail and
4.9 W/mm2 over the die (5.7 W/mm2 inside a partition), a density of the 5 W/mm2
class, several times that of ordinary logic. Both grids need dense straps, and
the bump pitch is a real design choice.

The static IR limit of 2.5% per rail is shared between the levels, because
their drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.7 V
     - From and to
   * - Partition
     - 0.75%
     - 5.25 mV
     - its M6 supply pins to the cells and macro pins
   * - Top
     - 1.75%
     - 12.25 mV
     - the bumps to the partitions' M6 pins and the strips' cells
   * - Block
     - 2.5%
     - 17.5 mV
     - each of VDD and VSS

The bumps alternate VDD and VSS on a square array of pitch ``p``, so each
bump of a net feeds an area of ``2 p^2`` and carries ``J 2 p^2``, with the
current density J = 7.05 uA/um2. The drop in the M9 and M8 mesh between bumps
grows with the same area, and we estimate it as ``0.25 J R 2 p^2``. R is the
mesh's resistance for one net, 1.6 ohm per square, with each net's straps
covering a quarter of M8 and of M9 at 0.4 ohm per square. That is the M7 value
of the platform's RC settings, which bounds the thicker M8 and M9 from
above.

.. list-table::
   :header-rows: 1

   * - Pitch (um)
     - Bumps per net
     - Current per bump (mA)
     - Mesh drop (mV)
   * - 20
     - 187
     - 5.7
     - 2.3
   * - 30
     - 77
     - 13.9
     - 5.1
   * - 40
     - 44
     - 24.4
     - 9.0
   * - 50
     - 24
     - 44.6
     - 14.1

We take 27 um, five pitches of the 5.4 um M9 straps, so that every bump lands
on the straps in the same way, which gives an array of 17 x 13 sites (221). At
30 um the mesh would use about 5 mV of the top's 12.25 mV, and at 27 um it uses
somewhat less, which leaves more than 7 mV for the via stacks, the M7 straps
and the run of the partitions' M6 pins between M7 straps. At 40 um the mesh alone
would take three quarters of the share. A bump's 14 mA crosses V8 cuts of
about 6.3 ohm each, so each bump needs about 90 of them to keep that step
under 1 mV. The kit's LEF gives M8 and M9 no resistance, so these figures are
estimates, and the first power-grid run measures both shares. The partition's
0.75% turned out the tighter of the two. The sign-off runs measured 0.48% on
VDD and 0.62% on VSS in the partition and 0.65% and 1.52% in the top (run
records, Partition IR drop and Top sign-off).

In the partition, the M5 and M6 straps come in VDD and VSS pairs every
2.7 um. The 6 um channels between level-1 register files hold one M5 pair,
and the buffers that drive the register files' clock pins draw about 65 uA
each, the most of any cell. Each of them is centred on the strap pair nearest
its clock pin, and the two buffers of a facing pair stand two rows apart, so
that no rail carries both.

Port budgets
------------

The top's port budgets come from the requirements. Each counts from the mean
clock arrival at the top's registers, and every port path meets one register
placed beside its pin.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Outside the block
     - Inside, setup at SS
   * - West
     - ``s_axis_*``
     - 310 ps in and out
     - 359.6 ps
   * - East
     - ``m<p>_axis_*``
     - 345 ps in and out
     - 324.6 ps
   * - North
     - ``reg_*``, ``reg_rst_n``
     - 4.0 ns (40% of ``reg_clk``)
     - 5.98 ns
   * - South
     - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 275.8 ps (40% of ``clk``), 4.0 ns for bit 19 of the scan ports
     - 393.8 ps
   * - Every port in ``shift``
     -
     - 4.0 ns (40% of 10 ns)
     - 5.98 ns

Inside is the period less the outside and the 20 ps uncertainty. A register
beside the pin needs about 60 ps for an input and 150 ps for an output, so
every edge has room.

Partition ports are registered on both sides, so each boundary path runs from
a register of one level to a register of the other. The partition's budgets
give the outside 40% of the clock (275.8 ps) in and out and keep 393.8 ps
inside. The figures below are at SS, with a clock-to-output of about 100 ps
(the library's flop at 3 to 6 fF) and up to 60 ps between the two levels'
registers.

.. list-table::
   :header-rows: 1

   * - Path
     - Outside the partition
     - Inside the partition
   * - Top to partition (``smp_*``, ``hdr_data``, ``hdr_valid``,
       ``vox_credit``, ``rst_n``)
     - 100 clock-to-output + 30 wire + 60 skew = 190 of 275.8 ps
     - 15 wire + 25 setup = 40 of 393.8 ps
   * - Partition to top (``vox_*``, ``hdr_credit``, ``lane_free``,
       ``lane_busy``)
     - 15 wire + 25 setup + 60 skew = 100 of 275.8 ps
     - 100 clock-to-output + 30 wire = 130 of 393.8 ps

Each side keeps at least 85 ps, so either tree can drift by that much before
the boundary fails. The budgets are refined from the measured insertion after
the first clock tree, and flat timing across both levels checks the result.

Verification
------------

The reference model is bit-exact to this specification and comes before the
RTL. The top-level testbench is written from this specification and the
interface specification, checks every voxel against the model, and tests the
partition where it stands. Every run checks, besides its own purpose, that
each voxel leaves exactly once and in box order within its ``tid``, that
``tlast`` ends each brick within its ``tid``, that every stream holds its data
while ``tvalid`` is high and ``tready`` low, and that no port transfers while
its reset is asserted.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Checks
     - Prints
   * - ``test=workload``
     - Far-field bricks of 12 x 12 x 16, several a lane, ``tready`` high
     - The rate, and 264 accepted beats a frame with no ``s_axis_tready`` drop
       inside a frame. Clears of each counter at the full rate, the request
       stepped through a ``clk`` period, then clears of ``BRICKS_IN`` and
       ``BRICKS_DONE`` aimed so that one of their events falls at F - 1, F or
       F + 1, each read against the window. Gives the activity for power.
     - ``FIGURE voxels_per_cycle``
   * - ``test=latency``
     - Bricks spaced so that each reaches an idle lane, every lane in turn
     - Latency of each brick, at most 40 cycles
     - ``FIGURE latency_cycles``
   * - ``test=backpressure,seed=1``
     - Random ``tready`` on every east port, then ``tready`` held high
     - No beat lost or repeated, and full rate again with ``tready`` high
     -
   * - ``test=nearfield``
     - Near-field bricks of about 190 voxels back to back
     - The rate within 1% of V / 264
     - ``FIGURE nearfield_voxels_per_cycle``
   * - ``test=malformed``
     - Short, long, header-only and unterminated frames, an empty box, each
       followed by good bricks
     - Padding with zero samples, dropped beats, ``STATUS`` bits, no output
       for an empty box, the next bricks correct
     -
   * - ``test=edges``
     - Boxes at each level's valid edge and beyond, footprints at each level
       threshold, odd voxel counts, sizes 1 and 31, extreme samples and tags
     - Clamping, pair and blend choice, the zero upper voxel of an odd box
     -
   * - ``test=reset_core``
     - ``rst_n`` alone in mid-traffic (loading, converting, beats held at the
       east ports), a register access during it and in the first cycle after,
       counter clears that the reset meets and one in the first cycle after
     - The reset table's behaviour, the held access, traffic after the reset,
       the counters after each clear
     -
   * - ``test=reset_reg``
     - ``reg_rst_n`` alone in mid-traffic and mid-access, an access in the
       first ``reg_clk`` cycle after it, counter clears that the reset meets
       and clears in the first ``reg_clk`` cycle after
     - Core traffic undisturbed, ``reg_ack`` low at once, the new access
       correct and never answered by the old acknowledgement, each counter
       with or without the abandoned clear
     -
   * - ``test=reset_min,seed=3``
     - Both resets at their minimum length, alone and together, from a random
       state, and in each cycle of a register transfer between the clocks
     - Every register and port as after a long reset, and traffic after it
     -
   * - ``test=registers``
     - Every address, read and written, while bricks flow, and counter
       clears while idle and against one event at each ``clk`` edge around
       the window
     - Reset values, RW, RO, W1C and WC behaviour, unmapped addresses, the
       four-phase protocol, counters against the traffic and the window
     -
   * - ``test=busy``
     - More bricks than free lanes, and lanes disabled in ``CTRL``
     - Lane choice (idle first, lowest number), the queueing order,
       ``s_axis_tready`` low while no enabled lane can take a brick
     -
   * - ``test=restart``
     - A core reset in mid-brick, then the DMA's restart with a header
     - Nothing of the abandoned frame is taken as a header, the next bricks
       correct
     -

``FIGURE voxels_per_cycle`` counts the voxels leaving the four east ports (two
a beat, one for the last beat of an odd box) while the lanes set the rate, and
must reach 8.0. Its window opens 64 cycles after the input stream first has to
wait, which with ``tready`` high happens only once every lane holds two bricks,
and closes with the last beat of the first lane to finish its last brick.
Every cycle in the window counts, reloads included. Before the window the DMA
has not yet filled the lanes, so that the input stream and not the converter
sets the rate. The testbench also prints the rate from the last lane's first
beat, ramp included, as a note (7.903 in the release run of commit aeff5b3, against
8.000 in the window). The ramp occurs once a volume, and at about 2,000 cycles
it is under 0.1% of a volume's 12.6 million cycles.
``FIGURE latency_cycles`` is the worst brick of the run that reached an idle
lane with ``tready`` high, and must be at most 40. ``FIGURE
nearfield_voxels_per_cycle`` counts the voxels of whole frames, the bricks
from the third with voxels to the one before the last, over the cycles between
the first beat of the first of them and the first beat of the brick after
them, and must lie within 2% of V/264.

Outside the testbench:

.. list-table::
   :header-rows: 1

   * - Check
     - What it shows
   * - The reference model's unit tests
     - The arithmetic by hand-worked cases, the stepper against the closed form,
       the geometry of a curved scan with the mixed terms, frames and formats
   * - Four-state simulation after reset
     - No control output is unknown after reset, with every lane idle
   * - Scan shift simulation
     - A pattern passes through each of the 20 chains at 10 ns
   * - Flat timing
     - Setup and hold across both levels, in both modes, at SS and FF
   * - Sign-off at each level
     - Bench on RTL and netlists, coverage, mutants, equivalence, crossings,
       timing, placement, routing, power grid, IR, DRC and LVS

Requirements trace
~~~~~~~~~~~~~~~~~~

The table below takes each requirement of the statement of work
(Requirements, Deliverables and acceptance) and each requirement that this
specification adds, and names what shows it. "Release run" means the release
run of commit aeff5b3 (make signoff and signoff run --release). A clean clone
rebuilt both levels to GDS and hand-off views, ran the sign-off command at
both levels and then the own checks. "Sign-off" means the sign-off runs of
both levels in that run, whose ``bench`` and ``gatesim`` checks ran the twelve
testbench runs on the frozen RTL and on the synthesized and final netlists. ``make check-xprop`` read the frozen RTL and the other own checks
the final layouts. ``make signoff`` stopped at ``make check-targets``, so
``make check-flat`` and ``make check-handoff`` ran after it in the same clone.
``make check-top``, ``make equiv-top`` and the model's unit tests are not part
of ``make signoff``. They passed in the continuous-integration run (``make
ci``) of commit 290a1bb on a clean clone, which differs from aeff5b3 only in
the integration notes. Testbench runs are named by their ``test`` value,
sign-off checks by their check name and own checks by their make target.

.. list-table::
   :header-rows: 1

   * - Requirement
     - Shown by
     - Result
     - Run
   * - ``clk`` at 1.45 GHz (689.6 ps), setup at SS (0.63 V, 100 C) with 5%
       OCV
     - ``slack``, ``sdc`` (period, derate), ``corners`` and ``make check-flat``
     - met, +14.7 ps in the partition and +9.3 ps in the top, +9.3 ps flat
     - sign-off and ``make check-flat``
   * - Hold at SS and FF, both modes
     - ``slack`` and ``make check-flat``
     - met, +14.0 ps (partition) and +6.6 ps (top) at FF, +6.6 ps flat
     - sign-off and ``make check-flat``
   * - Uncertainty of 20 ps for setup and 8 ps for hold
     - ``sdc`` (uncertainty, against the locked limits)
     - met at every corner and mode
     - sign-off
   * - Register port with request and acknowledge, 16-bit address, 32-bit
       data, the four-phase protocol and the register map
     - ``test=registers``, ``test=reset_reg``
     - passed
     - sign-off ``bench``, ``gatesim``
   * - Register port on its own 100 MHz clock, asynchronous to the core
     - ``bench`` (``reg_clk`` at 10 ns, its phase drawn for each run),
       ``crossings``, ``constrained``
     - met, every crossing listed (two synchronized handshake levels, 105
       and 32 qualified bits, six reset crossings), every path between the
       clocks timed or bounded
     - sign-off
   * - Modes ``func`` and ``shift``, shift at 100 MHz
     - ``slack`` in both modes at SS, TT and FF
     - met, shift setup +5.64 ns (partition) and +5.01 ns (top)
     - sign-off
   * - Full scan
     - ``make check-top`` (no flop off a chain but the two stages of each
       reset synchronizer, none on two chains) and ``make check-scan-final``
     - met, all 19,579 partition flops on 4 chains and 5,372 of the top's
       5,378 on 4 (the 6 others are the stages of the three reset
       synchronizers)
     - ``make check-scan-final`` and the scan chain reports in the release
       run, ``make check-top`` in the continuous-integration run
   * - Clock gates per lane
     - ``make check-targets`` (one gate for each lane)
     - met, 2 gates in the partition, one in each lane
     - ``make check-targets`` in the release run
   * - West edge, stream input with 310 ps outside
     - ``sdc`` (input and output delays against the locked limits),
       ``slack`` and ``make check-top`` (pin sides)
     - met, worst setup +16.7 ps at ``s_axis_tdata[54]``, every pin on the
       west edge
     - sign-off, the top's final DEF, and ``make check-top`` in the
       continuous-integration run
   * - East edge, outputs with 345 ps outside
     - ``sdc``, ``slack`` and ``make check-top``
     - met, output setup +80.8 ps, input setup +9.3 ps and hold +6.6 ps at
       FF on ``m2_axis_tready``
     - sign-off, the top's final DEF, and ``make check-top`` in the
       continuous-integration run
   * - North edge, register port with 40% of ``reg_clk`` each way
     - ``sdc``, ``slack`` and ``make check-top``
     - met, input hold +9.9 ps and output hold +58.4 ps at FF
     - sign-off, the top's final DEF, and ``make check-top`` in the
       continuous-integration run
   * - Port registers within 5% of the period (34.5 ps) of their level's
       mean clock arrival (Clock tree)
     - ``clocks`` (port skew)
     - met, 16.0 ps (partition) and 20.5 ps (top) at SS
     - sign-off
   * - Clock budgets of 400 ps inside the partition and 250 ps to its pin
       (Clock tree)
     - ``make check-targets``
     - met in the closure run of 7c04895, 364.4 ps inside the partition
       (latest, late-derated, at a register file's clock pin) and 243.5 ps
       to the pin; a miss in the release run, 406.8 ps, see below
     - ``make check-targets`` in the closure run of 7c04895 and in the
       release run; the trees tried in the run record Closure
   * - A top register and the partition register that it talks to within
       60 ps (Clock tree)
     - ``make check-flat`` (clock across partition edges)
     - met, +58.6 ps at worst, none of 1,092 paths over 60 ps
     - the flat timing script of commit 3687eb7 on the sign-off exports of
       the release run (run record Closure)
   * - Latency of at most 40 cycles, last sample in to first voxel out
     - ``test=latency`` (``FIGURE latency_cycles``), ``goals``
     - met, 32 cycles (31 or 32 for each lane)
     - sign-off
   * - Level-0 bank read in one cycle, registered address to registered tap
       data
     - ``make check-flat`` (level-0 read)
     - met, 1,024 of 1,024 tap registers take the word that one of the 32
       register files read in the cycle before, worst slack 263.4 ps at SS
     - ``make check-flat`` in the release run
   * - Rectangle of about 1.3:1, long side west to east
     - ``make check-targets``, ``goals`` (die area)
     - met, 470.448 x 362.880 um (1.296:1), 170,716 um2 against 170,800
     - sign-off and ``make check-targets``
   * - Partitions at 62% starting utilization
     - ``make check-targets``
     - met, 62.0% (61.97% from the areas)
     - ``make check-targets``
   * - Plain channels of at most 12 um
     - ``make check-targets``
     - met, three channels of 6.480 um
     - ``make check-targets``
   * - Partitions route on M1 to M6
     - ``routing`` (top layer, top supply layer)
     - met, no net above M6
     - sign-off
   * - Top routes on M1 to M7, M8 and M9 carry power only
     - ``routing``
     - met, no signal net above M7, supplies up to M9
     - sign-off
   * - SLVT at most 32% of the cells at each level
     - ``make check-targets``
     - met, 13.60% (partition) and 9.45% (top)
     - ``make check-targets``
   * - Static IR drop within 2.5% per rail, 0.75% in the partition and
       1.75% in the top, with 1.5 mW per 1R1W and 2 mW per 256x32
     - ``ir``, ``power`` (SRAMs at the assumed power)
     - met, partition 0.44% and 0.59%, top 0.63% and 1.52% (VDD and VSS),
       1.07% and 2.12% together, an estimate
     - sign-off
   * - 200 macros, 48 in each partition (level 0 in sixteen 64x64 a lane)
       and 8 in the top
     - ``make check-targets``
     - met, 32 fakeregfile_64x64 and 16 fakeregfile_32x46 a partition,
       8 fakeram7_256x32, 200 in all
     - ``make check-targets``
   * - No netlist or GDS holds the withdrawn 128x64
     - ``make check-targets`` (withdrawn macro), ``make check-withdrawn``,
       ``make check-handoff``
     - met, none of the build's 864 files and none of the 27 hand-off views
       names it
     - ``make check-targets`` and ``make check-handoff`` in the release run
   * - Eight voxels per cycle, reloads included
     - ``test=workload`` (``FIGURE voxels_per_cycle``), ``goals``
     - met, 8.000 over the window that this section defines (7.903 from the
       last lane's first beat, ramp included, as a note)
     - sign-off
   * - Near-field rate of V / 264
     - ``test=nearfield`` (``FIGURE nearfield_voxels_per_cycle``)
     - passed, 0.7120 voxels per cycle against 0.7121
     - sign-off
   * - 264 beats a frame with no ``s_axis_tready`` drop inside a frame
     - ``test=workload``
     - passed
     - sign-off
   * - 512 x 512 x 384 volumes at 60 a second
     - none
     - miss, see below
     -
   * - Each reset alone in mid-traffic, and an access in the first cycle
       after each reset
     - ``test=reset_core``, ``test=reset_reg``, ``test=restart``
     - passed
     - sign-off ``bench``, ``gatesim``
   * - Both resets at their minimum length, alone and together, from a random
       state and in each cycle of a register transfer
     - ``test=reset_min,seed=3``
     - passed, 251 core and 251 register resets
     - sign-off ``bench``, ``gatesim``
   * - No port accepts a transfer while its reset is asserted
     - every testbench run
     - passed
     - sign-off ``bench``
   * - No control output unknown after reset, every lane idle
     - ``make check-xprop``
     - passed, 400 idle cycles
     - ``make check-xprop`` in the release run
   * - Reset synchronizers and their release
     - ``crossings`` (reset), ``slack`` (recovery)
     - met, six reset crossings, recovery +175.3 ps at SS
     - sign-off
   * - Scan shift through every chain
     - ``make check-scan-final``
     - passed, 20 chains, no wrong bit
     - ``make check-scan-final`` in the release run
   * - Power within the estimate of 750 mW
     - ``power`` on ``test=workload`` at TT
     - met, 619.8 mW for the block and 146.1 mW a partition, an estimate
     - sign-off
   * - Bit-exact arithmetic, formats and the curved-scan geometry
     - the reference model's unit tests and every testbench run against the
       model
     - passed, 39 unit tests
     - unit tests in the continuous-integration run, sign-off ``bench``
   * - Credit flow control, no beat lost or repeated under back-pressure
     - ``test=backpressure,seed=1``
     - passed
     - sign-off ``bench``, ``gatesim``
   * - Deframer rules for short, long and header-only frames, empty box
     - ``test=malformed``
     - passed
     - sign-off ``bench``, ``gatesim``
   * - Valid regions, clamping, level pair and blend
     - ``test=edges``
     - passed
     - sign-off ``bench``, ``gatesim``
   * - Lane choice and queueing order
     - ``test=busy``
     - passed
     - sign-off ``bench``, ``gatesim``
   * - Netlists equal to the RTL
     - ``rtl``, ``equiv`` and ``make equiv-slice``, ``make equiv-top``
     - met, 19,581 and 5,386 registers proved
     - sign-off, ``make equiv-slice`` in the release run and ``make
       equiv-top`` in the continuous-integration run
   * - Coverage and mutants
     - ``coverage``, ``mutants``
     - met, lines and branches 100% and 100% (partition), 99.7% and 98.5%
       (top). Mutants caught 30 of 30 and 20 of 20 (partition), 27 of 30 and
       19 of 20 (top), all and control draws
     - sign-off
   * - DRC, LVS, placement, power grid
     - ``drc``, ``lvs``, ``placement``, ``macros``, ``grid``
     - met at both levels
     - sign-off
   * - Both levels sign off
     - ``signoff run`` in full and the own checks
     - SIGNOFF PASS at both levels, and ``signoff run --release`` SIGNOFF
       PASS at both levels with the lock check. Miss, ``make check-targets``
       fails the partition's clock latency, see below. In the closure run of
       7c04895 every own check passed and the partition signed off; the
       top's one-command run failed one DRC rule, see below. Met in the
       closure run of 0117f4f: SIGNOFF PASS at both levels from one ``make
       signoff``, every own check passing
     - release run, and the closure runs of 7c04895, 18b2e5b and 0117f4f
   * - The testbench measures the latency and eight voxels per cycle against
       the reference model
     - ``test=latency``, ``test=workload``
     - passed, 32 cycles and 8.000
     - sign-off
   * - Release 1.1: counters cleared by a write, ``ID`` 0x56534302, as an ECO
       whose RTL and test changes are patches applied to a copy
     - ``test=registers``, ``test=workload``, ``test=reset_core``,
       ``test=reset_reg`` on the patched copy; ``vsc_top_eco`` bench,
       coverage, mutants, equiv, rtl
     - passed, every counter read against the window; coverage 99.7% and
       98.5%, mutants 27 of 30 and 19 of 20
     - release run of 815ef27 (run record ECO), and the function checks of
       f9858f2
   * - Release 1.1: the ECO is a script on the routed top that moves and
       removes no cell, with its own sign-off configuration, limits and
       [frozen] table
     - ``vsc_top_eco`` frozen and goals, and every other check
     - SIGNOFF PASS, 30 passed: 140 cells added, 0 moved or removed, 257
       nets rerouted; own checks of the changed top passed
     - release run of 815ef27, a clean ``make signoff`` (run record ECO)

Misses and disagreements:

- Clock inside the partition. In the release run ``make check-targets``
  read the latest late-derated arrival at 406.8 ps at SS, at a register
  file's clock pin, against 400 ps (382.2 ps on the layouts of commit
  70b0b27). Commit 7c04895 builds the tree in LVT with its inner buffers
  turned SLVT and repairs the clock gates' test-enable net, which the
  constants had hidden from design repair; its closure run read 364.4 ps,
  the partition signed off (SIGNOFF PASS, and 29 checks passed at
  ``--release``) and every own check passed (run record Closure).
- Closure run of 7c04895 and 18b2e5b. The top's ``make signoff`` failed one
  DRC rule (M6 may not bend, 8 markers), caused by the top's GDS merge giving
  eight of its cut arrays the partition's via shape of the same name; commit
  18b2e5b corrects the merge and the top's ``signoff run --release`` of the
  same layouts gave SIGNOFF PASS, 30 checks passed. Its setup and hold margins are +17.7
  and +2.4 ps (at TT, on ``m1_axis_tready``), and the clock across partition
  edges 49.4 ps. The closure run of 0117f4f, on the same layouts with the
  corrected merge, gave SIGNOFF PASS at both levels from one ``make
  signoff``, with every own check passing. The rest of this table keeps the
  release run's figures.
- Clock across partition edges. The release run read -79.4 ps at worst with
  35 of 1,092 paths over 60 ps, but that reading took each path's clock skew,
  which holds the setup uncertainty and the trunk's pessimism credit and sets
  an early capture arrival against a late launch one. Read as the difference
  of the two registers' late clock arrivals, as this section defines it, the
  same layouts give +58.6 ps at worst, none over 60 ps, a thin margin.
- Volume rate. The 60 volumes a second follow only from the calculation in
  Volume rate with the measured rates above. No run converts a volume.
- Both levels sign off. Both levels end SIGNOFF PASS, in ``make signoff`` and
  in ``signoff run --release``, but the partition's clock latency above fails
  the own checks of the same run.
- Mutants at the top. Mutants 6, 23 and 31 of the draw over all modules and
  95 of the control draw survive. No output of the block can show them (run
  record Mutation runs), so no test can catch them.
