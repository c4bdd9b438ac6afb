Turquoise-VSC interface specification
=====================================

``vsc_top`` takes bricks on one 128-bit AXI4-Stream at its west edge and
returns voxels on four 64-bit AXI4-Streams at its east edge, one for each
partition. Software reaches its registers through a request and acknowledge
port on its own clock at the north edge. Clock, resets and scan enter at the
south edge. The formats, the arithmetic and the register map stand in the
specification.

Ports of vsc_top
----------------

The budget is the share of the period left to the logic outside the block,
counted from the mean clock arrival at the block's registers, in and out
alike.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
     - Budget outside
   * - ``clk``
     - 1
     - in
     -
     - Core clock, 689.6 ps in ``func``, 10 ns in ``shift``
     -
   * - ``rst_n``
     - 1
     - in
     - ``clk``
     - Core reset, active low, asserted asynchronously
     - 40% of ``clk``
   * - ``s_axis_tdata``
     - 128
     - in
     - ``clk``
     - Header or sample beat
     - 310 ps
   * - ``s_axis_tvalid``
     - 1
     - in
     - ``clk``
     - Beat offered
     - 310 ps
   * - ``s_axis_tlast``
     - 1
     - in
     - ``clk``
     - Last beat of a frame (beat 263)
     - 310 ps
   * - ``s_axis_tready``
     - 1
     - out
     - ``clk``
     - Block takes the beat
     - 310 ps
   * - ``m<p>_axis_tdata``
     - 64
     - out
     - ``clk``
     - Output beat of partition ``p`` (0 to 3)
     - 345 ps
   * - ``m<p>_axis_tid``
     - 1
     - out
     - ``clk``
     - Lane within the partition (0 west, 1 east)
     - 345 ps
   * - ``m<p>_axis_tvalid``
     - 1
     - out
     - ``clk``
     - Beat offered
     - 345 ps
   * - ``m<p>_axis_tlast``
     - 1
     - out
     - ``clk``
     - Last beat of a brick within its ``tid``
     - 345 ps
   * - ``m<p>_axis_tready``
     - 1
     - in
     - ``clk``
     - Volume writer takes the beat
     - 345 ps
   * - ``reg_clk``
     - 1
     - in
     -
     - Register clock, 10 ns, asynchronous to ``clk``
     -
   * - ``reg_rst_n``
     - 1
     - in
     - ``reg_clk``
     - Register port reset, active low, asserted asynchronously
     - 4.0 ns
   * - ``reg_req``
     - 1
     - in
     - ``reg_clk``
     - Access requested
     - 4.0 ns
   * - ``reg_we``
     - 1
     - in
     - ``reg_clk``
     - Write (1) or read (0)
     - 4.0 ns
   * - ``reg_addr``
     - 16
     - in
     - ``reg_clk``
     - Byte address of a 32-bit register
     - 4.0 ns
   * - ``reg_wdata``
     - 32
     - in
     - ``reg_clk``
     - Write data
     - 4.0 ns
   * - ``reg_rdata``
     - 32
     - out
     - ``reg_clk``
     - Read data, valid while ``reg_ack`` is high after a read
     - 4.0 ns
   * - ``reg_ack``
     - 1
     - out
     - ``reg_clk``
     - Access done
     - 4.0 ns
   * - ``scan_en``
     - 1
     - in
     - ``clk``
     - Scan shift enable, 0 in ``func``
     - 40% of ``clk``
   * - ``test_mode``
     - 1
     - in
     - ``clk``
     - Scan test, 0 in ``func``. While high, every clock gate in the
       partitions stays open. The header queues' and collectors' gates open
       on ``scan_en`` alone. The resets pass their synchronizers in test mode too. The function is
       specified in ``func`` only. With ``test_mode`` high the register groups
       behind their own clock gates load in every cycle.
     - 40% of ``clk``
   * - ``scan_in``
     - 20
     - in
     - ``clk``, bit 19 ``reg_clk``
     - Chain inputs, bits 15:0 to the partitions (``4p + 3`` to ``4p`` for
       partition ``p``), 19:16 the top's
     - 40% of the clock
   * - ``scan_out``
     - 20
     - out
     - ``clk``, bit 19 ``reg_clk``
     - Chain outputs, numbered as ``scan_in``
     - 40% of the clock

