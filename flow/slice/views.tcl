# Abstract and timing view of the partition at one corner, for the top

set lib_corners $::env(LIB_CORNER)
set timing_views 1
source $::env(FLOW_DIR)/slice/settings.tcl
source $::env(FLOW_DIR)/common/libraries.tcl
read_db $::env(STAGE_IN)
source $kit/setRC.tcl

# The routed partition's own parasitics, read ahead of the constraints as in
# sign-off; the placed one's are estimated and its clocks are ideal
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
} else {
  read_sdc $::env(SDC_FILE)
  estimate_parasitics -placement
}

file mkdir $::env(VIEW_DIR)
write_timing_model -library_name vsc_slice_$lib_corners $::env(VIEW_DIR)/vsc_slice_$lib_corners.lib
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/vsc_slice.lef
}
