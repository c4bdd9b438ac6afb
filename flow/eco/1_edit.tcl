# Counter clear and block ID, edited at the register block's D inputs

source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/eco/settings.tcl
source $::env(FLOW_DIR)/top/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(REPORT_DIR)
set added {}

# Registers by their RTL names. Synthesis appends the flop type, and the flops
# hold the RTL value, so QN carries its complement. The database keeps the
# brackets of a name escaped.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] -> name]} {
    dict set registers $name $inst
  }
}

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "eco: no register $name"
  }
  return [dict get $registers $name]
}

proc complement {name} {
  return [[[register $name] findITerm QN] getNet]
}

# A new gate beside a given cell, with its output on a net named after it
proc gate {name kind pins near} {
  global block db eco_cells added
  set master [$db findMaster [dict get $eco_cells $kind]]
  set inst [odb::dbInst_create $block $master eco_$name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  set out [odb::dbNet_create $block eco_${name}_out]
  [$inst findITerm Y] connect $out
  $inst setLocation {*}[$near getLocation]
  $inst setPlacementStatus PLACED
  lappend added $inst
  return $out
}

# A register's D input moves behind a new gate, which takes the old D net on the
# pin named first
proc behind_d {register_name name kind old_pin pins} {
  set flop [register $register_name]
  set d [$flop findITerm D]
  set old [$d getNet]
  $d disconnect
  set out [gate $name $kind [concat [list $old_pin $old] $pins] $flop]
  $d connect $out
  return $old
}

# A buffer beside the driver of a net that the edit reads, so that the release's paths
# on that net see one small input and none of the edit's wiring. The register block's
# flops drive from QN, whose x1 stage gave the read value's paths 65 ps less setup
# slack for the edit's gates 20 um away.
proc tap {net name} {
  set driver [[$net getFirstOutput] getInst]
  return [gate tap_$name buf [list A $net] $driver]
}

# The copy of a net, through its buffers, that is driven nearest a given cell
# The reset distribution register sits 100 um south of the register block, and the
# sums that the counters add stand in the channels, up to 140 um east. A tap on the
# register's own output would hang a long branch on it.
proc nearest_copy {net near} {
  lassign [$near getLocation] x y
  set best $net
  set best_distance 1e12
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    set driver [$current getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best_distance} {
        set best $current
        set best_distance $distance
      }
    }
    foreach load [$current getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $best
}

# The core reset as the register block sees it, high in reset
set anchor [register u_regs.state\[0\]]
set reset_copy [nearest_copy [complement reset_west_n] $anchor]
puts "eco: reset taken from [$reset_copy getName]"

# The edit runs inside an incremental global route, so that the changed and new nets
# get their guides
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# Taps on the register block's state, write and select flops and on the reset
set state_0 [tap [complement u_regs.state\[0\]] state_0]
set state_1 [tap [complement u_regs.state\[1\]] state_1]
set write [tap [complement u_regs.write] write]
for {set select 0} {$select < 6} {incr select} {
  set select_n($select) [tap [complement u_regs.select\[$select\]] select_$select]
}
set in_reset [tap $reset_copy reset]

# Write access in the ACCESS state, out of reset
set access_write [gate access_write nor3 [list A $state_0 B $write C $in_reset] $anchor]
set no_clear [gate no_clear nand2 [list A $access_write B $state_1] $anchor]

# Counters
# A clear keeps the increment of its own cycle, so the bits that the increment
# reaches take it through a mux and the others are gated to zero.
set edited_bits 0
foreach {counter select increment width} $eco_counters {
  set low_bit [register u_regs.$counter\[0\]]
  set clear [gate ${counter}_clear nor2 [list A $no_clear B $select_n($select)] $low_bit]
  set keep [gate ${counter}_keep or2 [list A $no_clear B $select_n($select)] $low_bit]
  for {set bit 0} {$bit < $eco_width} {incr bit} {
    if {$bit < $width} {
      set increment_name [expr {$width == 1 ? $increment : "$increment\[$bit\]"}]
      # The inverter stands at the driver of the copy that it reads
      set copy [nearest_copy [complement $increment_name] $low_bit]
      set value [gate ${counter}_increment_$bit inv [list A $copy] [[$copy getFirstOutput] getInst]]
      behind_d u_regs.$counter\[$bit\] ${counter}_$bit ao22 B1 [list B2 $keep A1 $clear A2 $value]
    } else {
      behind_d u_regs.$counter\[$bit\] ${counter}_$bit and2 A [list B $keep]
    }
    incr edited_bits
  }
}

# Block ID
# The read value takes the ID when select[0] is the highest select bit set, as the
# read mux gives priority to the highest. Bit 0 falls and bit 1 rises.
set others [gate id_others and5 [list A $select_n(1) B $select_n(2) C $select_n(3) D $select_n(4) E $select_n(5)] $anchor]
set access_id [gate id_access nor2 [list A $state_0 B $select_n(0)] $anchor]
set no_id [gate id_miss nand3 [list A $access_id B $state_1 C $others] $anchor]
set id [gate id_hit inv [list A $no_id] $anchor]
foreach {bit change} $eco_id_bits {
  if {$change eq "clear"} {
    behind_d u_regs.read_data\[$bit\] read_data_$bit and2 A [list B $no_id]
  } else {
    behind_d u_regs.read_data\[$bit\] read_data_$bit or2 A [list B $id]
  }
  incr edited_bits
}

global_route -end_incremental
global_connect

# Edit report
set report [open $reports/eco_edit.txt w]
set kinds [dict create]
foreach inst $added {
  dict incr kinds [[$inst getMaster] getName]
}
puts $report "# Counter-clear ECO: cells added by the edit, by master"
dict for {master count} $kinds {
  puts $report [format "%-24s %4d" $master $count]
}
puts $report "edit_cells [llength $added]"
puts $report "edited_registers $edited_bits"
puts $report "reset_net [$reset_copy getName]"
close $report
puts "eco: [llength $added] cells added at $edited_bits register inputs"

source $::env(FLOW_DIR)/common/save.tcl
