# Clock tree: our own trunk and partition drops on clk, built trees below them and on reg_clk

source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/open_corners.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# A net never takes the name of an instance, since a Verilog netlist can't hold both and
# its writer renames the net, which then misses its parasitics.
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  return $net
}

proc clock_buffer {name master x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return $inst
}

# Partitions north to south, their clock pins and the channel above each
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    regexp {(\d+)} [$inst getName] -> index
    lappend partitions [list $index $inst]
  }
}
set partitions [lsort -integer -index 0 $partitions]
if {[llength $partitions] != 4} {
  error "cts: [llength $partitions] partitions, not 4"
}
set ceiling [ord::dbu_to_microns [[$block getDieArea] yMax]]
foreach entry $partitions {
  lassign $entry index inst
  set box [$inst getBBox]
  set pin_box [[$inst findITerm $clock_port] getBBox]
  set slice($index) $inst
  set pin_x($index) [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set slice_bottom($index) [ord::dbu_to_microns [$box yMin]]
  set slice_top($index) [ord::dbu_to_microns [$box yMax]]
}
foreach index {0 1 2 3} {
  set above [expr {$index == 0 ? $ceiling : $slice_bottom([expr {$index - 1}])}]
  set channel_y($index) [expr {($slice_top($index) + $above) / 2}]
}
set trunk_x $pin_x(0)

# Trunk
# The port's clock runs north on M7 to the root buffer in the channel above the southern
# partition, and on to the channel above partition 2. There it splits into two runs of
# equal length, north to the channel above partition 1 and south back to that above
# partition 3. Each of those feeds its own channel and the next one north, so the four
# channels see the clock within the delay of one 91 um run.
set port_net [[$block findBTerm $clock_port] getNet]
set port_loads [$port_net getITerms]
set root_net [clock_net clock_trunk_root]
set middle_net [clock_net clock_trunk_middle]
set north_net [clock_net clock_trunk_north]
set south_net [clock_net clock_trunk_south]
set trunk_cells {}
lappend trunk_cells [clock_buffer clock_trunk_root $clock_trunk_cell [expr {$trunk_x - 1.5}] $channel_y(3) \
  $port_net $root_net]
lappend trunk_cells [clock_buffer clock_trunk_middle $clock_trunk_cell [expr {$trunk_x - 1.5}] $channel_y(2) \
  $root_net $middle_net]
lappend trunk_cells [clock_buffer clock_trunk_north $clock_trunk_cell [expr {$trunk_x - 1.5}] $channel_y(1) \
  $middle_net $north_net]
lappend trunk_cells [clock_buffer clock_trunk_south $clock_trunk_cell [expr {$trunk_x + 1.5}] $channel_y(3) \
  $middle_net $south_net]
set feed(0) $north_net
set feed(1) $north_net
set feed(2) $south_net
set feed(3) $south_net

# Drops
# In each channel a drop buffer stands right above the partition's clock pin.
foreach index {0 1 2 3} {
  set drop_net [clock_net clock_drop_$index]
  set drop($index) [clock_buffer clock_drop_$index $clock_drop_cell $trunk_x $channel_y($index) \
    $feed($index) $drop_net]
  [$slice($index) findITerm $clock_port] disconnect
  [$slice($index) findITerm $clock_port] connect $drop_net
}

# Branches
# The strips' sinks are sorted by side, by the partition beside them, and into registers and
# clock gates. Each such group gets a branch buffer beside the drop, and its tree runs out
# along the channel. Gates have branches of their own so that the registers behind them can
# be balanced against the free-running ones.
set sinks [dict create]
foreach iterm $port_loads {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq $slice_master || [lsearch $trunk_cells $inst] >= 0} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set side [expr {$x < $trunk_x ? "west" : "east"}]
  set kind [expr {[regexp {^ICG} $master] ? "gates" : "registers"}]
  set band 0
  set best 1e9
  foreach index {0 1 2 3} {
    set distance [expr {max(0.0, $slice_bottom($index) - $y, $y - $slice_top($index))}]
    if {$distance < $best} {
      set best $distance
      set band $index
    }
  }
  dict lappend sinks $side,$kind,$band $iterm
}
set groups {}
dict for {group members} $sinks {
  lassign [split $group ,] side kind band
  set offset [dict get {west,registers -3.0 west,gates -5.0 east,registers 3.0 east,gates 5.0} $side,$kind]
  set net [clock_net clock_${side}_${kind}_$band]
  set group_root($group) [clock_buffer clock_${side}_${kind}_$band $clock_branch_cell \
    [expr {$trunk_x + $offset}] $channel_y($band) $feed($band) $net]
  set group_net($group) $net
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $net
  }
  lappend groups $group
  puts "cts: branch $group takes [llength $members] sinks"
}