In ``shift`` every port gets 40% of 10 ns. Partition ``p`` is ``u_slice<p>``,
counted from the north, and drives ``m<p>_axis_*``. Its lanes are the block's
lanes ``2p`` and ``2p + 1``.

Input stream
------------

A frame is one brick, 8 header beats and then 256 sample beats, with
``s_axis_tlast`` on beat 263. The specification gives the beat layout and the
header words (Brick and header formats) and the handling of frames of any
other length (Deframer). There is no ``tkeep``, ``tstrb``, ``tid`` or
``tuser``. Every byte of a beat is valid.

A beat moves at a rising edge of ``clk`` at which ``s_axis_tvalid`` and
``s_axis_tready`` are both high. The DMA keeps ``tdata`` and ``tlast`` stable
while ``tvalid`` is high and ``tready`` low, and does not withdraw an offered
beat unless ``rst_n`` asserts. ``s_axis_tready`` comes from a register and does not wait for
``tvalid``. It is low:

- while ``rst_n`` is low, and after it until every lane reports free (at most
  32 cycles after the release)
- at a frame's first header beat, while no enabled lane can take a brick
- while the deframer pads a short frame

Within a frame of the right length ``s_axis_tready`` stays high from its first
beat to its last, so a DMA that offers beats back to back moves a frame in 264
cycles.

After a core reset the block expects a header. The DMA abandons the frame that
it was sending whenever ``rst_n`` is asserted, and offers the first header
beat of a new frame as its next beat once ``s_axis_tready`` is high. Beats of
the abandoned frame that the block took before the reset are lost with it.

Output streams
--------------

Each east port carries the beats of its partition's two lanes, two voxels a
beat, in the format of the specification (Output beats). ``m<p>_axis_tid``
names the lane, and ``m<p>_axis_tlast`` marks the last beat of a brick within
its ``tid``. While both lanes have beats waiting, their beats alternate, and
the beats of one ``tid`` come in box order. A brick with an empty box produces
no beat. The four ports run independently, so there is no order between them.

A beat moves at a rising edge of ``clk`` at which ``tvalid`` and ``tready``
are both high. The block keeps ``tdata``, ``tid`` and ``tlast`` stable while
``tvalid`` is high and ``tready`` low, and does not withdraw an offered beat
except by a core reset. ``tvalid`` does not wait for ``tready``.

The volume writer may hold ``tready`` low for any number of cycles. Flow
control inside the block is by credits, so a low ``tready`` stops the lanes
from issuing voxels without losing or repeating any. With ``tready`` high the
port carries one beat a cycle, and after a stall it returns to that rate
within 32 cycles. Full rate needs ``tready`` high in every cycle, since each
port carries one beat a cycle at eight voxels per cycle. A port held low long
enough also stops the input. The lanes of that partition then stop freeing
buffers, and ``s_axis_tready`` falls at the next frame that no enabled lane
can take.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. Every port signal
changes after a rising edge of ``reg_clk`` and is sampled on one.

.. list-table::
   :header-rows: 1

   * - Step
     - Requester
     - Block
   * - 1
     - With ``reg_req`` and ``reg_ack`` both low, drives ``reg_we``,
       ``reg_addr`` and, for a write, ``reg_wdata``, and raises ``reg_req`` in
       the same cycle. Holds all four stable until step 3.
     -
   * - 2
     -
     - Makes the access in the ``clk`` domain and raises ``reg_ack``. After a
       read, ``reg_rdata`` is valid from the cycle in which ``reg_ack`` rises
       until it falls.
   * - 3
     - Sees ``reg_ack`` high, takes ``reg_rdata`` after a read, and drops
       ``reg_req``.
     -
   * - 4
     -
     - Sees ``reg_req`` low and drops ``reg_ack``.
   * - 5
     - Sees ``reg_ack`` low. Only now may a new request start at step 1.
     -

.. list-table::
   :header-rows: 1

   * - Timing in ``func``, with the core out of reset
     - Value
   * - ``reg_req`` rising to ``reg_ack`` rising
     - at most 8 ``reg_clk`` cycles
   * - ``reg_req`` falling to ``reg_ack`` falling
     - at most 8 ``reg_clk`` cycles
   * - Budget at the port, each way
     - 4.0 ns (40% of ``reg_clk``)

