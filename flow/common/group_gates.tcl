# Register-group clock gates as leaves of the clock tree
#
# A gate below a lane gate would clock its registers one gate delay and a whole
# subtree later than their neighbours. We split every such gate by location
# before the tree is built: each copy drives a cluster of the group's registers
# no larger than a leaf would, so the tree builder takes the copy for a sink
# with its own delay behind it and balances it as it balances a leaf buffer.
# After the tree, each copy's drive is chosen so that its registers arrive with
# the ungated ones.
#
# Copies put in after the tree instead, one beside each leaf that drove
# registers of a group, did not work here: placement scatters a group's
# registers, so 436 leaves took 2,389 copies, and the leaves' parents, built
# for a few leaves each, were slowed by up to 195 ps at SS.

# Half-perimeter of the box around a set of instances, in microns
proc instance_span {names} {
  set block [ord::get_db_block]
  set x_low 1e18
  set y_low 1e18
  set x_high -1e18
  set y_high -1e18
  foreach name $names {
    lassign [[$block findInst $name] getLocation] x y
    set x_low [expr {min($x_low, $x)}]
    set y_low [expr {min($y_low, $y)}]
    set x_high [expr {max($x_high, $x)}]
    set y_high [expr {max($y_high, $y)}]
  }
  return [expr {($x_high - $x_low + $y_high - $y_low) / double([$block getDbUnitsPerMicron])}]
}

# Clusters of instances by halving along the longer side of their box
proc split_by_location {names max_count max_span} {
  if {[llength $names] <= $max_count && [instance_span $names] <= $max_span} {
    return [list $names]
  }
  set block [ord::get_db_block]
  set points {}
  foreach name $names {
    lassign [[$block findInst $name] getLocation] x y
    lappend points [list $name $x $y]
  }
  set x_order [lsort -integer -index 1 $points]
  set y_order [lsort -integer -index 2 $points]
  set width [expr {[lindex $x_order end 1] - [lindex $x_order 0 1]}]
  set height [expr {[lindex $y_order end 2] - [lindex $y_order 0 2]}]
  set order [expr {$width >= $height ? $x_order : $y_order}]
  set half [expr {[llength $order] / 2}]
  set first [lmap point [lrange $order 0 [expr {$half - 1}]] {lindex $point 0}]
  set second [lmap point [lrange $order $half end] {lindex $point 0}]
  return [concat [split_by_location $first $max_count $max_span] [split_by_location $second $max_count $max_span]]
}

# Every clock gate but the kept ones is replaced by copies, one for each
# cluster of its registers, on the gate's own clock, enable and test enable.
# Returns the copies' names by gate, with their registers.
proc split_group_gates {kept_gates master max_count max_span} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]
        && ![regexp $kept_gates [string map {\\ {}} [$inst getName]]]} {
      lappend gates $inst
    }
  }

  set groups [dict create]
  set count 0
  foreach gate $gates {
    set name [$gate getName]
    set clock [[$gate findITerm CLK] getNet]
    set enable [[$gate findITerm ENA] getNet]
    set test [[$gate findITerm SE] getNet]
    set output [[$gate findITerm GCLK] getNet]
    set registers {}
    foreach load [$output getITerms] {
      set load_inst [$load getInst]
      if {$load_inst eq $gate} {
        continue
      }
      set load_master [$load_inst getMaster]
      if {[[$load getMTerm] getName] ne "CLK" || [$load_master isBlock] || [string match ICG* [$load_master getName]]} {
        error "split_group_gates: $name drives [$load_inst getName]/[[$load getMTerm] getName], not a register"
      }
      lappend registers [$load_inst getName]
    }
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $output

    set index 0
    set copies {}
    foreach cluster [split_by_location $registers $max_count $max_span] {
      set copy_name ${name}_[incr index]
      set copy [odb::dbInst_create $block [$db findMaster $master] $copy_name]
      set net [odb::dbNet_create $block ${copy_name}_clock]
      $net setSigType CLOCK
      [$copy findITerm CLK] connect $clock
      [$copy findITerm ENA] connect $enable
      [$copy findITerm SE] connect $test
      [$copy findITerm GCLK] connect $net
      set x_sum 0
      set y_sum 0
      foreach register $cluster {
        set register_inst [$block findInst $register]
        set clock_pin [$register_inst findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $net
        lassign [$register_inst getLocation] x y
        incr x_sum $x
        incr y_sum $y
      }
      $copy setLocation [expr {$x_sum / [llength $cluster]}] [expr {$y_sum / [llength $cluster]}]
      $copy setPlacementStatus PLACED
      lappend copies [list $copy_name $cluster]
      incr count
    }
    dict set groups $name $copies
  }
  puts [format "group gates: %d gates found, %d copies made for %d registers" [llength $gates] $count \
    [llength [concat {*}[lmap {gate copies} $groups {concat {*}[lmap copy $copies {lindex $copy 1}]}]]]]
  return $groups
}

