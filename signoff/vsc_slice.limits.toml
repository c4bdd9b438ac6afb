# Turquoise-VSC partition (vsc_slice, two lanes): the specification's limits.
# Its port budgets follow from the top's and stand in the project's own configuration.
kind = "block"
kit = "asap7"
cells = 144000                     # twice the planned 72,000

[limits]
ir_drop_pct = 0.75                 # the partition's share of 2.5% per rail; the top has 1.75

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.6897                 # 1.45 GHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.020]

[power]
macro_mw.fakeregfile_64x64 = 1.5   # level-0 bank at full activity
macro_mw.fakeregfile_32x46 = 1.5   # level-1 bank at full activity

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline, fixed at RTL freeze: 62% starting utilization of the frozen netlist
# with its 48 macros gives 400.0 x 84.2 um
[[goal]]
figure = "die_area_um2"
max = 33750
