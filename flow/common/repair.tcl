# Design repair that also sees the nets held by case analysis
#
# In each mode the constraints hold the test controls at a constant, and the
# timer gives a net under a constant no slew. repair_design then leaves such a
# net as it stands, however long: the partition's clock-gate test enable, one
# gate driving both lanes' clock gates 95 um apart, read 324 ps against the
# 320 ps limit at SS once the constant was taken off, while the constrained
# session read 71 ps. Sign-off reads its slew in full. The repair therefore runs
# with the test controls free, and the mode's constants are set again after it.

proc repair_design_all_nets {ports} {
  set held [get_ports $ports]
  if {[llength $held] != [llength $ports]} {
    error "repair_design_all_nets: not every port of {$ports} found"
  }
  if {![info exists ::mode] || $::mode ni {func shift}} {
    error "repair_design_all_nets: the constraints set no known mode"
  }
  unset_case_analysis $held
  repair_design
  set_case_analysis [expr {$::mode eq "shift" ? 1 : 0}] $held
}
