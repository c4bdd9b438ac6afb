# Final database, DEF and netlist, then checks and timing on extracted wires

set ::clock_tree_built 1
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/open_corners.tcl

set reports $::env(REPORT_DIR)
set final $::env(FINAL_DIR)
file mkdir $final
check_placement
set wiring_faults [check_wiring]
detailed_route -check_only -output_drc $reports/final_drc.rpt
set router_violations [regexp -all -line {^violation type:} [read [set handle [open $reports/final_drc.rpt]]]]
close $handle

# The database and DEF go out before extraction, which drops the router's patches.
write_db $final/vsc_top.odb
write_def $final/vsc_top.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $final/vsc_top.v

# Timing at both corners on extracted wires
extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules
report_worst_slack -max > $reports/final_wns.txt
report_tns > $reports/final_tns.txt
report_worst_slack -min > $reports/final_hold.txt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/final_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_design_area > $reports/final_area.txt

# Clock groups on the routed wires, against the balance of the tree stage
source $::env(FLOW_DIR)/top/clock_groups.tcl
set report [open $reports/clock_routed.txt w]
puts $report "# Clock tree on the routed layout, extracted wires, latency at register clock pins in ps,\n# the partitions' own tree included as their views give it"
set groups [clock_groups]
set drop_slew [get_property [get_pins "[[dict get $groups partition,0] getName]/Y"] slew_max_rise]
set insertion [view_insertion $::env(SLICE_LIB) clk $drop_slew]
puts $report [format "\n## Groups at the slow corner, latest rising arrival, partition insertion %.1f ps" $insertion]
foreach group [lsort [dict keys $groups]] {
  puts $report [format "%-20s %7.1f" $group [group_latency $group [dict get $groups $group] $insertion]]
}
close $report
foreach corner {slow fast} {
  set report [open $reports/clock_routed.txt a]
  puts $report "\n## $corner"
  close $report
  report_clock_skew -include_internal_latency -corner $corner -digits 1 >> $reports/clock_routed.txt
  report_clock_latency -include_internal_latency -corner $corner -digits 1 >> $reports/clock_routed.txt
}

# Figures for the run record and the CI check
proc report_figure {path pattern} {
  set handle [open $path]
  regexp $pattern [read $handle] -> value
  close $handle
  return $value
}
set summary [open $reports/final_summary.txt w]
puts $summary "setup_wns_ps [report_figure $reports/final_wns.txt {worst slack max (\S+)}]"
puts $summary "setup_tns_ps [report_figure $reports/final_tns.txt {tns max (\S+)}]"
puts $summary "hold_wns_ps [report_figure $reports/final_hold.txt {worst slack min (\S+)}]"
puts $summary "design_area_um2 [report_figure $reports/final_area.txt {Design area (\S+)}]"
puts $summary "router_violations $router_violations"
puts $summary "wiring_faults $wiring_faults"
close $summary
