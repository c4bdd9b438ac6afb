Partition sign-off
==================

The partition was rebuilt from a clean build folder at commit 3f903f2
(``make flow-ci``, about 12 minutes on 8 threads) and signed off in full
(``signoff run signoff/vsc_slice.toml -j 4 --record``, 45 minutes). The
verdict is SIGNOFF OPEN: 26 checks passed, and the only open item is the
pending ``design`` row. The row blamed the command for reading the
partition's own parameter list as an override. The cause was in the
project's design description instead: its testbench file list named the
partition's own RTL a second time, which the top's description does not do.
With the testbench list holding only the files outside the partition (the
top's RTL and the testbench), ``signoff run --only design`` passes all 14
items, so the row and the project's stand-in script were removed. The run's
figures are in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - Setup +14.5 ps at SS in ``func`` (``fraction_u`` to ``x_product_low``
       in lane 0's interpolator), hold +13.5 ps at FF, every mode and
       corner met
   * - clocks
     - Port skew 14.0 ps at SS against 34.5 ps, clock slew 31.4 ps at TT
       against 60 ps
   * - electrical
     - No slew, capacitance or fanout over its limit; worst slew 310.7 ps
       at a lane clock gate's SE pin against 320 ps
   * - power
     - 145.4 mW on the workload at TT, 100% of pins annotated
   * - ir
     - 0.48% on VDD (3.38 mV) and 0.62% on VSS (4.33 mV), against 0.75%
   * - rtl, equiv
     - 19,605 registers and 74 outputs proved equal to the RTL, 19,581 to
       the synthesized netlist
   * - gatesim
     - The twelve runs pass on the synthesized and the final netlist from
       three random starts and from all ones
   * - routing, drc, lvs
     - No open, short or rule violation; 258 deck rules clean; every port
       on its net
   * - bench, coverage, mutants
     - Twelve runs pass with the partition at ``dut.u_slice0`` of the top
       bench; 100% of its lines and branches covered; 29 of 30 mutants and
       19 of 20 in control logic caught

The flow's own final figures on the same layout were +8.3 ps setup at SS and
+13.7 ps hold at FF. Sign-off reads setup 6 ps better, because its port
budgets count from the mean clock arrival on its own extraction.

::

    SIGNOFF OPEN vsc_slice (not signed off): 26 passed; open: design;
      not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: synth_cells=76837 cell_area_um2=14365 power_mw=145.42
      setup_slack_ns=0.014475 hold_slack_ns=0.013499 timed_endpoints=84876

Not run here: flat timing with the top (``make check-flat``), which needs the
top's sign-off exports.