The requester does not drop ``reg_req`` before ``reg_ack`` rises, and an
access cannot be cancelled except by ``reg_rst_n``. Addresses are byte
addresses of 32-bit registers. The map, the fields and the reset values stand
in the specification (Registers). An address outside the map reads as 0 and
ignores writes, and a write to a read-only register is ignored. A write of any
value to a counter clears it. Reads have no side effects, and a 32-bit
register is read whole from one ``clk`` cycle.

Counters
~~~~~~~~

``BRICKS_IN``, ``BRICKS_DONE`` and ``VOXELS_OUT`` count events at the ports.

.. list-table::
   :header-rows: 1

   * - Counter
     - Event
     - Events at one ``clk`` edge
   * - ``BRICKS_IN``
     - A frame's first beat taken at the west port. A frame that is dropped
       whole after a frame without ``tlast`` on beat 263 is not counted.
     - 0 or 1
   * - ``BRICKS_DONE``
     - A beat with ``tlast`` taken at an east port
     - 0 to 4
   * - ``VOXELS_OUT``
     - Each voxel of a beat taken at an east port, two a beat, or one for the
       last beat of an odd box
     - 0 to 8

A counter adds the events of a ``clk`` edge three ``clk`` cycles after that
edge. A read returns the counter's value at one ``clk`` edge, and a clear
acts at one ``clk`` edge, both once the request has crossed into the ``clk``
domain. Seen at the ports, each therefore has a window. Let R be the rising
edge of ``reg_clk`` at which the block takes the request, and F the first
rising edge of ``clk`` at or after R. Then:

- A clear removes the events of every ``clk`` edge before F and keeps those
  of every edge from F + 1 on. The events of F are kept or removed, all
  together.
- A read includes the events of every ``clk`` edge before F and none from
  F + 1 on. The events of F are included or not, all together.

The edge F can go either way because the synchronizer takes the request at F,
or at F + 1 where R comes too close before F. Inside the block a clear and an
increment in the same ``clk`` cycle leave the counter at that cycle's
increment, so no event is lost or counted twice across a clear. For example,
while every east port takes a beat in each cycle, a clear of ``VOXELS_OUT``
keeps no voxel of the edges before F, 0 or 8 of F, and 8 of each later edge.
A read raised in the first ``reg_clk`` cycle after the clear's ``reg_ack``
falls returns what the clear kept up to the read's own window.

In a running port, R is the first rising edge of ``reg_clk`` at which
``reg_req`` is high. The window holds while the core runs, which here means
that ``rst_n`` was released at least 8 ``clk`` cycles before R and stays high
until ``reg_ack`` rises. Where requests meet gives the outcome when a reset
meets a clear. R and F are compared as the block's registers see the two
clocks, so at the ports the window moves by the difference of the two clocks'
insertion delays. The testbench's simulation has no delays and compares them
at the ports.

A frame whose first beat meets a ``CTRL`` write that disables every lane that
could take it waits inside the block, and ``BRICKS_IN`` counts it when a lane
takes it.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer.
From the moment a reset asserts, no port behind it accepts or offers a
transfer. At every clock edge at which the reset is low, the port's handshake
output is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Seen at the ports
   * - ``rst_n`` alone
     - 16 cycles of a running ``clk``
     - ``s_axis_tready`` and every ``m<p>_axis_tvalid`` fall at once. Bricks
       in flight and beats held at the east ports are lost, and a brick cut
       off this way has no ``tlast``. After the release ``s_axis_tready``
       stays low until every lane is free. The registers return to their reset
       values. A register access that meets the reset is held and completes
       after it. The register port itself is not disturbed.
   * - ``reg_rst_n`` alone
     - 4 cycles of a running ``reg_clk``
     - ``reg_ack`` falls at once. An access in progress is abandoned, and a
       write may or may not have taken effect. The streams and the registers'
       contents are not disturbed.
   * - Both together
     - each its own
     - Both of the above. An access may start in the first ``reg_clk`` cycle
       after ``reg_rst_n`` is released, and completes once the core is out of
       reset.

Either clock may be stopped, or not yet started, while its own reset is
asserted, and ``reg_clk`` also while no access is in progress. The other side
runs on.

