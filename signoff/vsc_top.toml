# Top-level sign-off configuration
include = ["signoff/vsc_top.limits.toml", "signoff/vsc_top.bumps.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/top/synth/vsc_top.v"
def = "build/top/final/vsc_top.def"
gds = "build/top/final/vsc_top.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/vsc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/vsc_top.sdc"]

# The SRAMs' power is the specification's assumption alone (1.5 mW a register file,
# 2 mW a header queue, from the locked limits): their views here carry no power of their own.
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]
lib = { slow = "build/kit/power/fakeram7_256x32.lib", typical = "build/kit/power/fakeram7_256x32.lib", fast = "build/kit/power/fakeram7_256x32.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]
lib = { slow = "build/kit/power/fakeregfile_64x64.lib", typical = "build/kit/power/fakeregfile_64x64.lib", fast = "build/kit/power/fakeregfile_64x64.lib" }

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]
lib = { slow = "build/kit/power/fakeregfile_32x46.lib", typical = "build/kit/power/fakeregfile_32x46.lib", fast = "build/kit/power/fakeregfile_32x46.lib" }

[[macro]]
name = "vsc_slice"
lef = "build/top/views/vsc_slice.lef"
gds = "build/slice/final/vsc_slice.gds"
lib = { slow = "build/slice/views/vsc_slice_SS.lib", typical = "build/slice/views/vsc_slice_TT.lib", fast = "build/slice/views/vsc_slice_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chained in the layout"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously at the ports and released through synchronizers"

[[mutants.keep]]
module = "vsc_clkgate"
reason = "the clock gate's latch must open and close around the clock edge as the cell does, which the flattened netlist without delays does not reproduce"
