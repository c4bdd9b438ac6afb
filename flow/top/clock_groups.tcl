# Clock groups of the top: each partition with the tree inside it, and each strip branch

# Register clock pins below a net, through buffers and clock gates
proc register_clock_pins {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[regexp {^ICG} $master]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend pending [[$inst findITerm GCLK] getNet]
        }
      } else {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Clock tree delay inside the partition, from its slow timing view
# The view gives the shortest and the longest path from the clock pin to a register, each as
# a table over the slew at the pin. We take their middle at the slew that the drop gives.
proc table_value {text template values slew} {
  if {$template eq "scalar"} {
    return [lindex [split $values ,] 0]
  }
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]*)"}]
  regexp $pattern $text -> index
  set xs [split $index ,]
  set ys [split $values ,]
  set last [expr {[llength $xs] - 1}]
  set slew [expr {min(max($slew, [lindex $xs 0]), [lindex $xs $last])}]
  for {set i 0} {$i < $last} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs [expr {$i + 1}]]
    if {$slew <= $x1} {
      break
    }
  }
  set y0 [lindex $ys $i]
  set y1 [lindex $ys [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

proc view_insertion {path clock_port slew} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$clock_port\")" $text]
  set pin_text [string range $text $start [expr {$start + 4000}]]
  set sum 0.0
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"}]
    if {![regexp $pattern $pin_text -> template values]} {
      return 0.0
    }
    set sum [expr {$sum + [table_value $text $template $values $slew]}]
  }
  return [expr {$sum / 2}]
}

# Latency of a group at the slow corner. A partition's group is its clock pin plus the tree
# delay inside it, a strip branch the mean over the register clock pins below its first cell.
proc group_latency {group root insertion} {
  lassign [split $group ,] kind index
  if {$kind eq "partition"} {
    foreach iterm [[[$root findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    return [expr {[get_property [get_pins $pin] arrival_max_rise] + $insertion}]
  }
  return [mean_arrival [register_clock_pins [[$root findITerm Y] getNet]]]
}

# Groups by the names that the tree stage gives their first cells: clock_drop_N ahead of
# partition N, and clock_SIDE_KIND_N ahead of each strip branch
proc clock_groups {} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^clock_drop_(\d+)$} $name -> index]} {
      dict set groups partition,$index $inst
    } elseif {[regexp {^clock_(west|east)_(registers|gates)_(\d+)$} $name -> side kind index]} {
      dict set groups $side,$kind,$index $inst
    }
  }
  return $groups
}

# A delay buffer in front of a group's first cell
proc delay_in_front {root name master} {
  set input [$root findITerm A]
  set net [$input getNet]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  set delayed [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $delayed setSigType CLOCK
  lassign [$root getLocation] x y
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  $root setDoNotTouch 0
  $input disconnect
  $input connect $delayed
  $root setDoNotTouch 1
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  $net setDoNotTouch $kept
}

# The delay buffers in front of a group's first cell go again; returns their count
proc remove_delays {root} {
  set input [$root findITerm A]
  set count 0
  while {1} {
    set net [$input getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^clock_delay_} [[$driver getInst] getName]]} {
      break
    }
    set buffer [$driver getInst]
    set upstream [[$buffer findITerm A] getNet]
    set kept [$upstream isDoNotTouch]
    $upstream setDoNotTouch 0
    $root setDoNotTouch 0
    $buffer setDoNotTouch 0
    $input disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $input connect $upstream
    $root setDoNotTouch 1
    $upstream setDoNotTouch $kept
    incr count
  }
  return $count
}

# Delay buffers until every group comes within the tolerance of the latest. Each one is put
# in between the scripts before and after, which bring the wires and parasitics up to date.
proc balance_groups {groups insertion tolerance master before after report_path} {
  set latest 0.0
  dict for {group root} $groups {
    set latency($group) [group_latency $group $root $insertion]
    set latest [expr {max($latest, $latency($group))}]
  }
  set report [open $report_path w]
  puts $report [format "# group, latency before and after balancing (ps, slow corner), delay buffers; partition insertion %.1f ps" \
    $insertion]
  set padding 0
  dict for {group root} $groups {
    set first $latency($group)
    set count 0
    while {$latest - $latency($group) > $tolerance && $count < 16} {
      uplevel #0 $before
      delay_in_front $root clock_delay_[string map {, _} $group]_$count $master
      uplevel #0 $after
      incr count
      incr padding
      set latency($group) [group_latency $group $root $insertion]
    }
    puts $report [format "%-20s %8.1f %8.1f %3d" $group $first $latency($group) $count]
  }
  close $report
  return $padding
}

# One delay buffer less in front of a group's first cell; 0 where there is none
proc remove_one_delay {root} {
  set input [$root findITerm A]
  set net [$input getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^clock_delay_} [[$driver getInst] getName]]} {
    return 0
  }
  set buffer [$driver getInst]
  set upstream [[$buffer findITerm A] getNet]
  set kept [$upstream isDoNotTouch]
  $upstream setDoNotTouch 0
  $root setDoNotTouch 0
  $buffer setDoNotTouch 0
  $input disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $input connect $upstream
  $root setDoNotTouch 1
  $upstream setDoNotTouch $kept
  return 1
}

# Whole delay buffers in or out, so that each group comes nearest to the mean of all groups.
# Returns the number of changes, and writes the latencies before them.
proc trim_groups {groups insertion step master report_path} {
  set sum 0.0
  dict for {group root} $groups {
    set latency($group) [group_latency $group $root $insertion]
    set sum [expr {$sum + $latency($group)}]
  }
  set mean [expr {$sum / [dict size $groups]}]
  set report [open $report_path w]
  puts $report [format "# group, latency on extracted wires (ps, slow corner), delay buffers added or taken out; mean %.1f ps" $mean]
  set changes 0
  dict for {group root} $groups {
    set steps [expr {round(($mean - $latency($group)) / $step)}]
    set done 0
    for {set k 0} {$k < $steps} {incr k} {
      delay_in_front $root clock_delay_[string map {, _} $group]_trim_$k $master
      incr done
    }
    for {set k 0} {$k > $steps} {incr k -1} {
      if {[remove_one_delay $root]} {
        incr done -1
      }
    }
    puts $report [format "%-20s %8.1f %3d" $group $latency($group) $done]
    incr changes [expr {abs($done)}]
  }
  close $report
  return $changes
}
