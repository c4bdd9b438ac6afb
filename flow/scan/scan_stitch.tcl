# Scan chain stitching by location, for the top and the partition alike.
#
# Source it after the first global placement, with scan_swap.tcl done, after setting:
#   scan_enable   port that drives every scan enable (scan_en)
#   scan_chains   one {clock_port scan_in_port scan_out_port} per chain of this level
#   scan_blocks   {master chains} for hardened blocks: instance N takes port bits from N * chains
#                 (empty in the partition)
#   scan_regions  optional x ranges in um, {low high} each, that chains keep within
#   scan_first_stages  optional patterns of synchronizer first stages on the chains
#   scan_report   file that receives the chains in shift order
# A clock's flops are cut into bands of equal count from north to south, one per chain. Each
# chain runs east along the upper half of its band and back west along the lower half, so that
# both its ends lie near the west side. SDFH has only QN, so the data inverts at every flop.
# scan_enable then gets a buffer tree clustered by location.

set block [ord::get_db_block]
set db [ord::get_db]
if {![info exists scan_regions]} {
  set scan_regions {}
}
if {![info exists scan_first_stages]} {
  set scan_first_stages {}
}

# Clock root of a flop: the port reached back through buffers, inverters and clock gates
set clock_roots [dict create]
proc scan_clock_root {net} {
  global clock_roots
  set start $net
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[dict exists $clock_roots $net]} {
      set root [dict get $clock_roots $net]
      break
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set root [[lindex $bterms 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set root "undriven"
      break
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {[regexp {^ICG} $cell]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      set root "$cell"
      break
    }
  }
  dict set clock_roots $start $root
  return $root
}

proc scan_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Serpentine through columns 5 um wide, west to east or back
proc scan_serpentine {points eastward} {
  set column_width [ord::microns_to_dbu 5.0]
  set keyed {}
  foreach point $points {
    lassign $point item x y
    set column [expr {$x / $column_width}]
    if {!$eastward} {
      set column [expr {-$column}]
    }
    set rank [expr {$column % 2 == 0 ? $y : -$y}]
    lappend keyed [list $column $rank $item]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Synchronizer first stages among the flops, by the scan_first_stages patterns
proc scan_first_stages {insts} {
  global scan_first_stages
  set found {}
  foreach inst $insts {
    foreach pattern $scan_first_stages {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# The one flop whose D the first stage drives, through gates such as the second stage's
# reset. Any other flop, clock gate or block in that cone is an error.
proc scan_second_stage {first} {
  set nets [list [[$first findITerm QN] getNet]]
  set found {}
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^SDFH} $cell] && $pin eq "D"} {
          lappend found $inst
        } elseif {$pin eq "SI"} {
          continue
        } elseif {[regexp {^(SDFH|DFF|DHL|DLL|ICG)} $cell] || [[$inst getMaster] isBlock]} {
          error "scan: first stage [$first getName] reaches [$inst getName]/$pin"
        } else {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  if {[llength $found] != 1} {
    error "scan: first stage [$first getName] drives [llength $found] flops"
  }
  return [lindex $found 0]
}

# Bands of equal count, north to south, each walked out along its upper half and back
proc scan_bands {points count} {
  set points [lsort -integer -decreasing -index 2 $points]
  set total [llength $points]
  set bands {}
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    set members [lrange $points $first $last]
    set half [expr {[llength $members] / 2}]
    set upper [lrange $members 0 [expr {$half - 1}]]
    set lower [lrange $members $half end]
    lappend bands [concat [scan_serpentine $upper 1] [scan_serpentine $lower 0]]
  }
  return $bands
}

# Drivers left without loads go, with their nets. Synthesis drives each
# scan_out port through a buffer from a tie cell, so the buffer is released
# together with the tie cell behind it.
proc scan_release_net {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set iterms [$net getITerms]
  foreach iterm $iterms {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUFx} $master]} {
      lappend inputs [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
    } elseif {[regexp {^TIE} $master]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    scan_release_net $input
  }
}

proc scan_port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $port]
    $bterm connect $net
  }
  return $net
}

