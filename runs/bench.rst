First testbench runs
====================

The first full runs of the twelve testbench runs on the integrated RTL passed
nine. Workload, registers and busy failed the same way: the input register
took the first header beats of a frame that no lane could take, and the
stream then stopped inside the header.

::

    registers: s_axis_tready high at cycles 4764 to 4766 with every enabled
    lane holding two bricks; header beats 0 to 2 of tag 0x7f54 taken,
    tready low from beat 3

The deframer now keeps a frame count at the port and holds a frame's first
beat until the router can place the frame and any padding has ended. All
twelve runs then passed (``signoff run --only lock,design,bench`` at both
levels: PASS, 8.000 voxels per cycle, 31 cycles of latency).

The first mutation run then stopped before drawing a mutant, because the
workload failed on the RTL as the open synthesizer reads it:

::

    run test=workload does not pass on the RTL as Yosys reads it:
    m0 tid 0 tag 0x0000 beat 0: unknown tag

Replacing one module at a time by its synthesized form found the coordinate
unit. Its tag register was written through a variable part-select
(``buffer_tag[16*issue_buffer +: 16]``), which became a partly out-of-range
indexed select that the simulator reads as zero. Two plain writes give the
same logic in every tool, and the module then passed in synthesized form.
