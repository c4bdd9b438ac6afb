# Pictures of a layout from its DEF

set kit $::env(KIT_DIR)/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $kit/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros
save_image -width 2400 \
  -display_option {Misc/Instances/Names false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)

# Power grid and pins, west end
set stem [file rootname $::env(PICTURE_PNG)]
save_image -width 1600 -area {0 0 80 80} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power true} \
  -display_option {Nets/Ground true} \
  ${stem}_grid.png
