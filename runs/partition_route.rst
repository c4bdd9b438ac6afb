Partition clock tree, routing and first sign-off
================================================

The partition went from placement to a routed, extracted layout in about two
minutes of flow time (``make final-slice``, 8 threads). The figures below are
the flow's own, at SS for setup and at FF and SS for hold.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Hold SS (ps)
     - Area (um2)
     - Notes
   * - Placement
     - -20.1
     - n/a
     - n/a
     - 23,127
     - 85,357 cells, SLVT 16.5%
   * - Clock tree
     - +7.9
     - +11.9
     - +27.8
     - 23,445
     - 540 clock buffers, 1,811 hold buffers
   * - Global route
     - +11.7
     - +12.0
     - +28.8
     - 23,549
     - no overflow after three extra passes
   * - Final, extracted
     - +11.8
     - +13.8
     - +32.6
     - 23,660
     - no router violation, 70.5% utilization

Three faults were found and fixed on the way. The first detailed route left 48
spacing violations on M1 to M3 between back-to-back macro pairs, which stood
12 nm apart after snapping; the pairs now keep at least 50 nm. The first final
stage read the SDC before extraction, so ``at_mean_arrival`` picked its
reference pin on cell delays alone and hold at FF read -26.0 ps; the stage
now extracts first, as sign-off does, and repairs on the extracted wires
(+14.2 ps). A clock-tree trial showed 80 inner tree pins over 60 ps at SS
because the tree builder's slew bound covers only the sinks, so the flow sets
a 50 ps clock-path transition and drives the register files' clock pins from
BUFx16f buffers of their own.

The first full sign-off (08:17 to 08:45, ``-j 4``) passed 18 checks, among
them slack, clocks, electrical, routing, DRC, LVS, coverage and mutants, and
failed eight on one fault:

::

    ERROR: Cannot add cell `\scan_enable_tree_1_0' because a signal with the
    same name was already created
    parasitics: 1306 of 96665 loaded nets have no or partial parasitics

The scan-enable tree named each buffer and its output net alike, which the
netlist reader refuses. The nets are now named apart, and the final stage
stops on any net named like a cell. The re-run of the affected checks then
passed all but the IR drop.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Result
   * - Setup slack, func SS
     - +14.8 ps
   * - Hold slack, func FF / SS / TT
     - +13.1 / +32.5 / +20.6 ps
   * - Setup slack, shift
     - +5.65 ns
   * - Port-register skew
     - 9.6 ps (limit 34.5)
   * - Clock slew at register pins, TT
     - 31.4 ps (limit 60)
   * - Mean clock arrival, SS
     - 328.7 ps
   * - DRC
     - 0 judged markers (38,022 in rules that stock blocks break too)
