# Flat timing of the top with every partition copy linked in, one mode and corner a session

set corner $::env(FLAT_CORNER)
set ::SIGNOFF_MODE $::env(FLAT_MODE)

# Libraries of the corner
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
set macros $::env(FLAT_MACROS)

# Both levels, linked
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design vsc_top

set partitions {}
foreach cell [get_cells -filter "ref_name == vsc_slice"] {
  lappend partitions [get_full_name $cell]
}
set partitions [lsort $partitions]
puts "flat: partitions $partitions"
if {[llength $partitions] != 4} {
  error "flat: expected 4 partition copies, found [llength $partitions]"
}

# Parasitics of each level, the partition's once for each copy
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach partition $partitions {
    read_spef -path $partition $::env(FLAT_SLICE_SPEF)
  }
  set ::clock_tree_built 1
}

# Port budgets against the top's registers
# The SDC counts each port budget from the mean clock arrival at the top's registers, but in the flat
# design the partitions' registers would join that mean and move it later by their deeper tree.
# So once the SDC has sourced the sign-off helper, its register list is cut to the top's own
# standard-cell registers, which the top's sign-off averages over, and every budget keeps the SDC's figure.
set top_cells {}
foreach cell [get_cells *] {
  dict set top_cells $cell 1
}

proc top_latencies {{skip {}}} {
  set found {}
  dict for {clock pins} [::clock_arrival::every_latency [concat $skip $::macros]] {
    dict for {pin corners} $pins {
      if {[dict exists $::top_cells [$pin instance]]} {
        dict set found $clock $pin $corners
      }
    }
    if {![dict exists $found $clock] || [info exists ::reported($clock)]} continue
    set ::reported($clock) 1
    set times [lmap time [dict values [dict get $found $clock]] { lindex $time 1 }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "flat: %s mean arrival at %d top registers %.1f ps, of %d in the flat design" $clock \
      [llength $times] [sta::time_sta_ui $mean] [dict size $pins]]
  }
  return $found
}

proc narrow_to_top {command code result operation} {
  if {[info procs ::clock_arrival::latencies] eq ""} return
  if {[info body ::clock_arrival::latencies] eq [info body top_latencies]} return
  if {[info procs ::clock_arrival::every_latency] ne ""} {
    rename ::clock_arrival::every_latency {}
  }
  rename ::clock_arrival::latencies ::clock_arrival::every_latency
  proc ::clock_arrival::latencies {{skip {}}} [info body top_latencies]
  set ::narrowed 1
}

trace add execution source leave narrow_to_top
read_sdc $::env(FLAT_SDC)
trace remove execution source leave narrow_to_top
if {![info exists ::narrowed]} {
  error "flat: the SDC sourced no clock arrival helper, so its port budgets were not narrowed to the top's registers"
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "flat: port budgets of [split $key ,] count from this clock pin"
}

# Parasitics coverage
# A driver whose net reaches no load has no wire in the layout and so no parasitics (unused macro
# outputs, adder carries and port bits). Any other unannotated or partly annotated driver fails.
if {$::env(FLAT_TOP_SPEF) ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set counts {}
  set unloaded 0
  set missing 0
  set partial 0
  set section ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> number section]} {
      dict set counts $section $number
      continue
    }
    if {$section eq "partially unannotated" && [regexp {^ (\S.*)$} $line -> name] && [incr partial] <= 20} {
      puts "flat: partial parasitics on $name"
    }
    if {$section ne "unannotated" || [string trim $line] eq ""} continue
    set name [string trim $line]
    set pin [sta::find_pin $name]
    if {$pin in {"" NULL}} {
      puts "flat: no parasitics on $name, which the timer cannot find"
      continue
    }
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {$other ne $pin && [$other is_load] && ![$other is_hierarchical]} {
        incr loads
      }
    }
    $connected finish
    if {$loads} {
      if {[incr missing] <= 20} {
        puts "flat: no parasitics on $name, which drives $loads loads"
      }
    } else {
      puts "flat: no load on $name"
      incr unloaded
    }
  }
  if {[dict size $counts] == 2} {
    puts "flat: parasitics missing on [dict get $counts unannotated] drivers, $unloaded of them without a load,\
      and partial on [dict get $counts {partially unannotated}]"
  }
}

