# Repair, legal placement and the placement timing report

source $::env(FLOW_DIR)/slice/settings.tcl
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/repair.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# A buffer at each data port, so that a port's load and slew don't depend on
# how far its register stands from the pin
buffer_ports
repair_design_all_nets $test_ports
repair_timing -setup

# Spare slack goes to leakage, which also holds SLVT under its 32% share
repair_timing -recover_power 100
detailed_placement
optimize_mirroring
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# Reports at the slow corner, with the constraints' derates
estimate_parasitics -placement
set reports $::env(REPORT_DIR)
report_worst_slack -max > $reports/place_wns.txt
report_tns > $reports/place_tns.txt
report_checks -path_delay max -group_path_count 30 -fields {slew capacitance fanout} -digits 1 > $reports/place_paths.txt
report_checks -path_delay max -group_path_count 5000 -slack_max 0 -format end -digits 1 > $reports/place_violators.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.txt
report_design_area > $reports/place_area.txt
check_setup -verbose > $reports/place_check_setup.txt

source $::env(FLOW_DIR)/common/save.tcl
