# Turquoise-VSC top level after the counter-clear ECO (vsc_top_eco): the specification's limits, the same as vsc_top's.
kind = "block"
kit = "asap7"
cells = 50000                      # twice the planned 25,000

[limits]
ir_drop_pct = 1.75                 # the top's share of 2.5% per rail; the partition has 0.75

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.6897                 # 1.45 GHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.020]

# Ports, functional mode
[[timing.port]]
name = "s_axis_*"                  # west edge, the DMA alongside
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "m*_axis_*"                 # east edge, the volume writer across the fabric
modes = ["func"]
input_ns = [0.0, 0.345]
output_ns = [0.0, 0.345]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "reg_*"                     # north edge, 40% of reg_clk each way
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"                         # clock, reset and test ports
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Ports, scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[power]
macro_mw.fakeram7_256x32 = 2.0     # header queue at full activity

[routing]
top_layer = "M7"                   # M8 and M9 carry power only
top_supply_layer = "M9"

# Throughput and latency, from the top-level testbench
[[goal]]
figure = "bench_voxels_per_cycle"  # FIGURE voxels_per_cycle, sustained workload
min = 8.0

[[goal]]
figure = "bench_max_latency_cycles"  # FIGURE latency_cycles, worst over the runs
max = 40

# Outline, fixed at RTL freeze: four partition outlines, 6.5 um channels and the
# west and east strips give 470.4 x 362.9 um, 1.30:1
[[goal]]
figure = "die_area_um2"
max = 170800
