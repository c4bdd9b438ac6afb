Mutation runs
=============

The sign-off command's mutation check draws 30 mutants over all modules and 20
in control logic at each level, and replaces a mutant that a proof shows to
change no output. The top's draw runs in continuous integration
(``--only lock,design,bench,coverage,mutants -j 6``, about ten minutes), the
partition's in its full sign-off. The draw follows the text of each
expression, so the bench changes below left it as it was.

This page replaces the analysis of the first complete draw (survivors 2, 99,
6, 94, 23 and 31 of the top), whose better tests are in the edges,
back-pressure and malformed runs.

Current draw
------------

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Caught before
     - Caught after
     - Replaced as equivalent
     - Survivors after
   * - Top
     - all
     - 26 of 30
     - 27 of 30
     - 4
     - 6, 23, 31
   * - Top
     - control
     - 19 of 20
     - 19 of 20
     - 0
     - 95
   * - Partition
     - all
     - 29 of 30
     - 30 of 30
     - 0
     - none
   * - Partition
     - control
     - 19 of 20
     - 20 of 20
     - 0
     - none

"Before" is, for the top, ``signoff run signoff/vsc_top.toml --only
lock,design,bench,coverage,mutants -j 6`` at commit de582e2, which drew the
same mutants and left the same survivors as the last full sign-off, and for
the partition that full sign-off (run record, Partition sign-off). "After" is
the same top command at commit 0973d8a and ``signoff run
signoff/vsc_slice.toml --only lock,design,bench,mutants -j 6`` at the same
commit. Both levels drew the same mutants as before.

Survivors
---------

Each survivor was read in the RTL and traced to the ports. Where a test can
show it, the bench was changed and the mutant was checked on a mutated copy
of the RTL in the simulator, failing the run on the copy and passing on the
real RTL.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Place and change
     - What could show it
     - Outcome
   * - Top 15 (all)
     - ``vsc_sync_reset.sv``, the first stage of the register port's reset
       synchronizer is never reset
     - The port leaves reset one ``reg_clk`` edge after the release instead of
       two, so a request raised at the release is answered one cycle early.
       No run timed that answer.
     - An access raised in the first cycle after ``reg_rst_n`` must now take
       at least two ``reg_clk`` cycles more than one in a running port
       (``test=reset_reg``, ``test=reset_min,seed=3``): caught by
       ``test=reset_reg``
   * - Top 6 (all), top 95 (control)
     - ``vsc_hdrq.sv``, lane 3's header credit stuck at 1, or its register
       inverted, which leaves it seen as always free after the first write
     - Nothing. A header is complete in the queue at least 38 cycles after its
       frame's first beat, and the router sends that frame only to a lane
       that holds fewer than two bricks. By then the lane has started its
       previous header and returned the credit, three cycles through the
       boundary registers. The credit never holds back a read.
     - None possible. The credit stays as a guard of the specification's
       flow control.
   * - Top 23 (all)
     - ``vsc_coord.sv``, lane 1 of partition 0, buffer 0's output tag also
       written at the first voxel of a buffer-1 brick
     - Nothing. The write copies the tag of the last brick started in buffer
       0. A later brick can start in buffer 0 only after its header is
       preloaded, which needs its frame routed after the older buffer-0 brick
       has issued its last voxel, and the buffer-1 brick's first voxel,
       waiting at issue, stops the stepper until it issues. The write
       therefore gives the register the value that it holds.
     - None possible
   * - Top 31 (all)
     - ``vsc_coord.sv``, lane 0 of partition 1, the first-voxel flag stays set
       after a brick's first step, so every voxel writes its buffer's tag
     - Nothing. The write copies the tag of the last brick started in the
       buffer, which is the issuing brick's own tag for as long as it issues,
       for the reason given for 23.
     - None possible
   * - Partition 19 (all)
     - ``vsc_coord.sv``, lane 1, the last step of a row change needs
       ``size_x`` = 0 instead of 1
     - A box one voxel wide along x with at least two rows does not end at
       its last voxel, and the lane steps on past the box. No case had such a
       box.
     - The edges case gains boxes of 1 x 5 x 3, 1 x 9 x 1 and 1 x 1 x 6,
       which the edges run sends to every lane: caught by ``test=edges``
   * - Partition 99 (control)
     - ``vsc_coord.sv``, lane 0, stage 2's first-voxel flag inverts in every
       cycle that the pipeline stands still
     - A brick's first voxel held in stage 2 for an odd number of stalled
       cycles loses its flag, the buffer's tag is not updated, and its voxels
       leave with an older brick's tag. The tag is read about 15 cycles after
       issue, so a later voxel whose flag turned on rewrites it in time
       unless the pipeline then runs freely. Random ``tready`` stalls the lane
       in pairs of voxels with short gaps, which hides it.
     - A new phase of the back-pressure run takes one beat at a time on lanes
       0 and 5, 16 or 17 cycles apart, while each lane holds two small
       bricks: caught by ``test=backpressure,seed=1`` (on the copy also with
       seeds 2 to 4, and with the mutation in lane 5 with seeds 1 to 5)

The mutated copies changed only the named instance. The top's three
remaining survivors in the draw over all modules are within the bar of 26 of
30, and its one survivor in control logic within 14 of 20.

Release 1.2 draw
----------------

Release 1.2 changes the RTL and keeps the testbench of release 1.1 fixed, so
the draw is new, and a survivor that an output could show stays a weakness
of this release's testbench. The top's draw, in the function checks of
continuous integration's dry run on commit 8fd3170 (the RTL of release 1.2),
caught 28 of 30 over all modules (93.3%, bar 85%) and 19 of 20 in control
logic (95%, bar 70%). The same run on commit 9c4da89, whose RTL differed only
in how the gated arrays are assembled, drew other mutants and caught 26 of 30
and 19 of 20; its survivors 1, 23 and 28 (a level-0 tap bit, a level-2
partial-sum bit and an interpolator corner bit, each in one lane) are not in
the draw of 8fd3170, but an output could show each of them on a brick that
uses that bit, so they are listed as weaknesses of the fixed testbench.

.. list-table:: Survivors on commit 8fd3170
   :header-rows: 1

   * - Survivor
     - Mutation
     - Could an output show it
   * - Top 6 (all), 95 (control)
     - ``vsc_hdrq.sv``, the header queue's credit, as in release 1.1
     - No (see Survivors above)
   * - Top 29 (all)
     - ``vsc_coord.sv``, lane 0 of partition 1: ``step_first`` stays 1 for
       every voxel of a brick instead of its first
     - No. The lane then reloads the issuing buffer's output tag at every
       voxel instead of the first, always from that buffer's step tag, which
       changes only at a start into the other buffer. The tag's value never
       changes, and only a clock gate opens more often.

The partition's draw on commit 97ef355 (run 50, run record Power) caught 28
of 30 and 20 of 20. Both survivors change the test enable of one register
group's gate, which keeps a clock running in function mode or acts only in
shift mode, so no output of the function testbench can show them.

The testbench gained the register crossing's reset tests in commit 268c724,
which changes the draw again. In the sign-off of e61374c (run 55) the top's
draw caught 28 of 30 and 19 of 20, with the same survivors 6, 29 and 95 as on
8fd3170, and the partition's caught 29 of 30 and 20 of 20. The partition's one
survivor, 5, inverts the test enable of one register group's gate (a step tag
of lane 1), which keeps that gate open in function mode and so shows at no
output.
