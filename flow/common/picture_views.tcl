# Kit and macro views, the partition's abstract where a top needs it, and the DEF to draw

set kit $::env(KIT_DIR)/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $kit/lef/$macro.lef
}
if {[info exists ::env(SLICE_LEF)]} {
  read_lef $::env(SLICE_LEF)
}
read_def $::env(PICTURE_DEF)
