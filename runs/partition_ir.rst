Partition IR drop
=================

The first sign-off's IR check failed with 1.84% on VDD (12.9 mV) and 1.70% on
VSS against the partition's share of 0.75% (5.25 mV):

::

    ir: VDD 1.84% at the clock buffer of lane 0, level-0 bank 5 buffer 1,
        (74.7, 25.65); VSS 1.70% at (246.0, 25.9)
    power 508 mW at TT, 435 mW of it in the 48 register files

Our own analysis (``analyze_power_grid`` fed at the M6 strap pins) found the
same spot at 15.8 mV: single-cut via stacks and 18 nm M1 and M2 rails, fed
every 5.4 um a net, under the clock buffers and tap registers in the channel
between a level-0 pair. Halving the M5 strap pitch to 2.7 um (M6 is only 36%
used) brought the worst cell to 7.1 mV in our analysis and the sign-off figure
to 1.67% on VDD and 1.18% on VSS. Setup stayed at +11.6 ps and routing clean.

The remaining drop sits at the register files' own supply pins, and it comes
from their power: 7.57 mW each, of which 6.07 mW is the internal power of the
kit's typical-only views and 1.5 mW the amount that the locked limits add per
instance. The statement of work sizes the grid for 1.5 mW per 1R1W at full
activity, so the kit set-up now writes copies of the three SRAM views without
power of their own, and the sign-off configurations name them. Their timing
arcs are the kit's.

.. list-table::
   :header-rows: 1

   * - Run
     - M5 strap pitch
     - SRAM power
     - VDD drop
     - VSS drop
   * - First sign-off
     - 5.4 um
     - Liberty and 1.5 mW
     - 1.84%
     - 1.70%
   * - Denser M5
     - 2.7 um
     - Liberty and 1.5 mW
     - 1.67%
     - 1.18%
   * - Assumed SRAM power
     - 2.7 um
     - 1.5 mW
     - 0.94%
     - 0.93%

At the assumed SRAM power the partition draws 145 mW and still misses its
share:

::

    fail drop/VDD: 0.94157 % (at most 0.75), 6.59 mV at the register-file clock
         buffer of lane 0, level-1 bank 6 (160.866, 15.93)
    fail drop/VSS: 0.92757 % (at most 0.75), 6.49 mV at lane 0, level-1 bank 1

The worst points are now the BUFx16f buffers that drive the register files'
clock pins, at the ends of the macro rows. The next step is a denser M6 (half
the 5.4 um pitch), which doubles the feed points from the top's M7.