A request may start in the first ``reg_clk`` cycle after ``reg_rst_n`` is
released, and a beat may be offered in the first ``clk`` cycle after
``rst_n`` is released. Each is then taken as soon as the logic behind the port
is ready, and never answered by anything from before the reset.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one register,
lane, port or queue, and the testbench run that shows it. A run prints each
case that it checks as a ``BENCH CASE`` line with its result.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Run
   * - A read and a write of one register in one transfer
     - Cannot happen. A transfer carries one access, a write if ``reg_we`` is
       high and a read if it is low.
     -
   * - A write and a read of one register back to back
     - A new request starts only after ``reg_ack`` has fallen, and an access
       is made in the ``clk`` domain before ``reg_ack`` rises. A read after a
       write returns the written value, and a read before it the old value.
     - ``test=registers``
   * - A register access while ``rst_n`` is low
     - Held, and completed after the reset. A write then acts on the reset
       values, and a read returns values from after the reset.
     - ``test=registers``, ``test=reset_min,seed=3``
   * - ``rst_n`` asserted during a register access
     - The access completes exactly once. If its answer has already crossed
       back it completes with its result from before the reset, else it is
       made again after the reset. A written register then holds the written
       value or its reset value, and a read returns the value from before or
       after the reset.
     - ``test=reset_core``, ``test=reset_min,seed=3``
   * - ``reg_rst_n`` during an access
     - The access is abandoned, and a write may or may not have taken effect.
       The port takes a new request from the second rising edge of
       ``reg_clk`` after the first one at which ``reg_rst_n`` is high, so a
       request raised in the first cycle is answered two ``reg_clk`` cycles
       later than in a running port. A new request never completes on the old
       acknowledgement. It waits until the core side has closed the old
       access. With ``clk`` running, the core side has closed the old access
       before the reset's minimum length ends, so the new request is answered
       within the timing table's limits, counted from the edge that takes it.
     - ``test=reset_reg``, ``test=reset_min,seed=3``
   * - ``rst_n`` and ``reg_rst_n`` together
     - As in the reset table. An access started after ``reg_rst_n`` ends
       completes once the core is out of reset. A write that both resets meet
       leaves its register at the written value or its reset value. An access
       abandoned by ``reg_rst_n`` is never made after a core reset that
       overlaps that ``reg_rst_n``, whether or not ``reg_clk`` runs.
     - ``test=reset_min,seed=3``, ``test=reset_reg``
   * - A ``STATUS`` W1C bit set by hardware and cleared by a write in the same
       cycle
     - Set wins, and the bit reads 1. Seen at the ports, a bit set after the
       write was answered reads 1, one set before the write was requested
       reads 0, and in between either holds.
     - ``test=malformed``
   * - A counter read while it counts
     - The value at one ``clk`` edge, within the read's window (Counters). All
       32 bits come from one cycle.
     - ``test=registers``, ``test=workload``
   * - A counter clear and an event in the same ``clk`` cycle
     - The counter keeps that cycle's events, so no event is lost or counted
       twice. Seen at the ports, the clear's window applies (Counters).
     - ``test=workload``, ``test=registers``
   * - A counter clear and a read of that counter
     - One transfer carries one access, so they come one after the other. A
       read after the clear, from the first ``reg_clk`` cycle after its
       ``reg_ack`` falls, returns what the clear kept up to the read's window.
       A read before it returns the count without the clear.
     - ``test=registers``, ``test=workload``
   * - ``rst_n`` during a counter clear, or released less than 8 ``clk``
       cycles before the ``reg_clk`` edge that takes it
     - The clear completes exactly once, as any access that meets ``rst_n``.
       The reset clears the counter too, and a clear made again after the
       reset removes what was counted since the release. The counter then
       holds no event from before the release of ``rst_n``, every event of
       the ``clk`` edges after ``reg_ack`` rises, and any of those in between.
     - ``test=reset_core``
   * - ``reg_rst_n`` during a counter clear
     - The clear is abandoned and may or may not take effect. If it does, it
       takes effect with the window of the ``reg_clk`` edge that took its
       request, so the counter holds either the count without the clear or
       the count that the window gives. A clear raised in the first
       ``reg_clk`` cycle after the release is taken from the second rising
       edge of ``reg_clk`` after the first one at which ``reg_rst_n`` is high,
       and its window applies at the edge that takes it.
     - ``test=reset_reg``
   * - A ``CTRL.lane_enable`` write while the router picks a lane
     - The pick uses the old or the new value. A frame whose first beat the
       port takes after the write's ``reg_ack`` has risen goes by the new
       value.
     - ``test=registers``
   * - A ``CTRL.lane_enable`` write that disables a lane loading or
       converting a brick
     - The brick completes on that lane. Later bricks go to enabled lanes.
     - ``test=edges``, ``test=malformed``, ``test=backpressure,seed=1``
   * - A frame's first beat while no enabled lane can take a brick, or no lane
       is enabled
     - ``s_axis_tready`` stays low until a lane can. A frame that has begun is
       never stopped, because a lane holds at most two bricks, so its header
       queue and buffers never fill.
     - ``test=busy``, ``test=registers``
   * - A frame's first beat while the deframer pads a short frame
     - ``s_axis_tready`` stays low until the padding has ended.
     - ``test=malformed``
   * - Two lanes of a partition with beats for one east port
     - While both lanes have beats waiting, their beats alternate. Each
       ``tid``'s beats stay in box order.
     - ``test=backpressure,seed=1``
   * - Two bricks with the same tag in flight
     - The tag is carried and not interpreted. Each brick is converted
       alone, on its own lane, and its beats are told apart by port,
       ``tid`` and order.
     - ``test=registers``
   * - ``tready`` low on an east port
     - Credits stop the partition, no beat is lost and none is sent twice.
     - ``test=backpressure,seed=1``
   * - A header's staging drain and a read of the same lane's header queue
     - The drain goes first. A read does not start while a drain into that
       queue is pending, and a drain that becomes ready during a read waits
       for the read's end. The partition receives each header as 31
       consecutive words. The ports cannot show the order, because a lane's
       next header is complete long before its queue is read again.
     - every run (each header reaches its brick intact)
   * - A read of a header that is still being written
     - Never. A header is read only once all 31 words are written.
     - every run

