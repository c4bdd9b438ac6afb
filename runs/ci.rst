Continuous integration time
===========================

A dry run of commit 8fddf7f had been recorded at 22 minutes, and every dry
run since, from 7c04895 to e0d22e4, took about 40. We reran 8fddf7f from a
clean clone exactly as CI runs it (empty build folder and HOME, a bare PATH)
and compared it step by step and stage by stage with the run of e0d22e4.

.. list-table::
   :header-rows: 1

   * - Step (s)
     - 8fddf7f, rerun
     - e0d22e4
     - 815ef27, lanes
   * - top function (lock, design, bench, coverage, mutants)
     - 731
     - 702
     - 926
   * - partition function
     - 59
     - 46
     - 111
   * - ECO function
     -
     -
     - 131
   * - partition flow
     - 905
     - 836
     - 1,185
   * - top flow
     - 361
     - 408
     - 373
   * - ECO flow
     -
     -
     - 415
   * - own checks
     - 326
     - 398
     - 428
   * - in all
     - 2,385
     - 2,392
     - 2,400

8fddf7f took 40 minutes as well. No layout stage moved by more than the noise
of the machine's load between the two commits (the partition's clock tree
stage 59 s against 65 s, its repair 36.3 s against 42.7 s), and the mutant
draw was the same, 54 mutants with the same verdicts. The 22 minutes, and
the 26 and 29 minutes recorded before it, were measured before this machine
was started (it booted at 09:10 on 2026-12-25, and the figure was committed
at 07:17), so they came from another machine; with a filled build folder the
steps here still take about 27 minutes, because sign-off empties its folder
and the scan check converts its netlists again on every run. The conditions
of that run are lost, and it is taken as unverified.

CI now runs the function steps beside the layout steps, and from commit
99d058e the own checks wait only for the top's flow and then run beside the
ECO's. The dry run of 815ef27, the first with lanes and with the ECO's steps,
passed 10 of 10 steps in 2,400 s while two sign-off runs shared the machine
(load 8 to 21 on 15 cores), which slowed every step against the runs above.
The layout lane set its length: 1,185 + 373 + 415 s of flows and 428 s of own
checks. With the own checks beside the ECO's flow and the machine free, we
expect about 26 minutes (flows of about 840, 400 and 300 s, as in the runs
above); that has not been measured.

Continuous integration then ran commit 1b7cfe7, which runs the same steps as
815ef27 with the own checks beside the ECO's flow (99d058e), on a clean
checkout with an empty HOME, and passed in 1,612 s (26.9 minutes), within the
aim of 30 minutes. Its step times were not kept; only the total was
reported.
