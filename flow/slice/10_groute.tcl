# Global route, repair on its wires

set lib_corners {SS FF}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/slice/settings.tcl
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/repair.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_max_transition $clock_max_slew -clock_path [get_clocks clk]
set reports $::env(REPORT_DIR)

global_route -congestion_report_file $reports/10_groute_congestion.rpt -verbose

# Repair on the routes, then legal places for what moved and routes for them
estimate_parasitics -global_routing
repair_design_all_nets $test_ports
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/10_groute_congestion_final.rpt
check_placement

estimate_parasitics -global_routing
source $::env(FLOW_DIR)/common/timing.tcl
source $::env(FLOW_DIR)/common/save.tcl
