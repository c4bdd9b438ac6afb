# Design rules, setup and hold repaired on the new cells alone

set ::clock_tree_built 1
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/eco/settings.tcl
source $::env(FLOW_DIR)/top/open_corners.tcl

set block [ord::get_db_block]
set reports $::env(REPORT_DIR)

# Every cell and net of the release is held, so repair can only size the new cells
# and buffer the new nets
set before [dict create]
set held {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
  if {![string match eco_* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![string match eco_* [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -global_routing
report_worst_slack -max > $reports/eco_repair_before.txt
report_worst_slack -min >> $reports/eco_repair_before.txt

global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Repair cells and nets take the ECO's prefix
set repaired 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    $inst rename eco_[$inst getName]
    incr repaired
  }
}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match eco_* [[$driver getInst] getName]] && ![string match eco_* [$net getName]]} {
    $net rename eco_[$net getName]
  }
}

# Repair cells legalized with the rest locked
set locked {}
foreach inst [$block getInsts] {
  if {![string match eco_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
check_placement
foreach object $held {
  $object setDoNotTouch 0
}

# Slack on the routed estimate, and through each new cell
estimate_parasitics -global_routing
report_worst_slack -max > $reports/eco_repair_wns.txt
report_worst_slack -min > $reports/eco_repair_hold.txt
set report [open $reports/eco_repair_cells.txt w]
puts $report "# Counter-clear ECO: repair cells, and the worst slack through each new cell on the routed estimate, in ps"
puts $report "repair_cells $repaired"
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]]} {
    set pin [get_pins [$inst getName]/Y]
    puts $report [format "%-32s %-22s setup %7.1f hold %7.1f" [$inst getName] [[$inst getMaster] getName] \
      [expr {[get_property $pin slack_max] * 1.0}] [expr {[get_property $pin slack_min] * 1.0}]]
  }
}
close $report
puts "eco: $repaired repair cells"

source $::env(FLOW_DIR)/common/save.tcl
