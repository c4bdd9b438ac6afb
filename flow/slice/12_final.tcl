# Repair on extracted wires, then the final database, DEF, netlist and parasitics

set lib_corners {SS FF}
source $::env(FLOW_DIR)/slice/settings.tcl
source $::env(FLOW_DIR)/common/libraries.tcl
read_db $::env(STAGE_IN)
source $kit/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set rules $kit/rcx_patterns.rules

# As in sign-off, the constraints come after the parasitics, so that the mean
# clock arrival that the port budgets count from is read on extracted wires
extract_parasitics -ext_model_file $rules
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_max_transition $clock_max_slew -clock_path [get_clocks clk]

# Hold on extracted wires ends some 40 ps below the global route's figure at
# the input port registers, whose clock comes late against the mean arrival
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $rules]
check_placement

# A net named like a cell stops sign-off's netlist reader
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    error "12_final: net [$net getName] has the name of a cell"
  }
}

# Database, DEF and netlist go out ahead of the last extraction, which drops
# the router's patches
set final $::env(FINAL_DIR)
set design $::env(DESIGN)
file mkdir $final
write_db $final/$design.odb
write_def $final/$design.def
write_verilog -remove_cells $physical_cells $final/$design.v

extract_parasitics -ext_model_file $rules -exact
write_spef $final/$design.spef

source $::env(FLOW_DIR)/common/timing.tcl
set violations_file $::env(REPORT_DIR)/12_final_drc.rpt
detailed_route -check_only -output_drc $violations_file
set handle [open $violations_file]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
set handle [open $::env(REPORT_DIR)/12_final_checks.txt w]
puts $handle "router_violations $violations"
close $handle
