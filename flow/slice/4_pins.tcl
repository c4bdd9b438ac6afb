# Ports by edge, where release 1.1 placed them

source $::env(FLOW_DIR)/slice/settings.tcl
source $::env(FLOW_DIR)/common/open.tcl

# The pin placer put release 1.1's pins by the netlist's connections, clock at
# the middle of the north edge, data, reset and scan on the west edge and the
# voxel stream on the east edge. The top is built around those places, so later
# netlists take them from the table that flow/slice/freeze_pins.py wrote from
# release 1.1's routed partition.
source $::env(FLOW_DIR)/slice/pins.tcl

set block [ord::get_db_block]
set missing {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "4_pins: no place for [llength $missing] ports: [lrange $missing 0 9]"
}

source $::env(FLOW_DIR)/common/save.tcl
