# Detailed route, repair on extracted wires, and fill

set ::clock_tree_built 1
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/open_corners.tcl

set reports $::env(REPORT_DIR)
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/route_drc_first.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Clock balance on extracted wires
# Even the global routes miss the routed clock by up to 40 ps, unevenly between groups, so
# the groups are trimmed once more by whole delay buffers towards their mean.
source $::env(FLOW_DIR)/top/clock_groups.tcl
extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules
set groups [clock_groups]
set drop_slew [get_property [get_pins "[[dict get $groups partition,0] getName]/Y"] slew_max_rise]
set insertion [view_insertion $::env(SLICE_LIB) $clock_port $drop_slew]
set delay_buffer [lindex [get_cells clock_delay_*] 0]
set step [expr {[get_property [get_pins [get_full_name $delay_buffer]/Y] arrival_max_rise] -
  [get_property [get_pins [get_full_name $delay_buffer]/A] arrival_max_rise]}]
global_route -start_incremental
set changes [trim_groups $groups $insertion $step $clock_delay_cell $reports/clock_trim.txt]
detailed_placement
global_route -end_incremental
puts [format "droute: %d delay buffers in or out, at %.1f ps each" $changes $step]
if {$changes > 0} {
  detailed_route -output_drc $reports/route_drc_trim.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}

# Estimates at global route miss the extracted delay of the long strip buses by some 25 ps,
# so timing is repaired once more on the routed wires.
repair_routed_timing -extract_args [list -ext_model_file $kit/rcx_patterns.rules] -setup_margin $route_setup_margin \
  -hold_margin $route_hold_margin

# Decap and filler cells take every gap in the rows. The router then mends whatever they
# touch.
filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_wiring
report_net_routing -violators > $reports/net_routing.txt

source $::env(FLOW_DIR)/common/save.tcl
