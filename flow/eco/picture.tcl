# The register block of the changed top, with only the ECO's cells and the nets it routed again

source [file join [file dirname [info script]] .. common picture_views.tcl]

# The new cells' extent, with some room around it
set block [ord::get_db_block]
set x_min 1e12
set y_min 1e12
set x_max -1e12
set y_max -1e12
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]]} {
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
}
set room 5.0
set area [list [expr {[ord::dbu_to_microns $x_min] - $room}] [expr {[ord::dbu_to_microns $y_min] - $room}] \
  [expr {[ord::dbu_to_microns $x_max] + $room}] [expr {[ord::dbu_to_microns $y_max] + $room}]]

# The picture is drawn from a copy in memory that keeps only the new cells, the
# blocks and the wires of the nets that touch a new cell
set touched [dict create]
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]]} {
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL"} {
        dict set touched [[$term getNet] getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $touched [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst [$block getInsts] {
  if {![string match eco_* [$inst getName]] && ![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
save_image -width 1600 -area $area \
  -display_option {Misc/Instances/Names false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  $::env(PICTURE_PNG)
