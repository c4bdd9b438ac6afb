# Partition sign-off configuration
include = "signoff/vsc_slice.limits.toml"
design = "designs/vsc_slice.json"

[files]
synth = "build/slice/synth/vsc_slice.v"
def = "build/slice/final/vsc_slice.def"
gds = "build/slice/final/vsc_slice.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/vsc_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/vsc_slice.sdc"]

# The SRAMs' power is the specification's assumption alone (1.5 mW a register file,
# 2 mW a header queue, from the locked limits): their views here carry no power of their own.
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]
lib = { slow = "build/kit/power/fakeregfile_64x64.lib", typical = "build/kit/power/fakeregfile_64x64.lib", fast = "build/kit/power/fakeregfile_64x64.lib" }

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]
lib = { slow = "build/kit/power/fakeregfile_32x46.lib", typical = "build/kit/power/fakeregfile_32x46.lib", fast = "build/kit/power/fakeregfile_32x46.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chained in the layout"

# The header queue's memory is in the top, which the partition's bench runs around it
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]
lib = { slow = "build/kit/power/fakeram7_256x32.lib", typical = "build/kit/power/fakeram7_256x32.lib", fast = "build/kit/power/fakeram7_256x32.lib" }

# Port budgets: both sides register the boundary, so each side gets 40% of the period
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Release 1.2: at least 10% under release 1.1's 146.265 mW on the sustained workload at TT
[[goal]]
figure = "power_mw"
max = 131.6
