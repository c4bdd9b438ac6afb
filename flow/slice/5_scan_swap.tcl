# Scan flops in place of the plain flops

source $::env(FLOW_DIR)/slice/settings.tcl
source $::env(FLOW_DIR)/common/open.tcl

set scan_enable $scan_enable_port
set scan_keep_out {}
source $::env(FLOW_DIR)/scan/scan_swap.tcl

source $::env(FLOW_DIR)/common/save.tcl
