# Timing view of the top at one corner, in a session of its own

set lib_corners $::env(LIB_CORNER)
source $::env(FLOW_DIR)/common/libraries.tcl
read_liberty $::env(BLOCK_LIB)
read_db $::env(STAGE_IN)
source $kit/setRC.tcl
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1

# The view leaves the port drivers out, because the model would count the
# driver's delay into every arc, the clock port's too. The constraints are read
# from a copy without set_driving_cell, in the functional mode.
set ::SIGNOFF_MODE func
set work $::env(WORK_DIR)
file mkdir $work
set source [open $::env(SDC_FILE)]
set lines [split [read $source] "\n"]
close $source
set undriven [open $work/undriven.sdc w]
puts $undriven [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $undriven
read_sdc $work/undriven.sdc

write_timing_model -library_name $::env(DESIGN)_$lib_corners $work/$::env(DESIGN)_$lib_corners.lib