# Setup at the slow corner, hold at both
set label "$::SIGNOFF_MODE $corner"
if {$::env(FLAT_SETUP)} {
  puts "flat: $label setup"
  report_worst_slack -max -digits 2
  report_tns -max -digits 2
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay max -fields {slew cap fanout} -digits 1
}
puts "flat: $label hold"
report_worst_slack -min -digits 2
report_tns -min -digits 2
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min -fields {slew cap fanout} -digits 1
# Level-0 read in one cycle
# A path from a level-0 register file's read clock must reach every tap
# register directly, so that the word read at one edge is in the tap register
# at the next. A register added on the way would end those paths before it.
if {$::env(FLAT_SETUP) && $::SIGNOFF_MODE eq "func"} {
  set partition [lindex $partitions 0]
  set banks [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"]
  set read_clocks {}
  foreach bank $banks {
    if {[string first "$partition/" [get_full_name $bank]] == 0} {
      lappend read_clocks [get_pins [get_full_name $bank]/rclk]
    }
  }
  set taps [get_cells -hierarchical -filter "full_name =~ $partition/*tap_l0*"]
  set ends [find_timing_paths -path_delay max -from $read_clocks -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set reached {}
  set worst ""
  foreach end $ends {
    set name [get_full_name [get_property $end endpoint]]
    if {[string match "*tap_l0*" $name]} {
      dict set reached [regsub {/[^/]+$} $name {}] 1
      set slack [$end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  puts [format "flat: level-0 read %d register files, %d of %d tap registers reached in one cycle, worst slack %s ps" \
    [llength $read_clocks] [dict size $reached] [llength $taps] \
    [expr {$worst eq "" ? "-" : [format %.1f [sta::time_sta_ui $worst]]}]]
}

# Clock arrival on both sides of a partition's edge
# Every path that crosses a partition's edge is launched and captured by port
# registers on two different trees. The difference of their clock arrivals is
# read without the derate, since the timing checks above already carry it, and
# in one analysis: the late rising arrival at each register's clock pin. A path
# end's own clock skew is not that figure, since it holds the setup uncertainty
# and the pessimism credit of the shared trunk, and takes the capture clock from
# the early analysis, whose input slew at the clock port is another.
if {$::env(FLAT_SETUP) && $::SIGNOFF_MODE eq "func"} {
  unset_timing_derate
  # A planted fault for the check's own test: one clock buffer made five times slower
  if {[info exists ::env(FLAT_EDGE_FAULT)] && $::env(FLAT_EDGE_FAULT) ne ""} {
    set cell $::env(FLAT_EDGE_FAULT)
    set_timing_derate -late -cell_delay 5.0 [get_cells $cell]
    puts "flat: planted fault, the late delay of $cell made five times its own"
  }
  set edge_pins {}
  foreach partition $partitions {
    foreach pin [get_pins $partition/*] {
      if {![regexp {/(clk|reg_clk|scan_\w+|test_mode)(\[|$)} [get_full_name $pin]]} {
        lappend edge_pins $pin
      }
    }
  }
  set ends [find_timing_paths -path_delay max -through $edge_pins -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set pairs {}
  foreach end $ends {
    if {[$end target_clk] eq "NULL"} continue
    lappend pairs [list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  # Arrivals are read once the path ends are no longer in use, since reading them
  # can bring the timer up to date and free those ends.
  proc clock_pin_arrival {pin_name} {
    set clock_pin [sta::find_pin "[file dirname $pin_name]/CLK"]
    if {$clock_pin eq "NULL" || $clock_pin eq ""} {
      puts "flat: no clock pin beside $pin_name"
      exit 1
    }
    # The property is in the user's unit, ps
    set arrival [get_property $clock_pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      puts "flat: no clock arrival at [file dirname $pin_name]/CLK"
      exit 1
    }
    return $arrival
  }
  set crossings {}
  foreach pair $pairs {
    lassign $pair from to
    set launch [clock_pin_arrival $from]
    set capture [clock_pin_arrival $to]
    lappend crossings [list [expr {$capture - $launch}] $from $launch $to $capture]
  }
  set crossings [lsort -real -decreasing -index 0 [lmap crossing $crossings {
    linsert $crossing 0 [expr {abs([lindex $crossing 0])}]
  }]]
  set over 0
  foreach crossing $crossings {
    if {[lindex $crossing 0] > 60.0} {
      incr over
    }
  }
  set worst [expr {[llength $crossings] ? [lindex $crossings 0 1] : 0.0}]
  puts [format "flat: clock across partition edges %d paths, worst difference %.1f ps, %d over 60 ps" \
    [llength $crossings] $worst $over]
  foreach crossing [lrange $crossings 0 9] {
    lassign $crossing size difference from launch to capture
    puts [format "flat:   %+6.1f ps  %s at %.1f ps to %s at %.1f ps" $difference $from $launch $to $capture]
  }
}

puts "flat: $label done"
