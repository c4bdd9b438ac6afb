# Scan chains by location, and the scan enable tree

source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/open.tcl

# Chains stay within the west or the east strip
set block [ord::get_db_block]
set west_edge [ord::dbu_to_microns [[$block getDieArea] xMax]]
set east_edge 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    set west_edge [expr {min($west_edge, [ord::dbu_to_microns [[$inst getBBox] xMin]])}]
    set east_edge [expr {max($east_edge, [ord::dbu_to_microns [[$inst getBBox] xMax]])}]
  }
}
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set scan_regions [list [list 0 $west_edge] [list $east_edge $die_width]]

set scan_enable $scan_enable_port
set scan_report $::env(REPORT_DIR)/scan_chains.txt
source $::env(FLOW_DIR)/scan/scan_stitch.tcl

source $::env(FLOW_DIR)/common/save.tcl
