# Pictures of a top-level layout from its DEF

source [file join [file dirname [info script]] .. common picture_views.tcl]

# Cells and blocks
save_image -width 2400 \
  -display_option {Misc/Instances/Names false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)

# Power grid below M8 and pins, north-west corner
set stem [file rootname $::env(PICTURE_PNG)]
set die_top [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]
save_image -width 1600 -area [list 0 [expr {$die_top - 100}] 100 $die_top] \
  -display_option {Misc/Instances/Names false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power true} \
  -display_option {Nets/Ground true} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  ${stem}_grid.png

# Clock nets alone, where the layout is routed
save_image -width 2400 \
  -display_option {Misc/Instances/Names false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Clock true} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  ${stem}_clock.png
