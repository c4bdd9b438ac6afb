# Refill, supplies, and the router's repair of whatever the fill touches

set ::clock_tree_built 1
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/open.tcl

set reports $::env(REPORT_DIR)
filler_placement $fill_cells
global_connect
check_placement
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports/eco_fill_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_wiring

source $::env(FLOW_DIR)/common/save.tcl
