# First global placement, for wire length only
# A timing-driven run would buffer the scan enable ahead of its own tree.

source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/open.tcl

set block [ord::get_db_block]
set die [$block getDieArea]

# Output ports that a net reaches through gates, not through registers or blocks
proc gated_ports {net} {
  set ports {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0 && [llength $seen] < 200} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net in $seen} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports $bterm
      }
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || [$master isBlock] || [regexp {^(DFF|SDF|ICG)} [$master getName]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $ports
}

# Reset synchronizers beside the handshakes they gate
# A synchronizer's output drives both its port handshakes and the reset distribution.
# Placement would pull it halfway between, so a region holds it at the middle of the ports
# that it reaches, where its paths to them are shortest.
set margin [ord::microns_to_dbu 6.0]
foreach inst [$block getInsts] {
  if {![string match $gating_reset_stages [$inst getName]]} {
    continue
  }
  set ports [gated_ports [[$inst findITerm QN] getNet]]
  if {[llength $ports] == 0} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach bterm $ports {
    set box [$bterm getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {min(max($sum_x / [llength $ports], [$die xMin] + $margin), [$die xMax] - $margin)}]
  set y [expr {min(max($sum_y / [llength $ports], [$die yMin] + $margin), [$die yMax] - $margin)}]
  set name "[$inst getName]_region"
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $margin}] [expr {$y + $margin}]
  set group [odb::dbGroup_create $region $name]
  $group addInst $inst
  puts [format "place: %s held at %.1f %.1f um beside %d ports" [$inst getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $ports]]
}

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -density $place_density -pad_left 1 -pad_right 1

source $::env(FLOW_DIR)/common/save.tcl
