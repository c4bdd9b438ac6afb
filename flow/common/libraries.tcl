# Slow-corner libraries of the kit copy and the macros of this level

set kit $::env(KIT_DIR)/asap7

foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib]
  }
}
foreach macro $::env(MACROS) {
  read_liberty $kit/lib/NLDM/$macro.lib
}

# Cells kept out of repair, as in synthesis, and clock gates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*}
