# Pictures of a layout from its DEF

source [file join [file dirname [info script]] .. common picture_views.tcl]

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
