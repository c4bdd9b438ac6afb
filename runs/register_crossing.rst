Register crossing with a clock stopped under its reset
======================================================

The register port's request and acknowledge levels cross between ``reg_clk``
and ``clk`` through two-stage synchronizers. Each side cleared its own level
only by a synchronous reset, so a side whose clock was stopped, or not yet
started, under its reset kept the level of its last access, or its power-up
value, and the other side read it as true. Both resets may overlap in any
order, and the minimum length of ``rst_n`` counts cycles of a running ``clk``,
so ``clk`` may well be stopped under ``rst_n``, as at power-up before the
core's PLL locks.

Two faults followed:

- The register side, fresh from ``reg_rst_n``, starts a request when
  ``ack_sync`` is low. That was only its synchronizer's reset value. Two
  ``reg_clk`` cycles later the core side's stale ``reply`` arrived,
  ``reg_ack`` rose about 5 ``reg_clk`` cycles after the request with ``clk``
  stopped and ``rst_n`` low, and the write was lost (``CTRL`` read 0xFF).
- With ``reg_clk`` stopped under ``reg_rst_n``, the register side's
  ``request`` and its held address and data crossed into a core that was
  running, which made the access. A CTRL write raised just before both resets
  was made after the core's reset.

The fix masks each level with its own side's reset synchronizer output,
``request && reg_sync_n`` and ``reply && core_sync_n``. Both outputs clear at
once as their port reset asserts, so each side shows the other no access from
then on, with its clock running or not. The held address, data and read value
are taken only after a synchronized level, so they need nothing more. The
flops stay synchronous and scannable. An asynchronous clear on ``reply``
driven by ``core_sync_n`` would not do in the two-state simulation, since a
net that powers up already low gives the clear no edge.

Masking makes each synchronizer output a crossing of its own into the other
clock, at the first stage of the handshake synchronizer there. The crossings
check of the new top layout found both unlisted::

    fail unlisted/func: 2 crossings with no [[crossing]] entry: u_core_reset.sync_n (clk)
         to u_regs.u_ack_sync.first_stage (reg_clk), u_reg_reset.sync_n (reg_clk) to
         u_regs.u_request_sync.first_stage (clk)

They are listed as reset crossings, and the handshake entry names both outputs
as gates. The check then passed.

Testbench
---------

Three tests went into the reset runs, each a stated case. The old RTL is the
parent of commit a6a907a, run from a scratch copy of the tree.

.. list-table::
   :header-rows: 1

   * - Case and run
     - Old RTL
     - With the fix
   * - ``clk`` stopped under ``rst_n`` in each of the 74 ``clk`` cycles of a
       STATUS read, then ``reg_rst_n`` and a CTRL write, and again with an ID
       read (``test=reset_min,seed=3``)
     - fails at 43 of 74 stop points with the write (cycles 14 to 56) and 42
       with the read, in sign-off's bench and from 10 of 10 random two-state
       starts
     - passes, in sign-off's bench and from 10 random two-state starts
   * - Power-up with ``reg_clk`` running and ``clk`` not yet started, a CTRL
       write in the first ``reg_clk`` cycle after ``reg_rst_n`` ends
       (``test=reset_core``)
     - passes from zeros, fails from 5 of 10 random two-state starts
       (``reg_ack`` before ``clk`` started, CTRL 0xFF)
     - passes from zeros and from 10 random two-state starts
   * - Both resets 0.1, 0.3 and 0.5 ``clk`` cycles after the ``reg_clk`` edge
       that takes a CTRL write, ``reg_clk`` stopped until frames have flowed
       (``test=reset_reg``)
     - fails at 3 of 3 stop points (CTRL reads the written 0x3C, 0xC3,
       0x5A), in sign-off's bench and from 5 of 5 random starts
     - passes, in sign-off's bench and from 10 random two-state starts

A fourth test, the power-up with ``clk`` running and ``reg_clk`` not yet
started (at the start of ``test=reset_reg``), checks the random power-up
itself. It passed on the old RTL too: it shows the fault only if the register
side powers up holding a write to a mapped register with a value that differs
from the register's, about one start in 260,000. Started in that state by a
scratch copy of the testbench that forces it (which the committed testbench
may not do), it failed on the old RTL and passed on the fix, from 5 seeds
each. The third test above is the deterministic test of the same fault.

The twelve runs took 28.5 s together in sign-off's bench before these tests
and 37.3 s after, on a lightly loaded machine, against the 40 s that the
command asks for. The bench's watchdog counts ``clk`` cycles, so it cannot fire
while ``clk`` is stopped. Each wait in the new phases is bounded by counted
``reg_clk`` edges instead.

Scan chains
-----------

