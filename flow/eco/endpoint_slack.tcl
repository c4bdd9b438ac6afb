# Setup and hold slack at every timing endpoint of a top database, and at the output of
# every cell that the ECO added, in one mode at one corner, on the parasitics that
# sign-off extracted

set ::clock_tree_built 1
set lib_corners $::env(LIB_CORNER)
source $::env(FLOW_DIR)/common/libraries.tcl
read_liberty $::env(SLICE_LIB)
read_db $::env(STAGE_IN)
set SIGNOFF_MODE $::env(SIGNOFF_MODE)
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

set out [open $::env(SLACK_FILE) w]
puts $out "# endpoint\tsetup_ps\thold_ps"
foreach pin [concat [get_pins -of_objects [all_registers] -filter "direction == input"] [all_outputs]] {
  if {[regexp {/(CLK|clk)$} [get_full_name $pin]]} {
    continue
  }
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {$setup eq "INF" && $hold eq "INF"} {
    continue
  }
  puts $out "[get_full_name $pin]\t$setup\t$hold"
}
close $out

set out [open [file rootname $::env(SLACK_FILE)].cells.tsv w]
puts $out "# cell\tmaster\tsetup_ps\thold_ps"
foreach inst [get_cells eco_*] {
  set pin [get_pins [get_full_name $inst]/Y]
  puts $out "[get_full_name $inst]\t[get_property $inst ref_name]\t[get_property $pin slack_max]\t[get_property $pin slack_min]"
}
close $out
