# Constraints of one mode as the timer holds them on the final layout, at SS

set lib_corners SS
source $::env(FLOW_DIR)/common/libraries.tcl
if {[info exists ::env(BLOCK_LIB)]} {
  read_liberty $::env(BLOCK_LIB)
}
read_db $::env(STAGE_IN)
source $kit/setRC.tcl
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(MODE)
read_sdc $::env(SDC_FILE)
write_sdc -digits 4 $::env(HANDOFF_DIR)/$::env(DESIGN).$::env(MODE).sdc
