Runs
====

Every run that decided something, newest last. Slack is at the SS corner
(0.63 V, 100 C) in func mode with 5% OCV and 20 ps uncertainty, from the
flow's own reports; sign-off figures are marked as such. Placed figures use
ideal clocks and placement parasitics, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - 1
     - vsc_slice
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 76,196 cells, 11,742 um2 of cells
     - `First synthesis <synthesis.rst>`_
   * - 2
     - vsc_top
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16,044 cells with the 12 blocks
     - `First synthesis <synthesis.rst>`_
   * - 3
     - vsc_slice
     - placement, 421.2 x 79.92 um
     - +20.7
     - 0
     - not read
     - not routed
     - not routed
     - 62.0% at the floorplan
     - `Partition outline <partition_outline.rst>`_
   * - 4
     - vsc_slice
     - placement, 399.6 x 84.24 um, density 0.70
     - -58.9
     - -2,824
     - not read
     - not routed
     - not routed
     - 62.0% at the floorplan
     - `Partition outline <partition_outline.rst>`_
   * - 5
     - vsc_slice
     - placement, density 0.80
     - +5.96
     - 0
     - not read
     - not routed
     - not routed
     - 68.5% after placement
     - `Partition outline <partition_outline.rst>`_
   * - 6
     - vsc_top
     - placement, against run 3's abstract
     - +37.4
     - 0
     - not read
     - not routed
     - not routed
     - die 491.6 x 345.6 um
     - `Partition outline <partition_outline.rst>`_
   * - 7
     - both
     - testbench and mutation runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `First testbench runs <bench.rst>`_
   * - 8
     - vsc_top
     - mutation runs, two draws
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Mutation runs <mutants.rst>`_
   * - 9
     - vsc_slice
     - routed, first full sign-off
     - +14.8 (sign-off)
     - 0
     - +13.1 at FF (sign-off)
     - 0
     - 0
     - 23,660 um2, 70.5%
     - `Partition clock tree, routing and first sign-off <partition_route.rst>`_
   * - 10
     - vsc_slice
     - sign-off of IR drop, three grids and power models
     - +16.7 (sign-off)
     - 0
     - +13.0 at FF (sign-off)
     - 0
     - 0
     - 23,652 um2
     - `Partition IR drop <partition_ir.rst>`_
   * - 11
     - vsc_slice
     - rebuilt with denser M6 and the register files' clock buffers on the strap pairs; full sign-off
     - +14.5 (sign-off)
     - 0
     - +13.5 at FF (sign-off)
     - 0
     - 0
     - 14,365 um2 of cells
     - `Partition IR drop <partition_ir.rst>`_, `Partition sign-off <partition_signoff.rst>`_
   * - 12
     - vsc_top
     - first full sign-off, stopped after the crossing and structure checks failed
     - +6.6 (flow)
     - 0
     - +6.7 (flow)
     - 0
     - 0
     - 142,160 um2
     - `Top sign-off <top_signoff.rst>`_
   * - 13
     - vsc_top
     - reset synchronizers changed; rebuilt and signed off in full
     - +13.6 (sign-off)
     - 0
     - +3.8 at FF (sign-off)
     - 0
     - 0
     - 142,376 um2
     - `Top sign-off <top_signoff.rst>`_
   * - 14
     - both
     - rebuilt to GDS with a 20 ps setup repair margin in the partition; the top missed setup and the margin went back
     - partition +26.1, top -93.2 (flow)
     - top -28,682
     - partition +14.2, top +10.6 at FF (flow)
     - 0
     - 0
     - not read
     - `Closure <closure.rst>`_
   * - 15
     - both
     - rebuilt to GDS with the scan-out buffers released, margin 5 ps
     - partition +10.5, top +12.3 (flow)
     - 0
     - partition +14.2, top +3.9 at FF (flow)
     - 0
     - 0
     - not read
     - `Closure <closure.rst>`_
   * - 16
     - vsc_slice
     - release run of aeff5b3: clean checkout, ``make signoff``, then ``signoff run --release``; SIGNOFF PASS both times
     - +14.7 (sign-off)
     - 0
     - +14.0 at FF (sign-off)
     - 0
     - 0
     - 14,407 um2 of cells, 90,856 placed cells
     - `Closure <closure.rst>`_
   * - 17
     - vsc_top
     - release run of aeff5b3 as above; SIGNOFF PASS both times
     - +9.3 (sign-off)
     - 0
     - +6.6 at FF (sign-off)
     - 0
     - 0
     - 4,200 um2 of cells, 29,560 placed cells
     - `Closure <closure.rst>`_
   * - 18
     - both
     - rebuilt to GDS with the partition's clock tree in SLVT buffers; flat timing on the flow's extraction, edge measure corrected: +53.7 ps at worst, none over 60 ps
     - partition +7.8, top +12.1 (flow)
     - 0
     - partition +14.3, top +8.4 at FF (flow)
     - 0
     - 0
     - not read
     - `Closure <closure.rst>`_
   * - 19
     - vsc_top
     - as run 18, with the top's branches balanced to the partition's mean port-register arrival; the ``tready`` window broke and the change was reverted
     - -53.1 (flow)
     - -9,588
     - +10.6 at FF (flow)
     - 0
     - 0
     - not read
     - `Closure <closure.rst>`_
   * - 20
     - vsc_slice
     - ``make signoff`` on a clean clone of d6357cf (tree built in SLVT): SIGNOFF FAIL on ir, VSS 0.833% against 0.75% at a leaf clock buffer; the run was stopped
     - not read
     - 0
     - not read
     - 0
     - 0
     - not read
     - `Closure <closure.rst>`_
   * - 21
     - vsc_slice
     - tree built in SLVT with the leaves turned LVT; ``signoff run --only power,ir``: VSS 0.793%, fails at the same leaf
     - +11.3 (flow)
     - 0
     - +14.3 at FF (flow)
     - 0
     - 0
     - not read
     - `Closure <closure.rst>`_
   * - 22
     - vsc_slice
     - tree built in LVT with its 147 inner buffers turned SLVT; ``signoff run --only power,ir``: 0.49% / 0.60%; latest clock arrival 365.0 ps
     - +12.8 (flow)
     - 0
     - +14.2 at FF (flow)
     - 0
     - 0
     - not read
     - `Closure <closure.rst>`_
   * - 23
     - both
     - ``make signoff`` on a clean clone of 048b6fa (run 22's tree): vsc_slice SIGNOFF FAIL on electrical (clock-gate SE slew 0.340 ns against 0.32 ns), 27 passed; the top's run stopped; the flow went back to the released tree
     - partition +12.8, top +12.7 (flow)
     - 0
     - partition +14.2, top +9.3 at FF (flow)
     - 0
     - 0
     - not read
     - `Closure <closure.rst>`_
   * - 24
     - vsc_top
     - the corrected flat timing script on the sign-off exports of the release run of aeff5b3: four sessions met, clock across partition edges +58.6 ps at worst, none over 60 ps
     - +9.3 (flat)
     - 0
     - +6.6 at FF (flat)
     - 0
     - 0
     - not read
     - `Closure <closure.rst>`_
   * - 25
     - vsc_slice
     - commit 7c04895: run 22's tree, with design repair seeing the test controls' nets; clock-gate test enables 126 and 150 ps free; latest clock arrival 364.4 ps
     - +9.8 (flow)
     - 0
     - +13.8 at FF (flow)
     - 0
     - 0
     - not read
     - `Closure <closure.rst>`_
   * - 26
     - both
     - ``make signoff`` on a clean clone of 7c04895: vsc_slice SIGNOFF PASS (28 passed), then ``--release`` SIGNOFF PASS (29); vsc_top SIGNOFF FAIL on drc alone (M6.AUX.3, 8 markers, from the GDS merge), 28 passed; every own check passed
     - partition +13.5, top +17.7 (sign-off)
     - 0
     - partition +12.2 at FF, top +2.4 at TT (sign-off)
     - 0
     - partition 0, top 8
     - partition 14,355 um2 of cells
     - `Closure <closure.rst>`_
   * - 27
     - vsc_top
     - commit 18b2e5b: the top's GDS merge renames the partition's via cells; GDS and hand-off views rebuilt in the same clone, then ``signoff run --release``: SIGNOFF PASS, 30 passed (drc 3 of 3, levels reading the partition's PASS, record 18 of 18)
     - +17.7 (sign-off)
     - 0
     - +2.4 at TT (sign-off)
     - 0
     - 0
     - 4,280.6 um2 of cells
     - `Closure <closure.rst>`_
   * - 28
     - both
     - ``make signoff`` on a clean clone of 0117f4f (layout scripts of 18b2e5b): vsc_slice SIGNOFF PASS (28 passed), vsc_top SIGNOFF PASS (29 passed, drc and levels included); every own check passed; final DEFs byte-identical to run 26's; then the partition's ``--release``: SIGNOFF PASS (29)
     - partition +13.5, top +17.7 (sign-off)
     - 0
     - partition +12.2 at FF, top +2.4 at TT (sign-off)
     - 0
     - 0
     - partition 14,355 um2, top 4,280.6 um2 of cells
     - `Closure <closure.rst>`_
   * - 29
     - vsc_top
     - ``signoff run --release`` on run 28's layouts, GDS and hand-off views, in a second clone of 0117f4f beside the partition's release run: SIGNOFF PASS, 30 passed (drc 3 of 3 on 356 of 1,776 windows, levels reading the partition's release PASS, record 18 of 18)
     - +17.7 (sign-off)
     - 0
     - +2.4 at TT (sign-off)
     - 0
     - 0
     - 4,280.6 um2 of cells
     - `Closure <closure.rst>`_
   * - 30
     - vsc_top_eco
     - first counter-clear ECO on the closure layouts: gates on the flops' own outputs, increment inverters beside the counters
     - -102.0 (flow)
     - -3,132
     - +10.3 (flow)
     - 0
     - 0
     - 118 cells of the edit
     - `ECO <eco.rst>`_
   * - 31
     - vsc_top_eco
     - increments read from the nearest buffered copy; partial sign-off of every logic, layout and timing check: all passed, but the read value's paths lost up to 65 ps
     - +19.1 (sign-off)
     - 0
     - +4.2 (sign-off)
     - 0
     - 0
     - 125 cells added
     - `ECO <eco.rst>`_
   * - 32
     - vsc_top_eco
     - the edit reads the inverters that follow the flops instead; abandoned
     - -45.9 (flow)
     - -1,337
     - +10.3 (flow)
     - 0
     - 0
     - 132 cells added
     - `ECO <eco.rst>`_
   * - 33
     - vsc_top_eco
     - tap buffers beside the tapped flops (ECO of 815ef27 on the closure layouts): SIGNOFF PASS, 30 passed, drc and levels included; every own check of the changed top passed
     - +19.0 (sign-off)
     - 0
     - +3.8 at TT (sign-off)
     - 0
     - 0
     - 140 cells added, 257 nets rerouted, 4,292.9 um2 of cells
     - `ECO <eco.rst>`_
   * - 34
     - CI
     - ``make ci`` on clean clones: 8fddf7f rerun, 40 minutes (2,385 s), like e0d22e4 (2,392 s); 815ef27 with the steps in two lanes and the ECO's steps, 10 of 10 passed in 2,400 s beside two sign-off runs
     -
     -
     -
     -
     -
     -
     - `Continuous integration time <ci.rst>`_
   * - 35
     - all
     - ``make signoff`` on a clean clone of 815ef27 (release 1.1): vsc_slice SIGNOFF PASS (28 passed), vsc_top SIGNOFF PASS (29), vsc_top_eco SIGNOFF PASS (30, frozen, drc and levels included); every own check of both tops passed, exit 0; final DEFs byte-identical to runs 28 and 33
     - partition +13.5, top +17.7, changed top +19.0 (sign-off)
     - 0
     - partition +12.2 at FF, top +2.4 at TT, changed top +3.8 at TT (sign-off)
     - 0
     - 0
     - changed top 4,292.9 um2 of cells
     - `ECO <eco.rst>`_
   * - 36
     - CI
     - continuous integration of 1b7cfe7 on a clean checkout with an empty HOME (steps in two lanes, own checks beside the ECO's flow): passed in 1,612 s (26.9 minutes)
     -
     -
     -
     -
     -
     -
     - `Continuous integration time <ci.rst>`_
   * - 37
     - all
     - ``signoff run --release`` on commit 1b7cfe7 (testbench patch of f9858f2) in the release run's folder of 815ef27, whose every layout stage stayed current: vsc_slice SIGNOFF PASS (29 passed), vsc_top SIGNOFF PASS (30), vsc_top_eco SIGNOFF PASS (31, frozen, drc, levels and record included), the same figures as run 35
     - partition +13.5, top +17.7, changed top +19.0 (sign-off)
     - 0
     - partition +12.2 at FF, top +2.4 at TT, changed top +3.8 at TT (sign-off)
     - 0
     - 0
     - changed top 4,292.9 um2 of cells
     - `ECO <eco.rst>`_
   * - 38
     - vsc_top_eco
     - testbench patch with clears of BRICKS_IN and BRICKS_DONE aimed at an event at F - 1, F and F + 1 at the full rate: ``signoff run --only lock,design,bench,coverage,mutants,gatesim,power`` passed 7 of 7 with the release's figures; mutated copies (clear two cycles late, brick counted a cycle late) fail the new cases
     -
     -
     -
     -
     -
     -
     - `ECO <eco.rst>`_
   * - 39
     - all
     - ``make signoff`` on a clean clone of e3580f4 (release 1.1's tree with a CI record): vsc_slice SIGNOFF PASS (28 passed), vsc_top SIGNOFF PASS (29), vsc_top_eco SIGNOFF PASS (30); final DEFs byte-identical to run 35; the released top's own checks passed; the changed top's flat timing, floorplan, final gate, equivalence and slack comparison had not finished when recorded
     - partition +13.5, top +17.7, changed top +19.0 (sign-off)
     - 0
     - partition +12.2 at FF, top +2.4 at TT, changed top +3.8 at TT (sign-off)
     - 0
     - 0
     - changed top 4,292.9 um2 of cells
     - `ECO <eco.rst>`_
   * - 40
     - vsc_slice, vsc_top
     - power breakdown of run 37's power checks (release 1.1 at TT on the sustained workload) by unit and by group, with a second power session for the registers' clock pins: partition 146.265 mW, top 620.487 mW, every group equal to its sign-off figure
     -
     -
     -
     -
     -
     -
     - `Power <power.rst>`_
   * - 41
     - vsc_slice, vsc_top
     - continuous integration dry run of d6fbc07 (counter clear folded into the RTL, the top rebuilt by its whole flow): every step passed but the top's flow, whose final gate read a setup miss on ``m2_axis_tready`` into a collector's buffer select
     - -3.82 (top)
     - -50.2 (top)
     - +1.17 (top)
     - 0
     - 0
     - top 142,034 um2
     - `Power <power.rst>`_
   * - 42
     - vsc_slice
     - final layout and power check of the gated RTL (204 register gates) on the stock tree builder: clock latest 380.3 ps at SS (release 1.1 364.4), power 118.709 mW (146.265)
     - +10.42
     - 0.00
     - +25.98 (SS), +12.06 (FF)
     - 0
     - 0
     - 63,141 cells synthesized, 22,869 um2
     - `Power <power.rst>`_
   * - 43
     - vsc_top
     - final layout with gates for the bus copies, header staging and collector entries: the copies clocked at 639.6 ps against about 430 ps, hold buffers on the east outputs
     - -30.80
     - -3,183
     - +7.84
     - 0
     - 0
     - 133,751 um2
     - `Power <power.rst>`_
   * - 44
     - vsc_top
     - final layout without new gates at the top (copies held by an enable, collector entries off the ready), equivalence proved
     - +19.54
     - 0.00
     - +0.62
     - 0
     - 0
     - 133,719 um2
     - `Power <power.rst>`_
   * - 45
     - vsc_slice
     - release 1.2 RTL (516ee05) to the final stage with the register-group gates split into 2,318 leaf-sized copies before the tree (commit 2716372, not kept): sign-off slack, clocks, electrical and power pass (127.54 mW), latest clock arrival 346.2 ps at SS, but the partition's outline shrank and the equivalence proof gave no answer on the copies
     - +15.7 (sign-off)
     - 0
     - +8.4 at FF (sign-off)
     - 0
     - 0
     - 80,273 cells, 14,036 um2 of cells
     - `Register-group clock gates <clock_gates.rst>`_
   * - 46
     - vsc_slice, vsc_top
     - clean make signoff of d845530 (frozen outline, register gates as synthesized), stopped after the partition's sign-off checks had passed but its last ones: partition latest clock arrival 394.5 ps at SS, top final hold -2.20 ps at FF on ``m0_axis_tready``
     - +0.18 (top)
     - 0.00
     - -2.20 (top, FF)
     - 0
     - 0
     - top 141,981 um2
     - `Register-group clock gates <clock_gates.rst>`_
   * - 47
     - vsc_slice
     - every clock gate of the partition as ICGx4 in SLVT before the tree: latest arrival 315.8 ps at SS
     - +12.37
     - 0.00
     - +12.94 (FF)
     - 0
     - 0
     - 
     - `Register-group clock gates <clock_gates.rst>`_
   * - 48
     - vsc_slice, vsc_top
     - the register groups' gates as ICGx4 in SLVT, the lanes' gates as released: partition latest arrival 343.8 ps at SS, top final setup +2.0 ps and hold +10.7 ps
     - +9.29 (partition), +2.00 (top)
     - 0.00
     - +13.02 (partition, FF), +10.73 (top)
     - 0
     - 0
     - top 141,868 um2
     - `Register-group clock gates <clock_gates.rst>`_
   * - 49
     - vsc_slice
     - partition pins placed from release 1.1's table, register group gates as ICGx4 in SLVT: clock mean 318.5 ps and latest 366.2 ps at SS (release 1.1 319.2 and 364.4), pins and macros where release 1.1 has them
     - +11.76
     - 0.00
     - +30.70 (SS), +13.24 (FF)
     - 0
     - 0
     - 
     - `Register-group clock gates <clock_gates.rst>`_
   * - 50
     - vsc_slice, vsc_top
     - clean make signoff of 97ef355: partition sign-off 27 checks passed, ``rtl`` failed on arrays read as memories (mended in 8fd3170), power 117.393 mW (goal 131.6); top's final layout met setup and hold; stopped in the top's sign-off
     - +15.8 (partition, sign-off), +12.28 (top, flow)
     - 0.00
     - +12.8 (partition FF, sign-off), +0.24 (top, flow)
     - 0
     - 0 (partition)
     - 63,141 cells, 13,295 um2 of cells
     - `Power <power.rst>`_
   * - 51
     - vsc_top
     - sign-off command on the top of run 48's flow (commit 9c4da89) without a partition run of its own: 28 checks passed (DRC, LVS, gate-level simulation, RTL, power goal), levels and record failed as they must; top's own power 34.905 mW with the partitions left out
     - +2.2 (sign-off)
     - 0
     - +10.2 (sign-off, FF)
     - 0
     - 0
     - 16,658 cells
     - `Register-group clock gates <clock_gates.rst>`_
   * - 52
     - vsc_slice, vsc_top
     - continuous integration dry run of 8fd3170 (the final release 1.2 RTL): every step passed; partition clock mean 288.8 ps and latest 331.2 ps at SS, pins, die and macros as release 1.1's; top mutants 28 of 30 and 19 of 20
     - +10.37 (partition), +12.60 (top)
     - 0.00
     - +13.11 (partition FF), +10.22 (top)
     - 0
     - 0
     - top 141,896 um2
     - `Register-group clock gates <clock_gates.rst>`_
   * - 53
     - vsc_slice, vsc_top
     - clean make signoff of 3c9c43b (the RTL and flow of 8fd3170): partition SIGNOFF PASS, 28 checks, power 116.9 mW; ended by the session's stop in the top's sign-off, after slack (42 of 42) and rtl had passed
     - +16.2 (partition, sign-off)
     - 0.00
     - +12.4 (partition FF, sign-off)
     - 0
     - 0
     - 62,779 cells
     - `Power <power.rst>`_
   * - 54
     - vsc_top
     - top rebuilt with the register crossing's masked levels and the handshake synchronizers' first stages on the chains (flow of cfa31da): chains 1,770, 1,770, 1,771 and 61; sign-off's slack on it 42 of 42 (+6.9 ps SS, +7.1 ps FF hold), crossings failed on two unlisted reset crossings, listed in 5f855c2, then passed
     - +10.47 (flow), +6.9 (sign-off)
     - 0.00
     - +8.78 (flow), +7.1 (sign-off, FF)
     - 0
     - 0
     - top 141,850 um2
     - `Register crossing <register_crossing.rst>`_
   * - 55
     - vsc_slice, vsc_top
     - make signoff of e61374c (release 1.2 with the register crossing fix), its layout stages current by content: SIGNOFF PASS at both levels (28 and 29 checks), every own check passed; power 116.9 and 502.7 mW against goals of 131.6 and 558.4; exit 0 after 93 minutes
     - +16.2 (partition), +6.9 (top), sign-off
     - 0.00
     - +12.4 (partition FF), +7.1 (top FF), sign-off
     - 0
     - 0
     - 62,779 and 16,739 cells
     - `Register crossing <register_crossing.rst>`_
   * - 56
     - vsc_slice, vsc_top
     - continuous integration dry run of e61374c from a clean clone with an empty build folder: 7 of 7 steps in 1,220 s; placed and final DEFs of both levels byte-identical to run 55's; top mutants 28 of 30 and 19 of 20
     - +10.37 (partition), +10.47 (top), flow
     - 0.00
     - +13.11 (partition FF), +8.78 (top), flow
     - 0
     - 0
     - top 141,850 um2
     - `Register crossing <register_crossing.rst>`_
   * - 57
     - vsc_slice, vsc_top
     - ``signoff run --release`` on b4421d9 (e61374c with run 55's records) in run 55's folder: SIGNOFF PASS at both levels, 29 and 30 checks, lock and record included, figures as run 55's
     - +16.2 (partition), +6.9 (top), sign-off
     - 0.00
     - +12.4 (partition FF), +7.1 (top FF), sign-off
     - 0
     - 0
     - 62,779 and 16,739 cells
     - `Register crossing <register_crossing.rst>`_
   * - 58
     - vsc_slice, vsc_top
     - continuous integration dry run of 9744c32 (release 1.2 with documents changed since) from a clean clone with an empty build folder, an empty HOME and a bare PATH: 7 of 7 steps in 1,467 s; final DEFs of both levels byte-identical to run 55's; top mutants 28 of 30 and 19 of 20; the floorplan check of 1eed322 then passed on its placed layouts (2,509 and 1,256 items)
     - +10.37 (partition), +10.47 (top), flow
     - 0.00
     - +13.11 (partition FF), +8.78 (top), flow
     - 0
     - 0
     - top 141,850 um2
     - `Register crossing <register_crossing.rst>`_
   * - 59
     - vsc_top
     - ``signoff run --only drc --seed 1`` on the top's GDS of d7c0696 (release 1.2's layouts, rebuilt from a clean checkout): PASS in 63 minutes, 356 of 1,776 windows, one of them over the M3 gap of 14 nm at (45.69, 272.14) um, which the deck did not flag; the project's gap check failed on the same GDS with that one place
     - n/a
     - n/a
     - n/a
     - 0
     - 0 judged (631,610 stock markers)
     - top 141,850 um2
     - `Top spacing <top_spacing.rst>`_
   * - 60
     - vsc_slice, vsc_top
     - make signoff of 686ee02 (the top's abstract with the partition's metal past its outline) in a clean clone with an empty build folder: SIGNOFF PASS at both levels, 28 and 29 checks; every own check passed, the gap checks over both whole GDSs included; partition DEF byte-identical to d7c0696's rebuild, top DEF with two nets rewired; recorded figures equal run 55's
     - +16.2 (partition), +6.9 (top), sign-off
     - 0.00
     - +12.4 (partition FF), +7.1 (top FF), sign-off
     - 0
     - 0
     - 62,779 and 16,739 cells
     - `Top spacing <top_spacing.rst>`_
   * - 61
     - vsc_slice, vsc_top
     - ``signoff run --release`` on 686ee02 in run 60's folder, each with an --out of its own: SIGNOFF PASS at both levels, 29 and 30 checks, lock and record included, figures as run 60's (33 and 34 minutes)
     - +16.2 (partition), +6.9 (top), sign-off
     - 0.00
     - +12.4 (partition FF), +7.1 (top FF), sign-off
     - 0
     - 0
     - 62,779 and 16,739 cells
     - `Top spacing <top_spacing.rst>`_
   * - 62
     - vsc_slice, vsc_top
     - continuous integration dry run of 686ee02 from a clean clone with an empty build folder, an empty HOME and a bare PATH, beside run 61: 7 of 7 steps in 1,191 s; the gap check passed on the partition's GDS; final DEFs of both levels byte-identical to run 60's; top mutants passed
     - +10.37 (partition), +10.47 (top), flow
     - 0.00
     - +13.11 (partition FF), +8.78 (top), flow
     - 0
     - 0
     - top 141,850 um2
     - `Top spacing <top_spacing.rst>`_
