# Ports by edge

source $::env(FLOW_DIR)/slice/settings.tcl
source $::env(FLOW_DIR)/common/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]

# Clock at the middle of the north edge, halfway between two M5 strap pairs
set strap_gap_middle [expr {0.3 + $strap_pitch_m5 / 2.0}]
set clock_x [expr {$strap_gap_middle + round(($die_width / 2.0 - $strap_gap_middle) / $strap_pitch_m5) * $strap_pitch_m5}]
place_pin -pin_name $clock_port -layer $pin_layer_north_south -location [list $clock_x $die_top] -force_to_die_boundary

# Data, reset and scan on the west edge, voxel stream on the east edge
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}
set_io_pin_constraint -pin_names [port_names $west_ports] -region left:*
set_io_pin_constraint -pin_names [port_names $east_ports] -region right:*
place_pins -hor_layers $pin_layer_west_east -ver_layers $pin_layer_north_south

source $::env(FLOW_DIR)/common/save.tcl
