# Synthesis of one level at the slow corner

set kit $::env(KIT_DIR)/asap7
set lib_dir $kit/lib/NLDM
set out_dir $::env(SYNTH_OUT_DIR)
set_thread_count $::env(SYNTH_THREADS)

# Cell libraries, LVT first since the first sets the units and the main flavour
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib]
  }
}

# Macros, typical view only, then views of hardened blocks
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $lib_dir/$macro.lib
}
if {[info exists ::env(SYNTH_BLOCK_LIBS)]} {
  foreach view $::env(SYNTH_BLOCK_LIBS) {
    read_liberty $view
  }
}

# Physical views for the wire estimate
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(SYNTH_MACROS) {
  read_lef $kit/lef/$macro.lef
}
if {[info exists ::env(SYNTH_BLOCK_LEFS)]} {
  foreach view $::env(SYNTH_BLOCK_LEFS) {
    read_lef $view
  }
}

# Cells left out
# DFFHQx4 and DFFLQx4 have no scan twin, the scan flops come in with the
# scan swap, latches and falling-edge flops have no place in the design, and
# the *xp* cells crowd M1 as the platform found. Clock gates come only by instance.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*}

# Registers as written, for the register check and equivalence
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
set read_options [list -top $::env(SYNTH_TOP)]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$::env(SYNTH_FILES)

# Functional mode constraints
set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Inner stages guide the equivalence check and leave the netlist as it is
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $::env(SYNTH_NETLIST)
