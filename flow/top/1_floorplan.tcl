# Die from the partition's size, the four partitions and the eight header queues

source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/common/libraries.tcl
read_liberty $::env(SLICE_LIB)

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $kit/lef/$macro.lef
}
read_lef $::env(SLICE_LEF)
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Blocks by master, each with the first number in its name (u_slice2 is 2)
proc blocks_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      regexp {(\d+)} [$inst getName] -> index
      lappend found [list $index [$inst getName]]
    }
  }
  return [lsort -integer -index 0 $found]
}

# Die
set slice [[ord::get_db] findMaster $slice_master]
set slice_width [ord::dbu_to_microns [$slice getWidth]]
set slice_height [ord::dbu_to_microns [$slice getHeight]]
set slice_x [snap_up $west_strip $x_step]
set slice_pitch [snap_up [expr {$slice_height + $channel}] $y_step]
set die_width [snap_up [expr {$slice_x + $slice_width + $east_strip}] $x_step]
set die_height [expr {4 * $slice_pitch}]
set outline [list 0 0 $die_width $die_height]
initialize_floorplan -die_area $outline -core_area $outline -site asap7sc7p5t
source $kit/openRoad/make_tracks.tcl

# Partitions, north to south
set slices [blocks_of $slice_master]
if {[llength $slices] != 4} {
  error "floorplan: [llength $slices] partitions, not 4"
}
foreach entry $slices {
  lassign $entry index name
  set y [expr {$die_height - ($index + 1) * $slice_pitch}]
  place_macro -macro_name $name -location [list $slice_x $y] -orientation R0 -exact
  set slice_y($index) $y
}

# Header queues, two columns in the west strip, both lanes of a partition beside it
# The queue's pins are on its west edge, so the west column is mirrored and the two columns
# face their pins into the channel between them.
set queues [blocks_of $queue_master]
if {[llength $queues] != 8} {
  error "floorplan: [llength $queues] header queues, not 8"
}
set queue [[ord::get_db] findMaster $queue_master]
set queue_width [ord::dbu_to_microns [$queue getWidth]]
set queue_height [ord::dbu_to_microns [$queue getHeight]]
set east_column [snap_up [expr {$queue_width + $queue_channel}] 0.054]
foreach entry $queues {
  lassign $entry lane name
  set partition [expr {$lane / 2}]
  set y [snap_up [expr {$slice_y($partition) + ($slice_height - $queue_height) / 2}] $y_step]
  if {$lane % 2 == 0} {
    place_macro -macro_name $name -location [list 0 $y] -orientation MY -exact
  } else {
    place_macro -macro_name $name -location [list $east_column $y] -orientation R0 -exact
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Room for the clock tree
# The top's trunk runs north over the partitions' clock pins, at the middle of their north
# edges, and drops into the channel above each partition to a buffer beside its clock pin.
# Soft blockages keep placement off those spots and leave them to the tree.
set clock_pin [[$block findInst [lindex $slices 0 1]] findITerm $clock_port]
set centre_line [ord::dbu_to_microns [expr {([[$clock_pin getBBox] xMin] + [[$clock_pin getBBox] xMax]) / 2}]]
foreach entry $slices {
  lassign $entry index name
  set bottom [ord::microns_to_dbu [expr {$slice_y($index) + $slice_height}]]
  set top [ord::microns_to_dbu [expr {$slice_y($index) + $slice_pitch}]]
  set west [ord::microns_to_dbu [expr {$centre_line - $clock_room / 2}]]
  set east [ord::microns_to_dbu [expr {$centre_line + $clock_room / 2}]]
  set blockage [odb::dbBlockage_create $block $west $bottom $east $top]
  $blockage setSoft
}

set report [open $::env(REPORT_DIR)/floorplan.txt w]
puts $report [format "die_um %.3f x %.3f" $die_width $die_height]
puts $report [format "aspect %.3f" [expr {$die_width / $die_height}]]
puts $report [format "partition_um %.3f x %.3f" $slice_width $slice_height]
puts $report [format "west_strip_um %.3f" $slice_x]
puts $report [format "east_strip_um %.3f" [expr {$die_width - $slice_x - $slice_width}]]
puts $report [format "channel_um %.3f" [expr {$slice_pitch - $slice_height}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report [format "block %s %s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}
close $report

source $::env(FLOW_DIR)/common/save.tcl