# Header queue clocks leave the gated nets while the tree is built, so that the tree builder
# does not give them a macro tree of their own, early against the registers. They join the
# register tree beside them afterwards.
set queue_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $queue_master} {
    set iterm [$inst findITerm clk]
    lappend queue_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# Trunk nets on M7, over the partitions
foreach net [list $port_net $root_net $middle_net $north_net $south_net] {
  $net setDoNotTouch 1
}
set_net_routing -layers $clock_trunk_layer [list [$port_net getName] [$root_net getName] [$middle_net getName] \
  [$north_net getName] [$south_net getName]]

# Trees below the branches, the clock gates and reg_clk
set tree_nets {}
foreach group $groups {
  lappend tree_nets [$group_net($group) getName]
}
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets [[[$block findBTerm reg_clk] getNet] getName]
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_tree_cells -max_slew $clock_max_slew

# Register nets of a tree: those that reach register clock pins, below buffers
proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      } else {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

foreach entry $queue_clocks {
  lassign $entry iterm gated_net
  lassign [$iterm getAvgXY] found x y
  set nearest $gated_net
  set best -1
  foreach net [leaf_nets $gated_net] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  $iterm connect $nearest
  puts "cts: [[$iterm getInst] getName] clocked from [$nearest getName]"
}

# Timing with the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

source $::env(FLOW_DIR)/top/clock_groups.tcl
set drop_slew [get_property [get_pins "[$slice(0) getName]/$clock_port"] slew_max_rise]
set slice_insertion [view_insertion $::env(SLICE_LIB) $clock_port $drop_slew]
puts [format "cts: partition insertion from its view %.1f ps at a clock slew of %.1f ps" $slice_insertion $drop_slew]

# Balance
# Each group's first cell gets delay buffers in front of it until the group comes within the
# tolerance of the latest one. Where the partition's view carries no insertion yet, the
# drops are the ones that wait. The global route stage balances again on its wires.
foreach index {0 1 2 3} {
  lappend groups partition,$index
  set group_root(partition,$index) $drop($index)
}
set balance_groups [dict create]
foreach group $groups {
  dict set balance_groups $group $group_root($group)
}
set padding [balance_groups $balance_groups $slice_insertion $clock_balance_tolerance $clock_delay_cell \
  {} {estimate_parasitics -placement} $::env(REPORT_DIR)/clock_balance.txt]
puts "cts: $padding delay buffers to balance the groups"

# Legal places for the tree
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [regexp {^clock_} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Repair with the tree, hold at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

# Reports
estimate_parasitics -placement
set reports $::env(REPORT_DIR)
report_worst_slack -max > $reports/cts_wns.txt
report_tns > $reports/cts_tns.txt
report_worst_slack -min > $reports/cts_hold.txt
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/cts_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/cts_hold_paths.txt
report_design_area > $reports/cts_area.txt

set report [open $reports/clock.txt w]
puts $report "# Clock tree after the tree stage, estimated wires, latency at register clock pins in ps,\n# the partitions' own tree included as their views give it"
close $report
foreach corner {slow fast} {
  set report [open $reports/clock.txt a]
  puts $report "\n## $corner"
  close $report
  report_clock_skew -include_internal_latency -corner $corner -digits 1 >> $reports/clock.txt
  report_clock_latency -include_internal_latency -corner $corner -digits 1 >> $reports/clock.txt
}

source $::env(FLOW_DIR)/common/save.tcl
