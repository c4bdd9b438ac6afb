Design review
=============

The architecture was reviewed against the requirements before design work
began, by working concrete cases through it (R1 to R11). A second review of
the specification found S1 to S3, and integration and sign-off found P1 to
P4. Each fault below was fixed in the specification, and no requirement was
eased. The last column gives the result of the covering test or run on the
RTL as it now stands.

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Run
   * - R1
     - One input stream brings a brick every 264 cycles, so a brick of V voxels
       gives at most V / 264 voxels per cycle. A near-field brick of about 190
       voxels gives 0.72.
     - High
     - The rate is stated as min(8, V / 264), with far-field and near-field
       cases and the volume rate (specification, Throughput and latency).
     - ``test=workload`` (``FIGURE voxels_per_cycle``), ``test=nearfield``
       (rate against V / 264)
     - passed: 8.000 voxels per cycle, near-field rate within 0.1% of V / 264
   * - R2
     - Coarse levels are brick-local. A voxel at x = 6.0 on the pair (1, 2)
       needs level-2 sample X = 2, from beams 8 to 11, outside the brick.
     - High
     - Valid regions per level, the box inside the coarsest level's region,
       taps clamped to the nearest valid sample.
     - The reference model's unit tests, ``test=edges``
     - passed
   * - R3
     - A brick sent to a lane that is still converting waits about 1,900
       cycles, far past 40.
     - Medium
     - The router picks an idle lane first, and the 40-cycle bound applies to
       a brick that reaches one.
     - ``test=latency`` (``FIGURE latency_cycles``), ``test=busy``
     - passed: 32 cycles worst
   * - R4
     - The single-port header queue takes one word a cycle, so a 32-word
       header in 8 beats stalls the stream 24 cycles (288 cycles a brick).
     - Medium
     - A 32-word staging buffer drains into the queue during the sample
       beats, and drains go before queue reads.
     - ``test=workload`` (264 beats a frame, no ``s_axis_tready`` drop inside
       a frame)
     - passed: no ``s_axis_tready`` drop inside a frame in the near-field run
   * - R5
     - Two lanes share a stream, so ``tlast`` alone puts beats of two bricks
       in one packet.
     - Medium
     - Each east port carries ``tid``, and ``tlast`` ends a brick within its
       ``tid``.
     - Every bench run checks framing per ``tid``
     - passed
   * - R6
     - With ready registered on both sides of the boundary, a beat is lost
       when ready falls and repeated when it rises. A credit loop through
       four registers with a 2-entry slice halves the rate.
     - High
     - Credits on ``vox_*`` and ``hdr_*``, with the receiver holding the round
       trip (8 beats in the collector).
     - ``test=backpressure,seed=1``
     - passed
   * - R7
     - With synchronous resets behind a synchronizer, ``s_axis_tready`` falls
       two cycles after ``rst_n`` asserts, so beats are taken during reset,
       and the port reopens before the lanes leave reset.
     - High
     - Both synchronizer stages are cleared asynchronously and the
       synchronizer's output gates each port handshake, ``s_axis_tready``
       waits for every lane to be free, and each reset has a stated minimum
       length.
     - ``test=reset_core``, ``test=reset_reg``, ``test=reset_min,seed=3``
     - passed
   * - R8
     - An idle lane's clock gate is closed in reset, so its synchronous reset
       never reaches its registers.
     - High
     - The gate is forced open while the lane's reset is asserted.
     - Four-state simulation after reset, with every lane idle
       (``make check-xprop``)
     - passed: no control output unknown in 400 idle cycles
   * - R9
     - A header-only frame leaves a lane's loading buffer incomplete, and the
       lane never swaps again.
     - Medium
     - The deframer enforces 8 + 256 beats (pads, drops, flags). An empty box
       is defined.
     - ``test=malformed``
     - passed
   * - R10
     - A boundary register on ``scan_en`` makes the partition shift a cycle
       late, losing a bit at the first shift.
     - Medium
     - ``clk``, ``scan_en`` and ``test_mode`` are not registered at the
       boundary, and ``scan_en`` has a buffer tree.
     - Scan shift simulation through every chain (``make check-scan``,
       ``make check-scan-final``)
     - passed on the placed and the final layouts of both levels: four
       partition chains of 4,894 and 4,895 flops, three top chains of 1,770,
       1,770 and 1,771 on ``clk`` and one of 61 on ``reg_clk``
   * - R11
     - With the partition's clock pin on its west edge, its east registers sit
       372 um down the tree, and a 40% output budget leaves about 133 ps of
       insertion.
     - Medium
     - The clock pin moves to the middle of the north edge, fed by an M7
       trunk, and the partition's budgets follow from its insertion.
     - Flat timing, sign-off port skew and slack at both levels
     - passed: port skew 14.0 ps in the partition and 13.0 ps in the top
       against 34.5 ps; flat timing meets in both modes (setup +13.6 ps
       at SS, hold +3.8 ps at FF)
   * - S1
     - The header had no mixed second differences, so coordinates went wrong
       away from the box axes. For u = atan(x / z) / 0.01 rad with the origin
       at x = 0, z = 200, the voxel at x = 12, z = 224 stepped to 6.00 beams
       against a true 5.35, an error of 0.65. With the mixed ``xz`` term the
       error is 0.07.
     - High
     - Ten terms for each coordinate, 30 words, with the tag and box in word
       0 and the origin in word 31.
     - The reference model's geometry unit test, every bench run
     - passed: stepped error 0.07 beam with the term, 0.65 without
   * - S2
     - After a core reset in mid-brick, the rest of the brick was taken as a
       header.
     - High
     - The DMA abandons its frame when ``rst_n`` asserts, and its next beat is
       a header (interface specification, Input stream).
     - ``test=restart``, ``test=reset_core``
     - passed
   * - S3
     - The rate, taken only while every lane converts, hid the gaps at brick
       changes. Two lost cycles a change give 7.99, and a 32-word header read
       over a 32-bit bus as well gives 7.88.
     - Medium
     - The next brick's first read follows the last with no empty cycle (the
       header is preloaded, the buffer select travels with the address), and
       the rate is measured over several bricks per lane with every gap
       counted.
     - ``test=workload``
     - passed: 8.000 voxels per cycle
   * - P1
     - The input register took the first header beats of a frame that no lane
       could take, and the stream then stopped inside the header, against the
       interface specification's rule for ``s_axis_tready``.
     - Medium
     - A frame count at the port holds a frame's first beat until the router
       can place it and any padding has ended.
     - ``test=workload``, ``test=registers``, ``test=busy``
     - passed
   * - P2
     - The lane's last blend sum fed the output FIFO with no register, about
       130 um away for lane 1, and failed by 59 ps at placement.
     - Medium
     - A register before the FIFO push, one cycle of latency (32 of 40).
     - Partition placement and sign-off slack
     - placement met
   * - P3
     - A variable part-select write of the tag register became an
       out-of-range select in the open synthesizer's netlist, so the mutation
       runs lost the tag of buffer 1.
     - Low
     - Two plain writes, the same logic in every tool.
     - Mutation check of the sign-off command
     - passed
   * - P4
     - Each reset synchronizer's first stage also gated the port handshakes,
       so a metastable first stage at the release could reach
       ``s_axis_tready``, ``m<p>_axis_tvalid`` and ``reg_ack``. The test-mode
       reset bypass, folded by synthesis into a gate with a consensus term,
       also left the raw ``rst_n`` on the reset distribution register in
       ``func``.
     - Medium
     - Both stages take the asynchronous clear and the synchronizer's output
       gates the handshakes. The bypass was removed.
     - Crossing check of the top's sign-off, reset runs of the bench
     - passed: the top's crossing check lists six reset crossings, all
       of this form, and the reset runs pass

