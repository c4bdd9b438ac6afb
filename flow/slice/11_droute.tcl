# Fill and detailed route

set lib_corners {SS FF}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/slice/settings.tcl
source $::env(FLOW_DIR)/common/open.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_max_transition $clock_max_slew -clock_path [get_clocks clk]
set reports $::env(REPORT_DIR)

# Every row gap gets a filler of its neighbours' threshold before routing, which
# then sees their rails
filler_placement $fill_cells
global_connect
check_placement

detailed_route -output_drc $reports/11_droute_drc.rpt -verbose 1
set handle [open $reports/11_droute_drc.rpt]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
set handle [open $reports/11_droute_checks.txt w]
puts $handle "router_violations $violations"
close $handle

source $::env(FLOW_DIR)/common/save.tcl
