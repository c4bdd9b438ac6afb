# Flat timing of the top with every partition copy linked in, one mode and corner a session

set kit $::env(KIT_DIR)/asap7
set corner $::env(FLAT_CORNER)
set ::SIGNOFF_MODE $::env(FLAT_MODE)

# Libraries of the corner, one file for each cell group and flavour
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set files [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib]]
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeregfile_64x64 fakeregfile_32x46 fakeram7_256x32} {
  read_liberty $kit/lib/NLDM/$macro.lib
}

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

read_sdc $::env(FLAT_SDC)

if {$::env(FLAT_TOP_SPEF) ne ""} {
  report_parasitic_annotation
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
puts "flat: $label done"
