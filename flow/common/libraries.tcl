# Libraries of the kit copy and the macros of this level, at the corners of the stage

set kit $::env(KIT_DIR)/asap7
if {![info exists lib_corners]} {
  set lib_corners SS
  if {[info exists ::env(LIB_CORNER)]} {
    set lib_corners $::env(LIB_CORNER)
  }
}

# One corner loads plainly, several each under its own name
set corner_option {}
if {[llength $lib_corners] > 1} {
  define_corners {*}$lib_corners
}
foreach corner $lib_corners {
  if {[llength $lib_corners] > 1} {
    set corner_option [list -corner $corner]
  }
  foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      # FF has the SIMPLE RVT library twice, under two dates and with the same content; we read one
      set files [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib]]
      read_liberty {*}$corner_option [lindex $files 0]
    }
  }
  foreach macro $::env(MACROS) {
    read_liberty {*}$corner_option $kit/lib/NLDM/$macro.lib
  }
}

# Cells kept out of repair, as in synthesis, and clock gates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*}
