# Static IR drop of the top grid, fed at the bumps, at the typical corner

source $::env(FLOW_DIR)/top/settings.tcl
set lib_corners TT
source $::env(FLOW_DIR)/common/libraries.tcl
read_liberty $::env(SLICE_LIB_TYPICAL)
read_db $::env(STAGE_IN)
read_sdc $::env(SDC_FILE)
source $kit/setRC.tcl

# Sign-off gives M8 and M9, which the platform leaves without resistance, 10 ohm/um.
set_layer_rc -layer M8 -resistance 1.0e-2 -capacitance 1.0e-10
set_layer_rc -layer M9 -resistance 1.0e-2 -capacitance 1.0e-10

# Each partition draws its own sign-off power over its supply pins, each header queue the
# power that the requirements give it. The top's cells take their power at the default activity.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $slice_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(SLICE_POWER_MW) * 1e-3}]
  } elseif {$master eq $queue_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$queue_power_mw * 1e-3}]
  }
}

# Sources at the bumps' feed points on M9
set handle [open $::env(BUMPS_FILE)]
set bumps [read $handle]
close $handle
set supply 0.7
set reports $::env(REPORT_DIR)
set summary [open $reports/ir_estimate.txt w]
puts $summary [format "# Static IR estimate at %.2f V, partitions at %s mW each, bumps from %s" \
  $supply $::env(SLICE_POWER_MW) [file tail $::env(BUMPS_FILE)]]
foreach {net_name volts} [list VDD $supply VSS 0.0] {
  regexp "sources\\.$net_name = \\\[(\[^\n\]*)\\\]" $bumps -> points
  set vsrc $reports/ir_$net_name.vsrc
  set handle [open $vsrc w]
  set count 0
  foreach {x y} [regexp -all -inline {[-\d.]+} [regsub -all {"M9",} $points {}]] {
    puts $handle "$x, $y, $bump_feed_size, $volts"
    incr count
  }
  close $handle
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  analyze_power_grid -net $net_name -vsrc $vsrc -enable_em \
    -voltage_file $reports/ir_$net_name.voltage.csv -em_outfile $reports/ir_$net_name.current.csv

  # Worst pin against the supply
  set worst 0.0
  set worst_at {}
  set handle [open $reports/ir_$net_name.voltage.csv]
  gets $handle
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs([lindex $fields end] - $volts)}]
    if {$drop > $worst} {
      set worst $drop
      set worst_at $fields
    }
  }
  close $handle
  puts $summary [format "%s %d feed points, worst drop %.2f mV (%.3f%%) at %s" $net_name $count \
    [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply}] [join [lrange $worst_at 0 end-1] ,]]
}
close $summary
