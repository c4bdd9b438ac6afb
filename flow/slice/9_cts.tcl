# Clock tree, register files on its leaves, setup and hold repair

set lib_corners {SS FF}
source $::env(FLOW_DIR)/slice/settings.tcl
source $::env(FLOW_DIR)/common/open.tcl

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

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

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
  if {abs($pin_x - [$macro_box xMax]) < abs($pin_x - [$macro_box xMin])} {
    set x [expr {[$macro_box xMax] + round(1.5 * $dbu)}]
  } else {
    set x [expr {[$macro_box xMin] - round(1.5 * $dbu) - [[$buffer getMaster] getWidth]}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  dict set macro_buffers [$inst getName] $net
}
global_connect
puts "9_cts: [dict size $macro_buffers] register files hung on the register tree"
detailed_placement

# Timing with the built tree: port budgets now count from the mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
source $::env(FLOW_DIR)/common/timing.tcl
source $::env(FLOW_DIR)/common/save.tcl
