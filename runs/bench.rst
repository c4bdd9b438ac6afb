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

Reset and meeting cases
=======================

The reset runs were extended so that every reset case of the specification
has its own check, and the registers, malformed and back-pressure runs gained
the places where requests meet at the ports (interface specification, Where
requests meet). Each run now prints every case that it checks as a
``BENCH CASE`` line. The number of runs stays at twelve, the most that the
sign-off command takes.

::

    BENCH CASE rst_n alone at beat 137 of a frame (samples): passed, 19 cycles, ...
    BENCH CASE reg_rst_n at the minimum length in each clk cycle of a register
      transfer: passed, 123 positions: 50 accesses completed, 73 abandoned, 56 writes kept; ...
    BENCH CASE a CTRL write during the router's pick: passed, 24 first header beats
      a clk cycle apart against the write, 8 picks used the old lane_enable and 16 the new, ...

No new case failed on the RTL. The four reset runs also passed from three
random start states in the simulator's two-state mode, which the sign-off
command's RTL runs do not give (they start from zeros). Two faults of the bench itself turned up on
the way. The sweep asserted ``rst_n`` at times that could fall on a ``clk``
edge, where the bench's own port check read ``s_axis_tready`` before the
reset had acted, and one run under the sign-off simulator failed on that. The
sweep now asserts each reset between the edges of both clocks. The check that
a request raised at the release of ``reg_rst_n`` waits for the synchronizer
read the release time from an always block that raced the request, so under
the sign-off simulator it did not run, and mutant 15 of the top survived it
(run record, Mutation runs). The bench now sets the release time where it
releases the reset.

The runs under the sign-off simulator, from the top's function check
(``signoff run signoff/vsc_top.toml --only lock,design,bench,coverage,mutants
-j 6``) before the changes (commit de582e2) and after them (commit 0973d8a):

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated before (us)
     - Simulated after (us)
     - Wall time before (s)
     - Wall time after (s)
   * - ``test=workload``
     - 27
     - 27
     - 1.05
     - 0.56
   * - ``test=latency``
     - 16
     - 16
     - 0.27
     - 0.15
   * - ``test=backpressure,seed=1``
     - 24
     - 37
     - 0.45
     - 0.72
   * - ``test=nearfield``
     - 5
     - 5
     - 0.12
     - 0.09
   * - ``test=malformed``
     - 5
     - 14
     - 0.10
     - 0.21
   * - ``test=edges``
     - 66
     - 70
     - 1.17
     - 0.74
   * - ``test=reset_core``
     - 4
     - 10
     - 0.08
     - 0.20
   * - ``test=reset_reg``
     - 6
     - 6
     - 0.17
     - 0.11
   * - ``test=reset_min,seed=3``
     - 19
     - 101
     - 0.38
     - 0.81
   * - ``test=registers``
     - 10
     - 23
     - 0.17
     - 0.36
   * - ``test=busy``
     - 14
     - 14
     - 0.45
     - 0.37
   * - ``test=restart``
     - 8
     - 8
     - 0.16
     - 0.15
   * - All runs
     - 204
     - 331
     - 4.57
     - 4.46

The wall times vary by a factor of two with the machine's load, so the
simulated time is the measure of the change. The whole function check took
676 s before and 618 s after (670 s in a first run after, with the race still
in the bench), almost all of it the mutation check, so the longer runs did not
lengthen continuous integration.