The top's scan keep-out pattern ``*.first_stage$*`` matched the request and
acknowledge synchronizers' first stages, which belong to no reset
synchronizer, so 8 flops stayed off the chains where the full-scan rule
exempts 6. The floorplan check took its exemptions from the
same list and could not see it. Now the list names only the reset
synchronizers' stages, and the check takes its exemptions from the rule, the
two stages of each ``vsc_sync_reset`` instance in the level's RTL. The
stitcher puts each handshake first stage just ahead of its second stage, so
that in every mode it feeds that flop alone and no chain ends on it. Its walk
to the second stage first stopped at the NOR gate that synthesis makes of the
second stage's synchronous reset::

    Error: 6_scan_stitch.tcl, 21 scan: first stage u_regs.u_request_sync.first_stage$_DFF_P_
           also drives _28227_/A

and now follows gates up to four levels, failing on any other flop, clock gate
or block in the cone.

.. list-table::
   :header-rows: 1

   * - Top chains
     - Before
     - After
   * - ``clk`` (16 to 18)
     - 1,770 each
     - 1,770, 1,770 and 1,771
   * - ``reg_clk`` (19)
     - 60
     - 61
   * - Flops off the chains
     - 8
     - 6 (``u_core_reset``, ``u_reg_reset`` and ``u_east_reset``, two stages
       each)

``make check-top`` passed (2,509 items, 6 flops outside scan against 6 reset
synchronizer stages in the RTL), and the scan shift simulation of both final
layouts checked every one of the 20 chains with no wrong bit. On a copy of
the placed top's DEF in which ``u_regs.u_request_sync.first_stage`` was made a
plain flop again, the check failed as it must::

    check: 7 flops outside scan, 6 reset synchronizer stages in the RTL
    check: FAIL 1 flops outside scan that are no reset synchronizer stage,
           such as ['u_regs.u_request_sync.first_stage$_DFF_P_']

The check's rule that no chain ends on a synchronizer's first stage knows a
reset synchronizer's first stage by its cell, which is the only flop with an
asynchronous reset, and a handshake first stage by its name, the first stage
of each ``vsc_sync`` instance in the level's RTL. The name rule passed on the
placed top of run 55 (2,509 items, 2 level synchronizer first stages in the
RTL) and on the placed partition (1,256 items, none). On a copy of the placed
top's DEF in which the last flop of chain 19 (``u_regs.hold_addr[1]``) and
``u_regs.u_ack_sync.first_stage`` swapped names, it failed as it must, where
the cell rule alone had passed the same copy::

    check: FAIL chain scan_in[19] ends on a synchronizer's first stage
    check: 2508 passed, 1 failed

Sign-off
--------

The top was laid out once with both changes, and ``make signoff`` of commit
e61374c (run 55) signed off both levels with every own check passing. The
partition did not change, and its sign-off gave the figures of run 53 again.
A clean clone's continuous integration run of the same commit (run 56)
rebuilt both levels with byte-identical DEFs.

.. list-table::
   :header-rows: 1

   * - Top, sign-off
     - Release 1.1 (closure run of 0117f4f)
     - Run 55
   * - Setup, SS
     - +17.7 ps
     - +6.9 ps (``m1_axis_tready`` to ``g_part[1].u_collector.count[2]``)
   * - Hold, TT / SS / FF
     - +2.4 / +4.0 / +4.7 ps
     - +7.8 / +8.1 / +7.1 ps (``m3_axis_tready`` to ``g_part[3].u_collector.count[2]``)
   * - Flat setup and hold
     - +13.5 ps, +4.0 / +4.7 ps
     - +6.9 ps, +8.1 / +7.1 ps
   * - Clock across a partition's edge
     - 49.4 ps
     - 50.4 ps, none of 1,092 paths over 60 ps
   * - IR drop, VDD / VSS
     - 0.66% / 1.52%
     - 0.58% / 1.22%
   * - Power on the workload, block
     - 620.5 mW
     - 502.7 mW
   * - Crossings
     - 
     - 8 of 8 items, the two reset crossings listed

Both the worst setup and the worst hold of the top sit on the collectors'
``m<p>_axis_tready`` paths, as in release 1.1. Setup lost 10.8 ps against
release 1.1 and hold gained 2.4 to 5.4 ps, because the partition's insertion
is about 30 ps earlier in release 1.2 and the top's tree, balanced against it,
moves the collectors' gated clock with it (run record Register-group clock
gates, where run 51 read +2.2 ps setup on an earlier partition). The register
crossing's change adds a gate on each handshake level and moves no path near
these margins. The crossing's own paths are bounded by the SDC's maximum delay between the
clocks and passed.

``signoff run --release`` on commit b4421d9, which adds run 55's records to
e61374c, then passed in the same folder at both levels (run 57): 29 checks at
``vsc_slice`` and 30 at ``vsc_top``, lock and record included.
