# Previous stage at the slow and the fast corner, with the partition's view of each

define_corners slow fast
set kit $::env(KIT_DIR)/asap7
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      # The kit ships two fast RVT SIMPLE views; the older one matches the other groups.
      read_liberty -corner $corner [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib]] 0]
    }
  }
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner $kit/lib/NLDM/$macro.lib
  }
}
read_liberty -corner slow $::env(SLICE_LIB)
read_liberty -corner fast $::env(SLICE_LIB_FAST)

# Cells kept out of repair, as in synthesis, and clock gates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*}

read_db $::env(STAGE_IN)
read_sdc $::env(SDC_FILE)
source $kit/setRC.tcl
