# Scan flops in place of the plain flops

source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/open.tcl

set scan_enable $scan_enable_port
source $::env(FLOW_DIR)/scan/scan_swap.tcl

source $::env(FLOW_DIR)/common/save.tcl
