# Abstract and slow-corner timing view of the partition, for the top

set timing_views 1
source $::env(FLOW_DIR)/slice/settings.tcl
source $::env(FLOW_DIR)/common/open.tcl

estimate_parasitics -placement
file mkdir $::env(VIEW_DIR)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/vsc_slice.lef
write_timing_model -library_name vsc_slice_SS $::env(VIEW_DIR)/vsc_slice_SS.lib
