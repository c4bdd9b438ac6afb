# vsc_slice layout settings, by stage

# Floorplan
# The outline was fixed at RTL freeze. The partition's height was the multiple
# of 2.16 um (whole rows and M4 tracks) that gave the die, four partitions high
# between the top's strips, the aspect nearest 1.3, and the width followed from
# the frozen netlist's area at 62% starting utilization. Later netlists keep
# it, so that the top's floorplan, pins and macros stay where they are.
set frozen_width 400.032
set frozen_height 84.240
set height_step 2.16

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
# Back-to-back pairs keep this gap at least, because their M1 to M3
# obstructions run the full height of the edge: the 12 nm left over from the
# site grid broke the spacing rule on all three layers.
set macro_pair_gap 0.05

# Grid and taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
# M5 strap pairs every 2.7 um: at 5.4 um the rows between a level-0 pair,
# where the register files' clock buffers and tap registers sit, dropped 1.8%
# through the thin M1 rails and single-cut via stacks.
set strap_pitch_m5 2.7
# M6 pairs every 2.7 um too: with the register files at their assumed power,
# the drop still reached 0.94% at the clock buffers that drive the register
# files at the macro rows' ends, and M6 is where the top's M7 feeds the grid.
set strap_pitch_m6 2.7
set macro_strap_pitch 2.4
set supply_pin_layer M6

# Scan, four chains on the core clock
set scan_enable_port scan_en
# Test controls, held at a constant in each mode and freed for design repair
set test_ports {scan_en test_mode}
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

# Clock tree
# Estimates take the M5 values for clock wires, where the tree is routed, in
# place of the platform's far higher default. Skew is bounded, or the tree
# builder spends it on timing, and the slew aim holds the clock pins under the
# 60 ps limit at SS already. The tree is built in LVT, and its inner
# buffers, from the root down to the last level above the leaves, then turn
# SLVT on the same footprint: the tree's delay at SS is mostly buffer delay,
# and in LVT the latest register file saw the clock 406.8 ps after the
# partition's pin (late derate), over the plan's 400 ps. The leaves and the
# register files' buffers stay LVT where the LVT tree put them: they are most
# of the tree's current, and a tree built in SLVT put a leaf in the thin rails
# between the straps, where VSS dropped 0.79% to 0.83% against the
# partition's 0.75%.
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_inner_flavour SL
set clock_max_skew 25
set clock_max_slew 50
set macro_clock_pins {rclk wclk}
set macro_clock_buffer BUFx16f_ASAP7_75t_L
set clock_gate_master ICGx4_ASAP7_75t_SL

# Register-group clock gates
# The lanes' own gates, which the clock report tells from the register groups'
set lane_gate_name {^g_lane\[\d+\]\.u_clkgate\.u_icg$}

# Repair after the tree
# Sign-off reads hold at FF some 5 ps worse than the flow, and flat timing
# inside the top another 4 to 6 ps, so hold is repaired with a margin.
set setup_margin 5
set hold_margin 12

# Clock reports
set clock_slew_limit 60
set port_register_inputs {rst_n smp_* hdr_data* hdr_valid* vox_credit}
set port_register_outputs {hdr_credit* lane_free* lane_busy* vox_data* vox_id vox_valid vox_last vox_single}

# Detailed route
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set physical_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
