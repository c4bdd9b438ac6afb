# vsc_slice constraints (ps, fF)

# Mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "vsc_slice.sdc: unknown mode $mode"
}

# Core clock, also the scan clock
if {$mode eq "shift"} {
  set period 10000.0
} else {
  set period 689.6
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Test controls
if {$mode eq "shift"} {
  # Shifting holds scan_en high, so every flop takes its scan input
  set_case_analysis 1 [get_ports scan_en]
  # The tester holds test_mode high too, which also keeps every lane's clock gate open
  set_case_analysis 1 [get_ports test_mode]
} else {
  # In the system scan_en is low, so the scan inputs of the flops are not timed
  set_case_analysis 0 [get_ports scan_en]
  # test_mode is low in the system, so each lane's clock gate follows its enable
  set_case_analysis 0 [get_ports test_mode]
}

# Port drivers and loads
# A timing view of the partition leaves the drivers out, because the model
# would count the driver's delay into every arc and the top times its own.
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets
# Both levels register their boundary signals, so a boundary path runs from a
# register of one level to a register of the other. We give the outside 40% of
# the period (275.8 ps in func, 4 ns in shift) and keep 60% for the pin-to-register
# wire inside, which leaves room for the skew between the two clock trees. They
# are refined from the measured insertion delay after the first clock tree.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.4 * $period}]

# West, reset from the top's distribution
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# West, sample bus and header words
set west_inputs [get_ports {smp_data[*] smp_valid[*] smp_last hdr_data[*] hdr_valid[*]}]
set_input_delay {*}$outside -max $budget $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs

# West, header credits and lane status
set west_outputs [get_ports {hdr_credit[*] lane_free[*] lane_busy[*]}]
set_output_delay {*}$outside -max $budget $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# East, voxel stream
set east_outputs [get_ports {vox_data[*] vox_id vox_valid vox_last vox_single}]
set_output_delay {*}$outside -max $budget $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs
set_input_delay {*}$outside -max $budget [get_ports vox_credit]
set_input_delay {*}$outside -min 0 [get_ports vox_credit]

# West, scan
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_32x46}]
