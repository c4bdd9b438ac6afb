# New cells placed among the locked ones

source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/eco/settings.tcl
source $::env(FLOW_DIR)/top/open.tcl

set block [ord::get_db_block]
set reports $::env(REPORT_DIR)

# Fill by row, and the new cells
set added {}
set fill_rows [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match eco_* [$inst getName]]} {
    lappend added $inst
  } elseif {[string match DECAP* $master] || [string match FILLER* $master]} {
    set box [$inst getBBox]
    dict lappend fill_rows [$box yMin] [list $inst [$box xMin] [$box xMax]]
  }
}

# Room for the new cells
# Fill comes out only around each new cell. Refill takes the gaps again after routing.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set window [ord::microns_to_dbu $eco_fill_window]
set removed [dict create]
foreach inst $added {
  lassign [$inst getLocation] x y
  set row [expr {$y - $y % $row_height}]
  foreach row_y [list [expr {$row - $row_height}] $row [expr {$row + $row_height}]] {
    if {![dict exists $fill_rows $row_y]} {
      continue
    }
    foreach entry [dict get $fill_rows $row_y] {
      lassign $entry fill x_min x_max
      if {$x_max > $x - $window && $x_min < $x + $window} {
        dict set removed [$fill getName] $fill
      }
    }
  }
}
dict for {name fill} $removed {
  odb::dbInst_destroy $fill
}

# Every cell of the release is locked while the new ones are legalized, then takes
# its status back. The nets of the moved cells get new guides.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
set held [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0} {
    set status [$inst getPlacementStatus]
    if {$status in {PLACED}} {
      dict set held [$inst getName] $inst
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
dict for {name inst} $held {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
check_placement

# Placement report
set report [open $reports/eco_place.txt w]
puts $report "# Counter-clear ECO placement: fill taken out, and where each new cell stands, in um"
puts $report "fill_removed [dict size $removed]"
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $report [format "%-28s %8.2f %8.2f" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $report

source $::env(FLOW_DIR)/common/save.tcl
