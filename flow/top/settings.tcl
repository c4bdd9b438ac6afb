# vsc_top layout settings, by stage

# Floorplan
# Partitions stack north to south in one column between the strips, each with a channel
# above it. Their origins sit on the 0.27 um rows and the 0.048 um M4 and M5 tracks, so
# channels hold whole rows and the partitions' pins meet the top's tracks.
set west_strip 45.0
set east_strip 25.0
set channel 6.0
set slice_master vsc_slice
set queue_master fakeram7_256x32
set queue_channel 12.0
set clock_port clk
set clock_room 12.0
set x_step 0.432
set y_step 2.16

# Grid and taps
# Rows keep 1.08 um from the blocks at the sides and 0.54 um above and below.
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_halo {1.08 0.54}

# Power grid and bumps
# Pitches are per net, VDD and VSS straps alternating at half of them. M7 takes 0.544 um at
# most. M8 and M9 straps under 1 um need 0.5 um of spacing, wider ones 1 um.
set m5_pitch 3.6
set m7_width 0.544
set m7_pitch 5.4
set m8_width 1.6
set m8_pitch 5.4
set m8_offset 0.9
set m9_width 1.6
set m9_pitch 5.4
set m9_offset 0.9
set v6_cut_pitch {0.078 0.078}
set v8_cut_pitch {0.114 0.114}
set bump_pitch 27.0
set bump_pad 16.0
set bump_feed_step 2.0

# IR estimate
set bump_feed_size 0.1
set queue_power_mw 2.0

# Pins
set stream_pitch 0.192
set voxel_pitch 0.384
set north_south_pitch 0.48
set pin_layer_west_east M4
set pin_layer_north_south M5
set clock_pin_layer M7
set reset_port rst_n

# Scan
# Only the reset synchronizers' two stages stay out of the chains. Chain 19 takes the reg_clk
# flops and 16 to 18 the clk flops of the top. Partition p takes port bits 4p to 4p + 3.
set scan_enable_port scan_en
set scan_keep_out {*_reset.first_n$* *_reset.sync_n$*}
set scan_first_stages {*.first_stage$*}
set scan_chains {
  {clk scan_in[16] scan_out[16]}
  {clk scan_in[17] scan_out[17]}
  {clk scan_in[18] scan_out[18]}
  {reg_clk scan_in[19] scan_out[19]}
}
set scan_blocks [list $slice_master 4]

# Placement
set gating_reset_stages {*_reset.sync_n$*}
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.60

# Clock tree
# The trunk, drops and branches are LVT cells for sharp edges on the long M7 runs. Groups
# (a partition with its insertion, and the strip registers beside it) are delayed to within
# the tolerance of the latest one.
set clock_trunk_cell BUFx16f_ASAP7_75t_L
set clock_drop_cell BUFx24_ASAP7_75t_L
set clock_branch_cell BUFx12f_ASAP7_75t_L
set clock_delay_cell BUFx4_ASAP7_75t_L
set clock_tree_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_trunk_layer M7
set clock_max_slew 60
set clock_balance_tolerance 12
# Hold buffers for a larger margin land on the shared enable paths from m*_axis_tready and
# cost those paths their setup slack.
set hold_margin 6
# The collectors' tready paths must take between about 110 and 200 ps at SS,
# and the final extraction has read up to 15 ps of setup and 4 ps of hold away
# from the routed repair's own figures, so both margins sit inside that window.
set route_setup_margin 25
set route_hold_margin 8

# Routing and fill
# Each flavour has its own fillers, since a gap takes the implant of the cells beside it.
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
