# Turquoise-VSC top level, in ps and fF

# Mode
# SIGNOFF_MODE selects func or shift. The layout flow reads this file without it and then
# times the functional clocks with scan_en left free, so that the scan enable tree and the
# shift paths get built and repaired too.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Clocks
if {$mode eq "shift"} {
  set clk_period 10000.0
} else {
  set clk_period 689.6
}
set reg_clk_period 10000.0

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The header queue SRAM has a typical view only, so it gets twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# Test mode
if {$mode eq "func"} {
  # Functional mode holds the scan enable and the test mode off
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
  # Shift mode holds the scan enable and the test mode on
  set_case_analysis 1 [get_ports {scan_en test_mode}]
} else {
  # The flow holds test_mode low, as the system does. It only forces the partitions' clock
  # gates open and is static under test, so it has no path to time at the functional period.
  set_case_analysis 0 [get_ports test_mode]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

if {$mode eq "shift"} {
  set west_budget [expr {0.4 * $clk_period}]
  set east_budget [expr {0.4 * $clk_period}]
} else {
  set west_budget 310
  set east_budget 345
}

# West edge, input stream
set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core -max $west_budget $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max $west_budget [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# East edge, output streams
set voxel_out [get_ports {m*_axis_tdata[*] m*_axis_tid m*_axis_tvalid m*_axis_tlast}]
set_input_delay {*}$core -max $east_budget [get_ports m*_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m*_axis_tready]
set_output_delay {*}$core -max $east_budget $voxel_out
set_output_delay {*}$core -min 0 $voxel_out

# North edge, register port on reg_clk
set register_in [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_rdata[*] reg_ack}]
set_input_delay {*}$register -max [expr {0.4 * $reg_clk_period}] $register_in
set_input_delay {*}$register -min 0 $register_in
set_output_delay {*}$register -max [expr {0.4 * $reg_clk_period}] $register_out
set_output_delay {*}$register -min 0 $register_out

# South edge, reset and test ports
# Chain 19 is the top's reg_clk chain. The other top chains and the partitions' run on clk.
set clk_scan_in {}
set clk_scan_out {}
for {set bit 0} {$bit < 19} {incr bit} {
  lappend clk_scan_in "scan_in\[$bit\]"
  lappend clk_scan_out "scan_out\[$bit\]"
}
set test_in [get_ports [concat rst_n scan_en test_mode $clk_scan_in]]
set test_out [get_ports $clk_scan_out]
set_input_delay {*}$core -max [expr {0.4 * $clk_period}] $test_in
set_input_delay {*}$core -min 0 $test_in
set_output_delay {*}$core -max [expr {0.4 * $clk_period}] $test_out
set_output_delay {*}$core -min 0 $test_out
set_input_delay {*}$register -max [expr {0.4 * $reg_clk_period}] [get_ports {scan_in[19]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$register -max [expr {0.4 * $reg_clk_period}] [get_ports {scan_out[19]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[19]}]

# Scan paths
# SI is selected only while scan_en is 1. Func mode holds scan_en at 0, so the scan ports carry
# no data there and their setup checks are false. Hold stays checked in every mode.
if {$mode ne "shift"} {
  set_false_path -setup -from [get_ports {scan_in[*]}]
  set_false_path -setup -to [get_ports {scan_out[*]}]
}

# scan_en is constant in both modes. The flow leaves it free so that its buffer tree gets
# built and the shift paths get hold repair, but never times its setup.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports scan_en]
}

# Asynchronous resets
# rst_n and reg_rst_n assert asynchronously and are released through synchronizers. Up to the
# synchronizers' clear pins, their port delays above only place them in a clock domain, and
# hold is dropped because the release is resynchronized. rst_n clears two synchronizers at
# opposite edges of the die, the core's beside s_axis_tready and the east strip's beside the
# m*_axis_tvalid ports, which no single pin reaches within one period after its port delay.
# We bound it to two core periods, well inside the 16 cycles that the reset lasts at least,
# and reg_rst_n to one reg_clk period.
set clear_pins [all_registers -async_pins]
set_max_delay -ignore_clock_latency [expr {2 * $clk_period}] -from [get_ports rst_n] -to $clear_pins
set_false_path -hold -from [get_ports rst_n] -to $clear_pins
set_max_delay -ignore_clock_latency $reg_clk_period -from [get_ports reg_rst_n] -to $clear_pins
set_false_path -hold -from [get_ports reg_rst_n] -to $clear_pins

# Crossings between clk and reg_clk
# The register handshake passes request and acknowledge through two-stage synchronizers and
# holds address and data stable meanwhile. We bound each crossing to one period of the
# receiving clock and drop its hold check, which has no meaning between unrelated clocks.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $reg_clk_period -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
