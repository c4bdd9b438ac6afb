Top sign-off
============

First full run
--------------

The top's first full sign-off ran on the layout of commit 3f903f2. Slack,
clocks, IR drop, routing, LVS and the gate-level runs passed, and the run was
stopped in its DRC step once two checks had failed:

::

    FAIL  structure  fail unread_input: 24 unread inputs not listed under
          [[allow]] what = "unread_input": reg_wdata[10], reg_wdata[11], ...
    FAIL  crossings  fail reset/rst_n: stage 1 of 2 (u_core_reset.first_n) must
          feed one flip-flop of its own clock and nothing else, and feeds
          s_axis_tready, u_core_reset.second_n, u_deframer.in_valid and 13 more
          rst_n to reset_stage_n: stage 1 of 2 (reset_stage_n) ...
          fail unlisted/func: 155 crossings with no [[crossing]] entry

The reset finding was a real fault (design review P4). Each synchronizer's
first stage gated the port handshakes directly, so a first stage that went
metastable at the release could reach ``s_axis_tready``,
``m<p>_axis_tvalid`` or ``reg_ack``. The test-mode reset bypass also left
``rst_n`` on the input of the reset distribution register in ``func``,
because synthesis had folded the bypass mux into an OA222 with a consensus
term whose arc from the port stays live under case analysis. Both stages of
each synchronizer now take the asynchronous clear, the synchronizer's output
gates the handshakes, and the bypass is gone. The other items were listings:
the register port's handshake and held data, the scan inputs that pass into
the partitions in ``func``, and the write bits 31:8 that no register keeps.

The new netlist placed differently, and the top ended at +18.2 ps setup and
-2.1 ps hold in the flow, on the collectors' ``m<p>_axis_tready`` paths. These
paths must take between about 110 and 200 ps at SS, so the routed repair's
hold margin went from 3 to 8 ps (commit 70b0b27).

Second full run
---------------

``signoff run signoff/vsc_top.toml -j 4 --record`` on the layout of commit
70b0b27 took 70 minutes, 57 of them in the DRC deck's 356 windows. Every check
but ``levels`` passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - Setup +13.6 ps at SS (``s_axis_tdata[123]`` to the deframer's input
       register), hold +3.8 ps at FF (``m0_axis_tready`` to a collector
       count)
   * - clocks
     - Port skew 13.0 ps at SS against 34.5 ps, clock slew 37.4 ps at TT
   * - ir
     - 0.65% on VDD (4.54 mV) and 1.52% on VSS (10.6 mV, at ``u_slice2``),
       against 1.75%
   * - power
     - 617.6 mW for the block on the workload at TT
   * - crossings
     - Six reset crossings, the register handshake, 105 and 32 qualified
       crossings and the 16 scan inputs, none unlisted
   * - rtl, equiv
     - 5,386 registers and 302 outputs proved equal to the RTL
   * - drc, lvs, routing
     - 258 deck rules clean, no open or short, 534 ports on their nets
   * - bench, gatesim, coverage, mutants, goals
     - Twelve runs pass on the RTL and both netlists; 99.7% of lines and
       98.5% of branches; 26 of 30 mutants and 19 of 20 in control logic
       caught; 8.000 voxels per cycle and 32 cycles of latency

::

    FAIL  levels  fail vsc_slice: build/signoff/vsc_slice/report.json says OPEN,
          but changed since: rtl/vsc_sync_reset.sv, rtl/vsc_deframer.sv, ...
    figures: synth_cells=16500 power_mw=617.57 setup_slack_ns=0.013574
      hold_slack_ns=0.003815 timed_endpoints=24426 exceptions=12

``levels`` failed because the partition's last run predates the RTL change,
although none of the partition's own files changed. The partition's full run
was repeated on the same commit with the same result (SIGNOFF OPEN, 26 checks
passed, open only on its pending ``design`` row), and ``signoff run
signoff/vsc_top.toml --only levels`` then read:

::

    OPEN  levels  fail vsc_slice: build/signoff/vsc_slice/report.json says OPEN
          [open: listed at the block's level]

So the top, too, is held open only by the partition's pending row. Flat timing
across both levels (``make check-flat``) meets in all four sessions with the
same worst figures: setup +13.6 ps at SS and hold +3.8 ps at FF.
