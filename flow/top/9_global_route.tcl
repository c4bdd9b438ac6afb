# Global route and repair on its wires

set ::clock_tree_built 1
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/open_corners.tcl

# Signals stay on M2 to M7, over the partitions on M7 alone. M8 and M9 carry only power.
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $::env(REPORT_DIR)
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Clock balance again on the routed estimate
# The tree stage balanced the groups on placement estimates, which miss the routed clock
# wires by up to 70 ps. The delay buffers come out and go in again by the global routes.
source $::env(FLOW_DIR)/top/clock_groups.tcl
set groups [clock_groups]
global_route -start_incremental
set removed 0
dict for {group root} $groups {
  incr removed [remove_delays $root]
}
global_route -end_incremental
estimate_parasitics -global_routing
set drop_slew [get_property [get_pins "[[dict get $groups partition,0] getName]/Y"] slew_max_rise]
set insertion [view_insertion $::env(SLICE_LIB) $clock_port $drop_slew]
set padding [balance_groups $groups $insertion $clock_balance_tolerance $clock_delay_cell \
  {global_route -start_incremental} {global_route -end_incremental; estimate_parasitics -global_routing} \
  $reports/clock_balance_routed.txt]
puts "groute: $removed delay buffers out, $padding in"
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Repair on the routed estimate
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max > $reports/groute_wns.txt
report_tns > $reports/groute_tns.txt
report_worst_slack -min > $reports/groute_hold.txt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/groute_paths.txt
report_design_area > $reports/groute_area.txt

source $::env(FLOW_DIR)/common/save.tcl
