# Pins by edge

source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/open.tcl

set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  }
  return $names
}

# Pins in a row along one edge, from start in steps of step um
proc place_row {ports edge layer start step} {
  global die_width die_height
  set offset $start
  foreach port $ports {
    switch $edge {
      west  { set location [list 0 $offset] }
      east  { set location [list $die_width $offset] }
      north { set location [list $offset $die_height] }
      south { set location [list $offset 0] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set offset [expr {$offset + $step}]
  }
}

# Partitions by number, for the east pins
set slice_box {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    regexp {(\d+)} [$inst getName] -> index
    set box [$inst getBBox]
    dict set slice_box $index [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}

# West edge, input stream
# It enters at mid-height, between the header queues of partitions 1 and 2.
set stream [port_names {s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tdata*}]
set top [expr {$die_height / 2 + $stream_pitch * ([llength $stream] - 1) / 2}]
place_row $stream west $pin_layer_west_east $top -$stream_pitch

# East edge, one output stream beside each partition
dict for {index box} $slice_box {
  set voxels [port_names [list m${index}_axis_tdata* m${index}_axis_tid m${index}_axis_tvalid \
    m${index}_axis_tlast m${index}_axis_tready]]
  set centre [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
  set top [expr {$centre + $voxel_pitch * ([llength $voxels] - 1) / 2}]
  place_row $voxels east $pin_layer_west_east $top -$voxel_pitch
}

# North edge, register port over the west strip
set register [port_names {reg_clk reg_rst_n reg_req reg_we reg_ack reg_addr* reg_wdata* reg_rdata*}]
place_row $register north $pin_layer_north_south 2.0 $north_south_pitch

# South edge, test, clock and reset
# Clock and reset stand over the southern partition, whose obstructions end at M6, so they
# are drawn on M7. The clock takes the gap in the M7 straps below the partitions' clock pins,
# where its trunk runs north, and the reset the gap 5.4 um to the west, about halfway between
# the core's and the east strip's synchronizers.
set test [port_names {scan_en test_mode scan_in* scan_out*}]
place_row $test south $pin_layer_north_south 12.0 $north_south_pitch
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    set clock_box [[$inst findITerm $clock_port] getBBox]
  }
}
set trunk_x [ord::dbu_to_microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
place_pin -pin_name $clock_port -layer $clock_pin_layer -location [list $trunk_x 0] -force_to_die_boundary
place_pin -pin_name $reset_port -layer $clock_pin_layer -location [list [expr {$trunk_x - 5.4}] 0] -force_to_die_boundary

source $::env(FLOW_DIR)/common/save.tcl
