# Rows, taps and the power grid from M1 to M9

source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/open.tcl

lassign $row_halo halo_x halo_y
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

# The platform gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Die grid
# Rails on M1 and M2 and straps on M5 and M6 feed the top's rows. M7 straps run over the
# whole die and cross the partitions' M6 supply pins. They stay about 2.4 um clear of the
# line of the partitions' clock pins, where the clock trunk runs. M8 and M9 carry only
# power, so their straps are as wide as the rules allow and the bumps land on M9.
set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    set clock_box [[$inst findITerm $clock_port] getBBox]
  }
}
set centre_line [ord::dbu_to_microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 \
  -offset [expr {fmod($centre_line + 2.7, 10.8)}]
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 0.9
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 0.9

# pdngen's default cut arrays break the via spacing rules above M6.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions, joined where the M7 straps cross their M6 supply pins
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $slice_master -orient {R0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# Header queues, M4 supply pins under M5 straps
define_pdn_grid -name queue -voltage_domains CORE -macro -cells $queue_master \
  -orient {R0 MY} -halo {0.5 0.2 0.5 0.2}
add_pdn_stripe -grid queue -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid queue -layers {M4 M5}
add_pdn_connect -grid queue -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Bumps
# A checkerboard of VDD and VSS bumps at the bump pitch. Each bump feeds the M9 straps of its
# net that pass under its 16 um pad, and these points go to the sign-off's power sources.
set block [ord::get_db_block]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps($net_name) [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  set straps($net_name) [lsort -real -unique $straps($net_name)]
}
set report [open $::env(REPORT_DIR)/bumps.toml w]
puts $report "# Bumps at $bump_pitch um, VDD and VSS alternating, as feed points on M9 (um)"
set bump_count 0
foreach net_name {VDD VSS} {
  set points {}
  for {set column 0} {($column + 0.5) * $bump_pitch < $die_width} {incr column} {
    for {set row 0} {($row + 0.5) * $bump_pitch < $die_height} {incr row} {
      if {($column + $row) % 2 != ($net_name eq "VDD" ? 0 : 1)} {
        continue
      }
      set x [expr {($column + 0.5) * $bump_pitch}]
      set y [expr {($row + 0.5) * $bump_pitch}]
      foreach strap $straps($net_name) {
        if {abs($strap - $x) <= 8.0} {
          lappend points [format {["M9", %.3f, %.3f]} $strap $y]
        }
      }
      incr bump_count
    }
  }
  puts $report "sources.$net_name = \[[join $points {, }]\]"
}
close $report
puts "grid: $bump_count bumps at $bump_pitch um"

source $::env(FLOW_DIR)/common/save.tcl
