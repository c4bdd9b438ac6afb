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

At the assumed SRAM power the partition draws 145 mW and still missed its
share:

::

    fail drop/VDD: 0.94157 % (at most 0.75), 6.59 mV at the register-file clock
         buffer of lane 0, level-1 bank 6 (160.866, 15.93)
    fail drop/VSS: 0.92757 % (at most 0.75), 6.49 mV at lane 0, level-1 bank 1

Halving the M6 pitch to 2.7 um, which doubles the points where the top's M7
feeds the partition, changed little (0.90% and 0.92%). Sign-off feeds the
partition over its whole M6 pins, so the drop lies entirely below M6. The
voltage map showed why. The worst points were the 48 BUFx16f buffers that
drive the register files' clock pins, each drawing about 46 uW (65 uA), the
most of any cell. They stood at the row ends in the 6 um channels between
level-1 register files, where the core grid has one M5 strap pair, 1.6 um of
18 nm M1 and M2 rail away (about 28 ohm/um). The clock tree stage now centres
each of these buffers on the strap pair nearest its clock pin and holds it
there, and puts the buffers of a facing pair two rows apart so that they do
not share a rail.

.. list-table::
   :header-rows: 1

   * - Run
     - M5 / M6 strap pitch
     - SRAM power
     - Clock buffers of the register files
     - VDD drop
     - VSS drop
   * - First sign-off
     - 5.4 / 5.4 um
     - Liberty and 1.5 mW
     - row ends
     - 1.84%
     - 1.70%
   * - Denser M5
     - 2.7 / 5.4 um
     - Liberty and 1.5 mW
     - row ends
     - 1.67%
     - 1.18%
   * - Assumed SRAM power
     - 2.7 / 5.4 um
     - 1.5 mW
     - row ends
     - 0.94%
     - 0.93%
   * - Denser M6
     - 2.7 / 2.7 um
     - 1.5 mW
     - row ends
     - 0.90%
     - 0.92%
   * - Buffers on the straps
     - 2.7 / 2.7 um
     - 1.5 mW
     - centred on a strap pair
     - 0.48%
     - 0.62%

The denser-M6 row comes from a full sign-off run of the layout before the
buffers moved, and the last row from ``signoff run --only power,ir`` on the
layout of commit 76de08e. With the buffers moved, the flow's final
setup slack at SS is +8.3 ps and hold at FF +13.7 ps, with no router
violation.

::

    ir/VDD.log: Worstcase IR drop: 3.38e-03 V, Percentage drop: 0.48 %
    ir/VSS.log: Worstcase IR drop: 4.33e-03 V, Percentage drop: 0.62 %