Reset cases
~~~~~~~~~~~

Each reset case that verification must cover has its run. Every run also checks
at each clock edge that no port transfers while its reset is asserted.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
   * - ``rst_n`` alone in mid-traffic, in a header, in the samples, during
       conversion and with beats held at the east ports
     - ``test=reset_core``
   * - ``reg_rst_n`` alone in mid-traffic, while a request waits, with
       ``reg_ack`` high and just before a request
     - ``test=reset_reg``
   * - A first header beat and a register access in the first ``clk`` cycle
       after ``rst_n`` ends
     - ``test=reset_core``, ``test=restart``
   * - A register access in the first ``reg_clk`` cycle after ``reg_rst_n``
       ends
     - ``test=reset_reg``, ``test=reset_min,seed=3``
   * - A counter clear in the first cycle after ``rst_n`` ends, and in the
       first ``reg_clk`` cycle after ``reg_rst_n`` ends
     - ``test=reset_core``, ``test=reset_reg``
   * - A counter clear met by ``rst_n``, and by ``reg_rst_n``, at the minimum
       length in every third ``clk`` cycle of its transfer, with frames
       flowing
     - ``test=reset_core``, ``test=reset_reg``
   * - Both resets at their minimum length from the start state, and alone
       and together from states left by random traffic
     - ``test=reset_min,seed=3``
   * - Each reset alone and both together at the minimum length, asserted in
       each ``clk`` cycle of a register transfer, from before the request to
       after ``reg_ack`` falls
     - ``test=reset_min,seed=3``
   * - ``clk`` stopped under ``rst_n`` in each ``clk`` cycle of a register
       transfer, from the request to ``reg_ack``, then ``reg_rst_n`` and a
       ``CTRL`` write or an ``ID`` read in the first ``reg_clk`` cycle after
       it ends, with ``clk`` started again 40 ``reg_clk`` cycles later
     - ``test=reset_min,seed=3``
   * - Power-up with ``reg_clk`` running and ``clk`` not yet started, and a
       ``CTRL`` write in the first ``reg_clk`` cycle after ``reg_rst_n`` ends
     - ``test=reset_core``
   * - Power-up with ``clk`` running and ``reg_clk`` not yet started, with
       frames flowing before ``reg_clk`` starts
     - ``test=reset_reg``
   * - ``reg_rst_n`` and ``rst_n`` together, 0.1 to 0.5 ``clk`` cycles after
       the ``reg_clk`` edge that takes a ``CTRL`` write, with ``reg_clk``
       stopped until frames have flowed after ``rst_n`` ends
     - ``test=reset_reg``
   * - ``rst_n`` at 14 positions in a frame, then the DMA's restart
     - ``test=restart``

