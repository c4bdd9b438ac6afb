# vsc_slice layout settings, by stage

# Floorplan
# The partition's height is the multiple of 2.16 um (whole rows and M4 tracks)
# that gives the die, four partitions high between the top's strips, the aspect
# nearest 1.3. The width then follows from the area at the starting utilization.
set start_utilization 0.62
set die_aspect 1.3
set height_step 2.16
set width_step 0.432

# Macros
set level0_master fakeregfile_64x64
set level1_master fakeregfile_32x46
set level0_name {g_lane\[(\d+)\].*g_l0_buffer\[(\d+)\].*g_l0_bank\[(\d+)\]}
set level0_fields {lane buffer bank}
set level1_name {g_lane\[(\d+)\].*g_l1_bank\[(\d+)\]}
set level1_fields {lane bank}
set level0_channel 8.0
set level1_channel 6.0
set west_share 0.55
set macro_halo {1.0 1.0}

# Pins
set pin_layer_west_east M4
set pin_layer_north_south M5
set clock_port clk
set west_ports {rst_n smp_data* smp_valid* smp_last hdr_data* hdr_valid* hdr_credit* lane_free* lane_busy* scan_en test_mode scan_in* scan_out*}
set east_ports {vox_*}

# Grid and taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set strap_pitch_m5 5.4
set strap_pitch_m6 5.4
set macro_strap_pitch 2.4
set supply_pin_layer M6

# Scan, four chains on the core clock
set scan_enable_port scan_en
set scan_chains {
  {clk scan_in[0] scan_out[0]}
  {clk scan_in[1] scan_out[1]}
  {clk scan_in[2] scan_out[2]}
  {clk scan_in[3] scan_out[3]}
}

# Placement
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.80
