# Placement, supply pins and routed nets of a level's final database

set reports $::env(REPORT_DIR)
set summary_file $reports/final_checks.txt
file delete $summary_file

source $::env(FLOW_DIR)/common/libraries.tcl
if {[info exists ::env(SLICE_LIB)]} {
  read_liberty $::env(SLICE_LIB)
}
set database $::env(STAGE_IN)
if {![file readable $database]} {
  error "final_checks: cannot read $database"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0 || [llength [$block getNets]] == 0} {
  error "final_checks: $database holds no placed design"
}

# Offenders go to the log, the first 20 of each kind
proc offender {kind name} {
  incr ::offenders($kind)
  if {$::offenders($kind) <= 20} {
    puts "final_checks: $kind $name"
  }
}

# Legal placement
# check_placement stops with an error when it finds a fault, so its own report
# gives the count. Any other error, or a report that lists nothing, stops here.
set placement_report $reports/final_placement.rpt
file delete $placement_report
if {[catch {check_placement -report_file_name $placement_report} message]} {
  if {![file readable $placement_report]} {
    error "final_checks: check_placement failed with no report: $message"
  }
  set handle [open $placement_report]
  set placement_errors [regexp -all {"sources"\s*:} [read $handle]]
  close $handle
  if {$placement_errors == 0} {
    error "final_checks: check_placement failed and $placement_report lists no fault: $message"
  }
} else {
  set placement_errors 0
}

# Macros placed, inside the die and clear of one another
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend illegal [$inst getName]
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set box [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set other [[lindex $macros $second] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
        [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      lappend illegal [[lindex $macros $first] getName] [[lindex $macros $second] getName]
    }
  }
}
set illegal [lsort -unique $illegal]
foreach name $illegal {
  offender illegal_macro $name
}

# Supply pins
# Every instance, macros and partitions included, needs a power and a ground
# pin, each on a net of its own kind. A view without one counts as unconnected.
set supply_pins 0
set unconnected_supply_pins 0
foreach inst [$block getInsts] {
  set kinds {}
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    lappend kinds $kind
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr unconnected_supply_pins
      offender unconnected_supply_pin "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach kind {POWER GROUND} {
    if {$kind ni $kinds} {
      incr unconnected_supply_pins
      offender missing_supply_pin "[$inst getName] $kind"
    }
  }
}

# Cells that drive nothing
# A cell with outputs must drive a load or a port from at least one of them.
# Cells without signal outputs (taps, fill, decaps, diodes) are left out.
set unused_cells 0
foreach inst [$block getInsts] {
  set outputs 0
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      set loaded 1
      break
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        set loaded 1
        break
      }
    }
    if {$loaded} break
  }
  if {$outputs > 0 && !$loaded} {
    incr unused_cells
    offender unused_cell "[$inst getName] [[$inst getMaster] getName]"
  }
}

# Pin shapes of a net as {layer rectangle} pairs, one list per pin
proc pin_shapes {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set shapes {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend shapes [list [$layer getName] $rect]
    }
    lappend pins $shapes
  }
  foreach bterm [$net getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box getBox]]
      }
    }
    lappend pins $shapes
  }
  return $pins
}

# True when the pins' shapes touch on a shared layer into one piece
proc pins_abut {net} {
  set pins [pin_shapes $net]
  set joined [list [lindex $pins 0]]
  set waiting [lrange $pins 1 end]
  set grown 1
  while {[llength $waiting] > 0 && $grown} {
    set grown 0
    set still {}
    foreach pin $waiting {
      set touches 0
      foreach shape $pin {
        foreach member $joined {
          foreach piece $member {
            if {[lindex $shape 0] eq [lindex $piece 0] && [[lindex $shape 1] intersects [lindex $piece 1]]} {
              set touches 1
              break
            }
          }
          if {$touches} break
        }
        if {$touches} break
      }
      if {$touches} {
        lappend joined $pin
        set grown 1
      } else {
        lappend still $pin
      }
    }
    set waiting $still
  }
  return [expr {[llength $waiting] == 0}]
}

# Routed signal nets
# Supply nets carry special wires only, and a net of one pin needs no wire.
# A signal net with special wires counts as routed.
set signal_nets 0
set unrouted_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] ne "NULL" || [llength [$net getSWires]] > 0} {
    continue
  }
  if {[pins_abut $net]} {
    puts "final_checks: [$net getName] has no wire, its pins abut"
    continue
  }
  incr unrouted_nets
  offender unrouted_net [$net getName]
}

set handle [open $summary_file w]
puts $handle "instances [llength [$block getInsts]]"
puts $handle "macros [llength $macros]"
puts $handle "supply_pins $supply_pins"
puts $handle "signal_nets $signal_nets"
puts $handle "placement_errors $placement_errors"
puts $handle "illegal_macros [llength $illegal]"
puts $handle "unconnected_supply_pins $unconnected_supply_pins"
puts $handle "unrouted_nets $unrouted_nets"
puts $handle "unused_cells $unused_cells"
close $handle
