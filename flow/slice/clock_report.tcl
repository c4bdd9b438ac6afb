# Clock tree of a stage at one corner: latency, skew, slew at every tree pin and
# the spread of the port registers around the mean arrival

set lib_corners $::env(LIB_CORNER)
source $::env(FLOW_DIR)/slice/settings.tcl
source $::env(FLOW_DIR)/common/libraries.tcl
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $kit/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}

set report [open $::env(CLOCK_REPORT) w]
set stage $::env(CLOCK_STAGE)
puts $report "== $stage at $lib_corners"

# Clock network by walking from the port through buffers, inverters and gates
set block [ord::get_db_block]
set pending [list [[$block findBTerm clk] getNet]]
set tree_pins {}
set sink_pins {}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[regexp {^(BUF|INV|ICG|CKINV|HB)} $master] && [[$iterm getMTerm] getName] in {A CLK}} {
      lappend tree_pins $pin_name
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
          lappend tree_pins "[$inst getName]/[[$output getMTerm] getName]"
        }
      }
    } else {
      lappend sink_pins $pin_name
    }
  }
}

# Slew at the sinks and at the tree's own pins, in ps
proc slew_summary {label names} {
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach name $names {
    set slew [get_property [get_pins $name] slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$slew > $::clock_slew_limit} {
      incr over
    }
  }
  return [format "%-12s %6d pins  worst slew %6.1f ps  over %g ps: %d  (%s)" $label [llength $names] $worst $::clock_slew_limit $over $worst_pin]
}
puts $report [slew_summary "clock pins" $sink_pins]
puts $report [slew_summary "tree pins" $tree_pins]

# Arrival at the sinks, registers and register files apart
proc arrival_summary {label names} {
  set count 0
  set sum 0.0
  set low 1e9
  set high -1e9
  foreach name $names {
    set pin [get_pins $name]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set sum [expr {$sum + ($late + $early) / 2.0}]
    incr count
    set low [expr {min($low, $early)}]
    set high [expr {max($high, $late)}]
  }
  if {$count == 0} {
    return "$label none"
  }
  return [format "%-22s %6d  early %6.1f  mean %6.1f  late %6.1f ps" $label $count $low [expr {$sum / $count}] $high]
}
set register_pins {}
set macro_pins {}
foreach name $sink_pins {
  if {[regexp {/(rclk|wclk)$} $name]} {
    lappend macro_pins $name
  } else {
    lappend register_pins $name
  }
}
puts $report [arrival_summary "registers" $register_pins]
puts $report [arrival_summary "register files" $macro_pins]

# Registers behind a register group's gate, by group, and the rest
proc gate_above {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [string map {\\ {}} [$inst getName]]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set groups [dict create]
set ungated_pins {}
foreach name $register_pins {
  set inst [$block findInst [regsub {/[^/]+$} $name {}]]
  set gate [gate_above [[$inst findITerm [regsub {^.*/} $name {}]] getNet]]
  if {$gate ne "" && ![regexp $lane_gate_name $gate]} {
    dict lappend groups $gate $name
  } else {
    lappend ungated_pins $name
  }
}
puts $report [arrival_summary "ungated registers" $ungated_pins]
puts $report [arrival_summary "gated registers" [concat {*}[dict values $groups]]]
foreach group [lsort [dict keys $groups]] {
  puts $report [arrival_summary "  $group" [dict get $groups $group]]
}
puts $report [format "mean arrival for port budgets %.1f ps" [mean_clock_arrival clk]]

# Port registers, which sign-off holds to the mean arrival
set port_registers {}
foreach inst [get_fanout -from [get_ports $port_register_inputs] -endpoints_only -only_cells] {
  lappend port_registers [get_full_name $inst]
}
foreach inst [get_fanin -to [get_ports $port_register_outputs] -startpoints_only -only_cells] {
  lappend port_registers [get_full_name $inst]
}
set port_clock_pins {}
foreach name [lsort -unique $port_registers] {
  if {$name ne "" && [llength [get_pins -quiet $name/CLK]] > 0} {
    lappend port_clock_pins $name/CLK
  }
}
puts $report [arrival_summary "port registers" $port_clock_pins]

# Skew by the timer, with derates, uncertainty and CRPR
foreach check {setup hold} {
  sta::redirect_string_begin
  report_clock_skew -$check -digits 1
  puts $report "skew for $check: [string trim [sta::redirect_string_end]]"
}
close $report
