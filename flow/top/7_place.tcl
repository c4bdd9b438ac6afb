# Placement with the chains, repair, legal placement and the placement timing report

source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/open.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -incremental -timing_driven -density $place_density -pad_left 1 -pad_right 1

estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement
global_connect

# Reports at the slow corner, with the constraints' derates
estimate_parasitics -placement
set reports $::env(REPORT_DIR)
report_worst_slack -max > $reports/place_wns.txt
report_tns > $reports/place_tns.txt
report_checks -path_delay max -group_path_count 30 -fields {slew capacitance fanout} -digits 1 > $reports/place_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.txt
report_design_area > $reports/place_area.txt
check_setup -verbose > $reports/place_check_setup.txt

source $::env(FLOW_DIR)/common/save.tcl