The start state is unknown in the project's four-state simulator. Sign-off
runs the testbench from zeros on the RTL, and from three random starts and
from all ones on the netlists. The testbench cannot set the state inside the
block, so the states that random traffic leaves stand in for further random
starts. With the testbench of commit 268c724, the four reset runs also passed
from ten random starts of the simulator's two-state mode, and the other eight
runs from three.

Ports of vsc_slice
------------------

The partition registers every data and handshake port at its boundary, so the
top sees each of them one register away. ``clk``, ``scan_en`` and
``test_mode`` are not registered. Every port is on ``clk``. The budgets are the
outside's share, counted from the partition's mean clock arrival, and in
``shift`` every port gets 40% of 10 ns.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Meaning
     - Budget outside
   * - ``clk``
     - 1
     - in
     - Clock, at the middle of the north edge
     -
   * - ``rst_n``
     - 1
     - in
     - Synchronous reset from the top's distribution, active low, low for at
       least 16 cycles whenever the top's ``rst_n`` is
     - 275.8 ps
   * - ``smp_data``
     - 128
     - in
     - Sample beat, shared by the lanes
     - 275.8 ps
   * - ``smp_valid``
     - ``LANES``
     - in
     - Sample beat for lane ``l`` in bit ``l``, at most one bit high
     - 275.8 ps
   * - ``smp_last``
     - 1
     - in
     - With ``smp_valid``, the brick's 256th sample beat
     - 275.8 ps
   * - ``hdr_data``
     - ``32 * LANES``
     - in
     - Header word for lane ``l`` in bits ``32l + 31`` to ``32l``
     - 275.8 ps
   * - ``hdr_valid``
     - ``LANES``
     - in
     - Header word for lane ``l`` in bit ``l``
     - 275.8 ps
   * - ``hdr_credit``
     - ``LANES``
     - out
     - One-cycle pulse in bit ``l`` when lane ``l``'s preload slot empties
     - 275.8 ps
   * - ``lane_free``
     - ``LANES``
     - out
     - Lane ``l`` can take a brick, holding fewer than two. Low in reset.
     - 275.8 ps
   * - ``lane_busy``
     - ``LANES``
     - out
     - Lane ``l`` holds a brick or has voxels in flight
     - 275.8 ps
   * - ``vox_data``
     - 64
     - out
     - Output beat, as at the east port
     - 275.8 ps
   * - ``vox_id``
     - 1
     - out
     - Lane of the beat, becomes ``m<p>_axis_tid``
     - 275.8 ps
   * - ``vox_valid``
     - 1
     - out
     - A beat
     - 275.8 ps
   * - ``vox_last``
     - 1
     - out
     - Last beat of a brick within its ``vox_id``
     - 275.8 ps
   * - ``vox_single``
     - 1
     - out
     - The beat carries one voxel (the odd last voxel of a brick), so that
       the top counts voxels exactly
     - 275.8 ps
   * - ``vox_credit``
     - 1
     - in
     - One-cycle pulse for each beat that leaves the top's collector
     - 275.8 ps
   * - ``scan_en``
     - 1
     - in
     - Scan shift enable, through a buffer tree
     - 40% of the clock
   * - ``test_mode``
     - 1
     - in
     - Scan test, through a buffer tree. While high, the lanes' clock gates
       stay open.
     - 40% of the clock
   * - ``scan_in``
     - 4
     - in
     - Chain inputs
     - 40% of the clock
   * - ``scan_out``
     - 4
     - out
     - Chain outputs
     - 40% of the clock

Boundary flow control
~~~~~~~~~~~~~~~~~~~~~

Neither direction has a ready signal, since both sides register their
boundary. The partition may send a voxel beat only while it holds a credit. It
starts with 8 after reset, spends one for each beat with ``vox_valid`` and
gains one for each ``vox_credit`` pulse. The top may send a lane's header only
while it holds that lane's credit. It starts with one for each lane, spends it
on the header's 31 words (words 0 to 30, in order, in consecutive cycles with
``hdr_valid``) and regains it with the lane's ``hdr_credit`` pulse. The router
sends sample beats only to a lane that it picked while ``lane_free`` was high,
one beat a cycle at most, and never a lane's third brick. Header word 31 stays
in the top.