# Mean late arrival at a set of pins, at the slowest loaded corner
proc mean_late_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Clock pins of the registers that no copy drives
proc ungated_clock_pins {groups} {
  set gated [dict create]
  dict for {gate copies} $groups {
    foreach copy $copies {
      foreach register [lindex $copy 1] {
        dict set gated $register 1
      }
    }
  }
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [regexp {^(ICG|BUF|INV)} $master] || [dict exists $gated [$inst getName]]} {
      continue
    }
    lappend pins [get_pins [$inst getName]/CLK]
  }
  return $pins
}

# Drive of each copy: a step up or down the list of masters while that brings
# its registers' mean late arrival nearer to that of the ungated registers.
# Copies are then kept from the resizer.
proc size_group_gates {groups masters} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set target [mean_late_arrival [ungated_clock_pins $groups]]
  set sizes [dict create]
  dict for {gate copies} $groups {
    foreach entry $copies {
      lassign $entry name registers
      set copy [$block findInst $name]
      set pins [lmap register $registers {get_pins $register/CLK}]
      set index [lsearch -exact $masters [[$copy getMaster] getName]]
      set error [expr {abs([mean_late_arrival $pins] - $target)}]
      foreach step {1 -1} {
        while {$index + $step >= 0 && $index + $step < [llength $masters]} {
          $copy swapMaster [$db findMaster [lindex $masters [expr {$index + $step}]]]
          set trial [expr {abs([mean_late_arrival $pins] - $target)}]
          if {$trial >= $error} {
            $copy swapMaster [$db findMaster [lindex $masters $index]]
            break
          }
          set error $trial
          incr index $step
        }
      }
      $copy setDoNotTouch 1
      dict incr sizes [lindex $masters $index]
    }
  }
  puts [format "group gates: copies sized to the ungated registers' mean late arrival of %.1f ps" $target]
  foreach master $masters {
    if {[dict exists $sizes $master]} {
      puts [format "group gates: %5d copies %s" [dict get $sizes $master] $master]
    }
  }
}

# Registers' clock arrival by group against the ungated registers
proc arrival_line {label pins} {
  set low 1e9
  set high -1e9
  set sum 0.0
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set low [expr {min($low, $early)}]
    set high [expr {max($high, $late)}]
    set sum [expr {$sum + ($early + $late) / 2.0}]
  }
  return [format "%-84s %5d  early %6.1f  mean %6.1f  late %6.1f ps" $label [llength $pins] \
    $low [expr {$sum / [llength $pins]}] $high]
}

proc report_group_arrivals {groups} {
  puts [arrival_line "ungated registers" [ungated_clock_pins $groups]]
  set all {}
  foreach gate [lsort [dict keys $groups]] {
    set pins {}
    foreach copy [dict get $groups $gate] {
      foreach register [lindex $copy 1] {
        lappend pins [get_pins $register/CLK]
      }
    }
    lappend all {*}$pins
    puts [arrival_line "[string map {\\ {}} $gate] ([llength [dict get $groups $gate]] copies)" $pins]
  }
  puts [arrival_line "gated registers" $all]
}