proc scan_output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc scan_drive_port {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set old [$bterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $bterm disconnect
    scan_release_net $old
  }
  $bterm connect $net
}

# Flops by clock
set domains [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set root [scan_clock_root [[$inst findITerm CLK] getNet]]
  lassign [scan_location [$inst findITerm CLK]] x y
  dict lappend domains $root [list $inst $x $y]
}

set chains_by_clock [dict create]
foreach chain $scan_chains {
  dict lappend chains_by_clock [lindex $chain 0] $chain
}
foreach root [dict keys $domains] {
  if {![dict exists $chains_by_clock $root]} {
    error "scan: [llength [dict get $domains $root]] flops on $root, which has no chain"
  }
}

# Chains, ordered north to south by their input port
# A clock's bands are shared out over the regions in proportion to their flops, and the walk
# through all bands is then cut into chains of equal length. So each chain stays within one
# region but for at most one hop between the strips at the top. Flops between regions join
# the nearest one.
set report [open $scan_report w]
puts $report "# scan_in scan_out clock length, then the flops from scan_in to scan_out (QN to SI, inverting)"
set region_bounds [lmap region $scan_regions {lmap x $region {ord::microns_to_dbu $x}}]
if {[llength $region_bounds] == 0} {
  set region_bounds [list [list [[$block getDieArea] xMin] [[$block getDieArea] xMax]]]
}
dict for {root chains} $chains_by_clock {
  if {![dict exists $domains $root]} {
    error "scan: chains on $root, which clocks no scan flop"
  }
  set chains [lsort -integer -decreasing -index 1 [lmap chain $chains {
    list $chain [[[$block findBTerm [lindex $chain 1]] getBBox] yMin] }]]
  set chains [lmap entry $chains {lindex $entry 0}]

  set members [dict create]
  foreach point [dict get $domains $root] {
    set x [lindex $point 1]
    set nearest 0
    set best -1
    set index 0
    foreach bounds $region_bounds {
      lassign $bounds low high
      set distance [expr {$x < $low ? $low - $x : ($x > $high ? $x - $high : 0)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set nearest $index
      }
      incr index
    }
    dict lappend members $nearest $point
  }
  set regions [lsort -integer [dict keys $members]]
  if {[llength $chains] < [llength $regions]} {
    set merged {}
    foreach region $regions {
      lappend merged {*}[dict get $members $region]
    }
    set members [dict create 0 $merged]
    set regions 0
  }

  # Bands by largest remainder, at least one a region
  set total [llength [dict get $domains $root]]
  set spare [expr {[llength $chains] - [llength $regions]}]
  set shares {}
  set remainders {}
  set given 0
  foreach region $regions {
    set exact [expr {double($spare) * [llength [dict get $members $region]] / $total}]
    dict set shares $region [expr {1 + int($exact)}]
    lappend remainders [list $region [expr {$exact - int($exact)}]]
    incr given [expr {int($exact)}]
  }
  foreach entry [lsort -real -decreasing -index 1 $remainders] {
    if {$given >= $spare} {
      break
    }
    dict incr shares [lindex $entry 0]
    incr given
  }

  set order {}
  foreach region $regions {
    foreach band [scan_bands [dict get $members $region] [dict get $shares $region]] {
      lappend order {*}$band
    }
  }
  # A synchronizer's first stage goes just ahead of its second stage, so that its output
  # feeds that flop alone in every mode, and no cut leaves it at the end of a chain.
  foreach first [scan_first_stages $order] {
    set second [scan_second_stage $first]
    set order [lsearch -all -inline -not -exact $order $first]
    set order [linsert $order [lsearch -exact $order $second] $first]
  }
  set bands {}
  set count [llength $chains]
  for {set k 0} {$k < $count} {incr k} {
    lappend bands [lrange $order [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
  }
  for {set k 0} {$k < $count - 1} {incr k} {
    set last [lindex $bands $k end]
    if {$last in [scan_first_stages $order]} {
      lset bands $k [lrange [lindex $bands $k] 0 end-1]
      lset bands [expr {$k + 1}] [linsert [lindex $bands [expr {$k + 1}]] 0 $last]
    }
  }
  foreach chain $chains band $bands {
    lassign $chain clock scan_in scan_out
    set previous [scan_port_net $scan_in]
    foreach inst $band {
      set si [$inst findITerm SI]
      $si connect $previous
      set previous [scan_output_net [$inst findITerm QN]]
    }
    scan_drive_port $scan_out $previous
    puts "scan: chain $scan_in to $scan_out on $clock, [llength $band] flops"
    puts $report "$scan_in $scan_out $clock [llength $band] [lmap inst $band {$inst getName}]"
  }
}

# Chains of hardened blocks take their port bits by instance number
set port_bits {}
foreach chain $scan_chains {
  regexp {\[(\d+)\]} [lindex $chain 1] -> taken
  lappend port_bits $taken
}
foreach {master_name count} $scan_blocks {
  set instances [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    $inst getName }]]
  foreach name $instances {
    set inst [$block findInst $name]
    regexp {(\d+)} $name -> index
    for {set k 0} {$k < $count} {incr k} {
      set port_bit [expr {$index * $count + $k}]
      if {$port_bit in $port_bits} {
        error "scan: port bit $port_bit of $name is taken by a chain of this level"
      }
      set pin_in [$inst findITerm "scan_in\[$k\]"]
      set in_net [scan_port_net "scan_in\[$port_bit\]"]
      if {[$pin_in getNet] ne $in_net} {
        set old [$pin_in getNet]
        $pin_in disconnect
        scan_release_net $old
        $pin_in connect $in_net
      }
      scan_drive_port "scan_out\[$port_bit\]" [scan_output_net [$inst findITerm "scan_out\[$k\]"]]
      puts "scan: chain scan_in\[$port_bit\] to scan_out\[$port_bit\] through $name/scan_in\[$k\]"
      puts $report "scan_in\[$port_bit\] scan_out\[$port_bit\] block 0 $name"
    }
  }
}
close $report

# Scan enable tree, at most 16 loads a buffer, clustered along the same serpentine
# Buffers that an earlier timing repair put on the scan enable go first, so that the tree
# reaches every scan enable pin directly.
set enable_net [[$block findBTerm $scan_enable] getNet]
regexp {_(ASAP7_75t_[A-Z]+)$} [[[lindex [dict get $domains [lindex [dict keys $domains] 0]] 0 0] getMaster] getName] -> flavour
set buffer_master [$db findMaster BUFx4_$flavour]
set fanout 16
set loads {}
set pending [list $enable_net]
set old_buffers {}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend old_buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      lappend loads $iterm
    }
  }
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
if {[llength $old_buffers] > 0} {
  puts "scan: took [llength $old_buffers] earlier buffers off the scan enable"
}
set level 0
set tree {}
while {[llength $loads] > $fanout} {
  incr level
  set points [lmap iterm $loads {list $iterm {*}[scan_location $iterm]}]
  set order [lindex [scan_bands $points 1] 0]
  set next {}
  for {set first 0} {$first < [llength $order]} {incr first $fanout} {
    set group [lrange $order $first [expr {$first + $fanout - 1}]]
    set name "scan_enable_tree_${level}_[llength $next]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    # The net's name differs from its buffer's, which a Verilog netlist can't share.
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [scan_location $iterm] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend tree $buffer
    lappend next [$buffer findITerm A]
  }
  puts "scan: scan enable tree level $level, [llength $next] buffers"
  set loads $next
}
foreach iterm $loads {
  if {[$iterm getNet] ne $enable_net} {
    $iterm connect $enable_net
  }
}

# Later repair must keep the tree as built
foreach buffer $tree {
  $buffer setDoNotTouch 1
}
global_connect
