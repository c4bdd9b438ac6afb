First synthesis
===============

Both levels were synthesized at full size with ``LANES`` = 2 (its planned
value) at the SS corner, with scan-ready flops and registers kept, from the
RTL of the first integration (``make synth-slice``; the top with the
partition as a black box).

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized cells
     - Flops
     - SLVT share
     - Macros
   * - ``vsc_slice``
     - 72,000
     - 76,196
     - 19,511
     - 8.1%
     - 32 fakeregfile_64x64, 16 fakeregfile_32x46
   * - ``vsc_top``
     - 25,000
     - 16,044
     - 5,367
     - 2.8%
     - 8 fakeram7_256x32 and 4 partitions

The partition is 6% over its estimate and stays at two lanes, well under the
sign-off capacity of about 110,000 cells a level. The lane alone came to
37,900 cells, 14,100 of them in the coordinate unit, which holds the stepper's
three register sets and the preloaded header. The top is 36% under its
estimate, mainly because the header staging drains by shifting and the
collectors hold only the credit round trip. The specification's planned sizes
were corrected to the measured ones (Floorplan section).
