# Outline, fixed at RTL freeze, and the starting utilization of this netlist in it

source $::env(FLOW_DIR)/slice/settings.tcl
source $::env(FLOW_DIR)/common/libraries.tcl

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $kit/lef/$macro.lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)

# Cell and macro area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Strips and channels of the top, read from its settings alone
set top [interp create -safe]
set handle [open $::env(FLOW_DIR)/top/settings.tcl]
$top eval [read $handle]
close $handle
set strips [expr {[$top eval set west_strip] + [$top eval set east_strip]}]
set channel [$top eval set channel]
interp delete $top

# Outline, fixed at RTL freeze
set die_width $frozen_width
set die_height $frozen_height
set pitch [expr {ceil(($die_height + $channel) / $height_step - 1e-9) * $height_step}]
set die_aspect_estimate [expr {($die_width + $strips) / (4 * $pitch)}]
set outline [list 0 0 $die_width $die_height]
initialize_floorplan -die_area $outline -core_area $outline -site asap7sc7p5t
source $kit/openRoad/make_tracks.tcl

set report [open $::env(REPORT_DIR)/floorplan.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "die_um %.3f x %.3f" $die_width $die_height]
puts $report [format "top_aspect_estimate %.3f" $die_aspect_estimate]
puts $report [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / ($die_width * $die_height)}]]
close $report

source $::env(FLOW_DIR)/common/save.tcl
