# Clock tree of the final top at the slow corner: arrival at the partitions' clock pins
# and the spread of the port registers around the mean arrival

set ::clock_tree_built 1
set lib_corners SS
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/common/libraries.tcl
read_liberty $::env(SLICE_LIB)
read_db $::env(STAGE_IN)
read_sdc $::env(SDC_FILE)
source $kit/setRC.tcl
extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules

set report [open $::env(CLOCK_REPORT) w]
puts $report "# Clock arrival on the final top, extracted wires, in ps. The partitions' own tree is left out."
puts $report "\n## slow"

# Partition clock pins
# The arrival stops at the pin, so the insertion inside the partition is not counted.
puts $report "    min     max"
foreach name [lsort [lmap inst [get_cells -filter "ref_name == $slice_master"] {get_full_name $inst}]] {
  set pin [get_pins $name/$clock_port]
  puts $report [format "%7.1f %7.1f network latency %s" \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_full_name $pin]]
}

proc arrival_summary {label pins} {
  set count 0
  set sum 0.0
  set low 1e9
  set high -1e9
  foreach pin $pins {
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

# Registers of the top on clk
set register_pins {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {[regexp {/CLK$} [get_full_name $pin]]} {
    lappend register_pins $pin
  }
}
puts $report [arrival_summary "registers" $register_pins]
puts $report [format "mean arrival for port budgets %.1f ps" [mean_clock_arrival clk]]

# Port registers of the stream edges, which carry the west and east budgets on clk.
# Reset, scan and test ports are left out, since their budgets are 40% of the period
# or they end at clear pins.
set port_register_inputs {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m*_axis_tready}
set port_register_outputs {s_axis_tready m*_axis_tdata[*] m*_axis_tid m*_axis_tvalid m*_axis_tlast}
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
    lappend port_clock_pins [get_pins $name/CLK]
  }
}
puts $report [arrival_summary "port registers" $port_clock_pins]
close $report
