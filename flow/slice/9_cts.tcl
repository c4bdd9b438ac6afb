# Clock tree, register files on its leaves, setup and hold repair

set lib_corners {SS FF}
source $::env(FLOW_DIR)/slice/settings.tcl
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/repair.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# The tree's inner pins are held to the clock pins' slew aim as well
set_max_transition $clock_max_slew -clock_path [get_clocks clk]
set block [ord::get_db_block]

# Register-file clocks off the tree
# The tree builder would give the 48 register files a macro tree of their own,
# clocked far ahead of the registers that they talk to. We take their clock pins
# off here and hang each register file on a leaf of its lane's tree below.
proc clock_gate_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    lappend macro_clocks [list $inst $iterm [clock_gate_of [$iterm getNet]]]
    $iterm disconnect
  }
}

# Register groups' clock gates in the tree's faster flavour
# Each register group's gate heads a subtree that the tree builder balances
# against the rest of its lane, and the slowest of them sets the lane's
# insertion. As synthesized (ICGx1 in RVT) they put the partition's latest
# arrival at 394.5 ps at SS against 364.4 ps in release 1.1. The lanes' own
# gates stay as released, so that the lanes' insertion does too.
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]
      && ![regexp $lane_gate_name [string map {\\ {}} [$inst getName]]]} {
    $inst swapMaster [[ord::get_db] findMaster $clock_gate_master]
    incr gates
  }
}
puts "9_cts: $gates register group gates as $clock_gate_master"

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

# Inner buffers of the tree in the faster flavour, on the same footprint: every
# buffer that the tree builder added, but the leaves
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match clkbuf_* $name] && ![string match clkbuf_leaf_* $name]
      && [regsub {_ASAP7_75t_L$} $master "_ASAP7_75t_$clock_inner_flavour" faster]} {
    $inst swapMaster [[ord::get_db] findMaster $faster]
    incr swapped
  }
}
if {$swapped == 0} {
  error "9_cts: no inner buffer of the tree found"
}
puts "9_cts: $swapped inner tree buffers in the $clock_inner_flavour flavour"

# Leaves of the tree: buffers that drive register clock pins, by clock gate
set leaves [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set drives_registers 0
  foreach load [$output getITerms] {
    if {[[$load getMTerm] getName] eq "CLK" && [[[$load getInst] getMaster] getName] ne [$master getName]} {
      set drives_registers 1
      break
    }
  }
  if {$drives_registers} {
    set gate [clock_gate_of $output]
    if {$gate ne ""} {
      dict lappend leaves $gate $inst
    }
  }
}

# One buffer for each register file, driven from the input of the nearest leaf
# of its lane and placed beside the clock pins. Its two clock pins load it with
# 50 fF, twice a leaf's registers, so it is a size above the leaves.
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set macro_buffers [dict create]

# These buffers draw the most current of any cell, about 65 uA each, and the
# channels beside the register files are fed by one M5 strap pair. Placed at
# the row ends, the thin rails between them and the strap dropped 6.3 mV
# against a budget of 5.25, so each buffer is centred on the strap pair
# nearest its clock pin.
proc strap_centres {block net_name} {
  set centres {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
  return $centres
}
set vdd_straps [strap_centres $block VDD]
set vss_straps [strap_centres $block VSS]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set buffer_spots {}
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach entry $macro_clocks {
  lassign $entry inst iterm gate
  if {[dict exists $macro_buffers [$inst getName]]} {
    $iterm connect [dict get $macro_buffers [$inst getName]]
    continue
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach leaf [dict get $leaves $gate] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set macro_box [$inst getBBox]
  set name [string map {\\ {} [ _ ] _ . _} [$inst getName]]
  set buffer [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] clkbuf_macro_$name]
  set net [odb::dbNet_create $block clknet_macro_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set width [[$buffer getMaster] getWidth]
  if {abs($pin_x - [$macro_box xMax]) < abs($pin_x - [$macro_box xMin])} {
    set x [expr {[$macro_box xMax] + round(1.5 * $dbu)}]
    set low [expr {[$macro_box xMax] + round(1.0 * $dbu) + $width / 2}]
    set high [expr {[$macro_box xMax] + round(5.0 * $dbu)}]
  } else {
    set x [expr {[$macro_box xMin] - round(1.5 * $dbu) - $width}]
    set low [expr {[$macro_box xMin] - round(5.0 * $dbu)}]
    set high [expr {[$macro_box xMin] - round(1.0 * $dbu) - $width / 2}]
  }
  set nearest ""
  foreach strap $vdd_straps {
    lassign $strap strap_x strap_low strap_high
    if {$strap_x < $low || $strap_x > $high || $pin_y < $strap_low || $pin_y > $strap_high} {
      continue
    }
    set partner ""
    foreach other $vss_straps {
      lassign $other other_x other_low other_high
      if {$pin_y >= $other_low && $pin_y <= $other_high
          && ($partner eq "" || abs($other_x - $strap_x) < abs($partner - $strap_x))} {
        set partner $other_x
      }
    }
    set centre [expr {($strap_x + $partner) / 2}]
    if {$nearest eq "" || abs($centre - $pin_x) < abs($nearest - $pin_x)} {
      set nearest $centre
    }
  }
  if {$nearest ne ""} {
    set x [expr {($nearest - $width / 2) / $site_width * $site_width}]
  } else {
    puts "9_cts: no strap pair beside [$inst getName], buffer at the row end"
  }

  # The register files of a facing pair have their clock pins at one height.
  # Their buffers would then share a rail, so the second goes two rows down.
  set y [expr {$pin_y / $row_height * $row_height}]
  foreach spot $buffer_spots {
    lassign $spot other_x other_y
    if {abs($other_x - $x) < $width && abs($other_y - $y) < 2 * $row_height} {
      set y [expr {$other_y - 2 * $row_height}]
    }
  }
  lappend buffer_spots [list $x $y]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set fixed_here 1
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] == $y && [$row_box xMin] <= $x && [$row_box xMax] >= $x + $width} {
      $buffer setOrient [$row getOrient]
      $buffer setLocation $x $y
      set shift [expr {$y - [[$buffer getBBox] yMin]}]
      $buffer setLocation $x [expr {$y + $shift}]
      set fixed_here 0
    }
  }

  # Held where it stands unless a tap, a macro or another buffer is in the
  # way, which the legalizer then resolves
  set box [$buffer getBBox]
  foreach other_box $fixed_boxes {
    lassign $other_box x_low y_low x_high y_high
    if {$x_low < [$box xMax] && $x_high > [$box xMin] && $y_low < [$box yMax] && $y_high > [$box yMin]} {
      set fixed_here 1
    }
  }
  if {!$fixed_here} {
    $buffer setPlacementStatus FIRM
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  dict set macro_buffers [$inst getName] $net
}
global_connect
puts "9_cts: [dict size $macro_buffers] register files hung on the register tree"
detailed_placement

# Timing with the built tree: port budgets now count from the mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
repair_design_all_nets $test_ports
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
source $::env(FLOW_DIR)/common/timing.tcl
source $::env(FLOW_DIR)/common/save.tcl
