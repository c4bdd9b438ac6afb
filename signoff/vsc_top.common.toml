# What the top's sign-off reads besides its files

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

# Register port: request and acknowledge levels cross through two-stage synchronizers,
# and the held address, data and read value are taken only once the level has arrived.
# Each level is masked by its own side's reset synchronizer, so that it shows no access
# while that side is in reset, with its clock running or not.
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.reply"]
gated_by = ["u_reg_reset.sync_n", "u_core_reset.sync_n"]
reason = "four-phase handshake levels between reg_clk and clk"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.sync_n", "u_reg_reset.sync_n"]
reason = "each side's reset synchronizer output masks that side's handshake level, so it reaches the other clock only at the first stage of the handshake synchronizer there"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_addr", "u_regs.hold_wdata", "u_regs.hold_we"]
to = ["u_regs.select", "u_regs.write_data", "u_regs.write"]
reason = "held on reg_clk from the request until the acknowledge; clk takes them after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
to = ["u_regs.reg_rdata"]
reason = "held on clk from the reply until the next request; reg_clk takes it after the synchronized reply"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "scan data, which the partitions' scan muxes take only while scan_en is 1; func holds scan_en at 0"

# Only bits 7:0 of a write reach a register (specification, Registers)
[[allow]]
what = "unread_input"
names = ["reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]",
  "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]",
  "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]",
  "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the registers are at most eight bits wide, and writes ignore bits 31:8"

[[mutants.keep]]
module = "vsc_clkgate"
reason = "the clock gate's latch must open and close around the clock edge as the cell does, which the flattened netlist without delays does not reproduce"
