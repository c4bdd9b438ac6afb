# Setup and hold of the stage at each loaded corner

set stage [file tail $::env(STAGE_OUT)]
set reports $::env(REPORT_DIR)
set handle [open $reports/${stage}_timing.txt w]
foreach corner $lib_corners {
  if {[llength $lib_corners] > 1} {
    set scene [sta::find_scene $corner]
  } else {
    set scene [sta::cmd_scene]
  }
  foreach {check min_max} {setup max hold min} {
    set worst [expr {[sta::worst_slack_scene $scene $min_max] * 1e12}]
    set total [expr {[sta::total_negative_slack_scene_cmd $scene $min_max] * 1e12}]
    puts $handle [format "%-6s %-3s wns %8.2f ps  tns %10.2f ps" $check $corner $worst $total]
  }
}
close $handle

report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/${stage}_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/${stage}_hold_paths.txt
report_design_area > $reports/${stage}_area.txt
