# Register-file banks in facing pairs along the north and south edges

source $::env(FLOW_DIR)/slice/settings.tcl
source $::env(FLOW_DIR)/common/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]
set lane_width [expr {$die_width / 2.0}]

# Banks by instance name
set level0 [dict create]
set level1 [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {$master eq $level0_master} {
    if {![regexp $level0_name $name -> {*}$level0_fields]} {
      error "2_macros: $name does not fit the level-0 name pattern"
    }
    dict set level0 $lane $bank $buffer $inst
  } elseif {$master eq $level1_master} {
    if {![regexp $level1_name $name -> {*}$level1_fields]} {
      error "2_macros: $name does not fit the level-1 name pattern"
    }
    dict set level1 $lane $bank $inst
  }
}
set lanes [lsort -integer [dict keys $level0]]
if {[llength $lanes] != 2 || [lsort -integer [dict keys $level1]] ne $lanes} {
  error "2_macros: expected two lanes of banks, found level 0 in {$lanes} and level 1 in {[dict keys $level1]}"
}
foreach lane $lanes {
  if {[dict size [dict get $level0 $lane]] != 8 || [dict size [dict get $level1 $lane]] != 8} {
    error "2_macros: lane $lane does not have eight banks at each level"
  }
}

# Sizes
set level0_width [expr {double([[$db findMaster $level0_master] getWidth]) / $dbu}]
set level0_height [expr {double([[$db findMaster $level0_master] getHeight]) / $dbu}]
set level1_width [expr {double([[$db findMaster $level1_master] getWidth]) / $dbu}]
set level1_height [expr {double([[$db findMaster $level1_master] getHeight]) / $dbu}]
set site_width 0.054
set track_step 0.048

# The north rows end on an M4 track below the die's top edge, so the macros' pins stay on track.
set level0_north [expr {floor(($die_top - $level0_height) / $track_step + 1e-9) * $track_step}]
set level1_north [expr {floor(($die_top - $level1_height) / $track_step + 1e-9) * $track_step}]

# A mirrored buffer (MY, pins east), the shared channel, then an unmirrored one
# (R0, pins west). Pairs stand back to back along the row.
proc place_pair {left right x y width channel} {
  place_macro -macro_name [$left getName] -location [list $x $y] -orientation MY -exact
  set right_x [expr {$x + $width + $channel}]
  place_macro -macro_name [$right getName] -location [list $right_x $y] -orientation R0 -exact
  $left setPlacementStatus LOCKED
  $right setPlacementStatus LOCKED
  return [expr {ceil(($right_x + $width + $::macro_pair_gap) / $::site_width - 1e-9) * $::site_width}]
}

# Rows of each lane, west half then east half
set row_length [expr {4 * (2 * $level0_width + $level0_channel) + 2 * (2 * $level1_width + $level1_channel)}]
foreach lane $lanes {
  set lane_west [expr {$lane * $lane_width}]
  set row_west [expr {$lane_west + round($west_share * ($lane_width - $row_length) / $site_width) * $site_width}]
  foreach {row level0_y level1_y level0_banks level1_pairs} [list \
      north $level0_north $level1_north {0 1 2 3} {{0 1} {2 3}} \
      south 0.0 0.0 {4 5 6 7} {{4 5} {6 7}}] {
    set x $row_west
    foreach bank $level0_banks {
      set left [dict get $level0 $lane $bank 0]
      set right [dict get $level0 $lane $bank 1]
      set x [place_pair $left $right $x $level0_y $level0_width $level0_channel]
    }
    foreach pair $level1_pairs {
      set left [dict get $level1 $lane [lindex $pair 0]]
      set right [dict get $level1 $lane [lindex $pair 1]]
      set x [place_pair $left $right $x $level1_y $level1_width $level1_channel]
    }
    if {$x > $lane_west + $lane_width} {
      error "2_macros: the $row row of lane $lane ends at $x, past its half of the die"
    }
    puts [format "2_macros: lane %d %s row from %.3f to %.3f um" $lane $row $row_west $x]
  }
}

source $::env(FLOW_DIR)/common/save.tcl
