# Scan chains by location, and the scan enable tree

source $::env(FLOW_DIR)/slice/settings.tcl
source $::env(FLOW_DIR)/common/open.tcl

set scan_enable $scan_enable_port
set scan_blocks {}
set scan_regions {}
set scan_report $::env(REPORT_DIR)/scan_chains.txt
source $::env(FLOW_DIR)/scan/scan_stitch.tcl

source $::env(FLOW_DIR)/common/save.tcl