Release 1.1
-----------

Release 1.1 makes the three event counters clearable by a write, as an ECO on
the routed top. The change was reviewed in the same way before it was made,
against the specification, the register RTL and the sign-off command's notes
on ECOs. Two faults were shown, and both were fixed before the RTL patch and
the ECO script were written.

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Run
   * - E1
     - The counters take a port event three ``clk`` cycles after it (the
       collector's flag, ``voxels_q``, ``voxel_sum``, then the counter), and
       the request crosses a synchronizer. A testbench written to a two-cycle
       boundary expects 8 voxels fewer than the RTL reads for a clear of
       ``VOXELS_OUT`` while all four east ports send every cycle, and up to 4
       fewer in ``BRICKS_DONE``.
     - Medium
     - The interface specification (Counters) states the boundary as a window
       around the ``reg_clk`` edge R that takes the request: with F the first
       ``clk`` edge at or after R, the events before F are cleared, those of
       F all go one way, and those from F + 1 on are counted.
     - ``test=workload`` (a clear of each counter at the full rate, the
       request stepped through a ``clk`` period in 16 steps, and clears of
       ``BRICKS_IN`` and ``BRICKS_DONE`` aimed at an event at F - 1, F and
       F + 1),
       ``test=registers`` (a clear of each counter against one event on every
       edge from F - 2 to F + 2), ``test=reset_core``, ``test=reset_reg``
     - passed, every counter read checked against the window
   * - E2
     - Copying the changed registers' whole fan-in cones into the routed top
       rebuilds the three 32-bit adders and their reset gating (300 to 450
       cells) and sweeps the old ones with their repair buffers, among them
       those on ``brick_in`` from the router 40 um south and on the sums from
       the channels, up to 140 um east.
     - Medium
     - The edit is made at the counters' D inputs: a clear gate a bit, the
       decode, and the ID bits behind the read value's D inputs. No cell is
       removed, and repair touches only the new cells. The goals bound the
       cells added at twice the edit's own count.
     - The ECO's sign-off: [frozen] with no exception, the cells and nets
       goals, both equivalence checks against the patched RTL, slack at every
       corner in both modes
     - see the run record ECO

Release 1.2
-----------

Release 1.2 takes power back from both levels with clock gates below each
lane's gate and with sample-bus copies that hold their data between beats.
The change was reviewed against the specification before the RTL was changed.
Four faults were shown and the specification was fixed. They keep the IDs P1
to P4 of that review, which are not the integration findings of the same
names above.

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Run
   * - P1
     - A second-level gate added as one more stage of the tree: the
       partition's clock pin to its registers goes from 364.4 ps to about
       407.5 ps at SS, late-derated (an LVT gate of about 43 ps), against
       400 ps. The ungated registers are then balanced up to it, the whole
       partition's insertion rises, the top's tree clocks the collectors
       about 30 ps later at TT, and the +2.4 ps hold on ``m<p>_axis_tready``
       goes negative.
     - Serious
     - The tree stage makes each group's gate an ICGx4 in SLVT, so that a
       gated subtree is no slower than the rest of its lane's tree, and
       places the partition's pins where release 1.1 has them. The lanes'
       trees come out shallower than in release 1.1, and the top balances
       against the partition's views. Splitting the
       gates into leaf copies was tried and dropped, since the equivalence
       proof could not pair the copies (run record Register-group clock
       gates).
     - The partition's clock latency in ``make check-targets`` at SS, the
       top's hold at every corner against release 1.1's, flat timing across
       both levels
     - partition: latest arrival 331.2 ps at SS, 22 to 30 ps earlier than
       release 1.1's (run 52); top: setup +2.2 ps and hold +10.2 ps in the
       sign-off of a top on an equally early partition (run 51), against
       +17.7 and +2.4 ps in release 1.1; flat timing not yet run
   * - P2
     - Holding the whole sample bus between beats: partition 0's copy keeps
       ``valid`` and ``last`` of beat 255 after its brick, so lane 0 takes
       beat 255 again every cycle, writes level 0 into the swapped buffer,
       completes the brick again, never closes its gate, and the next
       brick's voxels are wrong.
     - Serious
     - Only the 128 data bits hold. Every valid, ``last`` and other
       one-cycle flag loads every cycle and is zero without a beat.
     - The testbench's workload, back-pressure and restart runs with bricks
       for alternate partitions, gate-level simulation of the synthesized
       and final netlists
     - locked bench 16 of 16 on the changed RTL; gate-level simulation 24
       of 24 on the synthesized and final netlists of a top with the gated
       partition (run 48); on release 1.2's final netlists it comes with
       their sign-off
   * - P3
     - The testbench that stays fixed for this release was not named. The
       bench of release 1.0 on the changed RTL lacks the full-rate clear
       runs and fails on ``ID`` 0x56534302 and on write-clear counters, and a
       fixed bench could not be mended.
     - Serious
     - The fixed bench is release 1.1's, with its patch, and its vectors.
       The first change folds release 1.1's RTL patch into the RTL. The
       reference model holds no register state and needs no change.
     - ``signoff run signoff/vsc_top.toml --only lock,design,bench`` on the
       folded RTL
     - passed: design 14 of 14, bench 16 of 16, 8.000 voxels per cycle,
       32 cycles
   * - P4
     - Gating the partition's boundary input register makes its enable a
       path from the ``smp_valid`` port to a gate inside the partition,
       against the rule that every partition input is registered at its
       boundary and against the port budgets derived from it.
     - Minor
     - The boundary register stays ungated. Its D pins stop toggling once
       the top's copy holds. The far lane's input register is gated on the
       registered valid.
     - The partition's port budgets in sign-off, and the early checks on the
       placed partition
     - passed: early checks in continuous integration of 9c4da89, and the
       partition's clocks, sdc and constrained checks in run 50

The IR split (0.75% in the partition, 1.75% in the top) was settled by the
sign-off runs. The partition's share was the tighter one, and it was met only
after the register files' clock buffers moved onto the strap pairs (run
record, Partition IR drop): 0.48% and 0.62% in the partition, 0.65% and 1.52%
in the top, on VDD and VSS.
