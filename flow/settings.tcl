# Flow settings for basslet_deint, by stage

set design basslet_deint
set kit_dir build/kit
set threads 4

# Kit
set corners {
  slow {cells slow_1p08V_125C macros slow_1p08V_125C}
  fast {cells fast_1p32V_m40C macros fast_1p32V_m55C}
  typ  {cells typ_1p20V_25C   macros typ_1p20V_25C}
}
set withdrawn_macros {RM_IHPSG13_1P_2048x64_c2_bm_bist}

# Synthesis
set clock_period_ps 10000
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set plain_buffer {sg13g2_buf_1 A X}

# Floorplan
set sram_master RM_IHPSG13_1P_1024x64_c2_bm_bist
# Outline fixed at RTL freeze (52% utilization of the frozen netlist, 1.3:1).
# The floorplan reports the utilization that follows from it.
set die_width 1951.20
set die_height 2536.38
set site CoreSite
# Die to core on every side. A multiple of the site width and of the row height
# keeps the core origin on both grids.
set core_margin_x 9.60
set core_margin_y 7.56
# Back-to-back rows T/S2 and S1/D, and channel C between S2 and S1
set row_gap 20.0
set channel_height 300.0
# Placement keep-out around each macro
set macro_halo 10.0
# Where a band beside a macro is too narrow for cells, it is blocked
set min_band 30.0
# Pins: vertical edges on Metal3, horizontal edges on Metal2, the pass-through on TopMetal1
set pin_layer_ns Metal2
set pin_layer_ew Metal3
set trunk_layer TopMetal1
# Signal routing layers
set min_route_layer Metal2
set max_route_layer TopMetal1
# Pass-through trunk, found from its ports through buffers
set trunk_out_pattern pt_out_*
set trunk_in_pattern pt_in_*
set buffer_pattern sg13g2_buf_*
# Rows along each edge that hold a trunk register stage
set trunk_stage_rows 6
# Global routing cell, 15 Metal2 pitches
set gcell_size 7.2

# Power grid
set rail_width 0.44
set macro_stripe_width 2.0
set macro_stripe_pitch 22.48
set strap_width 4.0
set strap_pitch 120.0
set strap_offset 30.0

# Placement
set place_density 0.60
# Demapper lanes, held in the north band, and the writer's last stage, which
# stays beside the symbol buffers in channel C
set lane_patterns {u_writer.u_demapper.u_lane0.* u_writer.u_demapper.u_lane1.*}
set write_register_patterns {sb_write_*}
# An SRAM data pin whose nearest cell is farther than this (um) gets a buffer
# of its own in front of it
set sram_pin_reach 60.0
set sram_pin_buffer sg13g2_buf_2
# Reset nets: a buffer tree of this fanout for each net with more loads, most of them clears
set reset_tree_buffer sg13g2_buf_8
set reset_tree_fanout 8
set reset_tree_min_loads 64
# Electrical repair keeps this much (percent) below the slew and capacitance
# limits, since the routed wires come out longer than the estimates
set repair_slew_margin 20
set repair_cap_margin 20
# Wire resistance (kOhm/um) and capacitance (pF/um) for estimates before
# extraction. The technology LEF's Metal3 gives about half the capacitance
# that the kit's extraction rules find on the routed block, so these are the
# values that the kit's flow correlates with its extraction.
set signal_wire_rc {2.07259e-03 1.73072e-04}
set clock_wire_rc {2.48603e-03 1.44812e-04}

# Global route
# Metal2 to Metal5 keep 30% of their tracks for the detailed router
set layer_adjustment 0.3
# Layer resistance (kOhm/um) and capacitance (pF/um) of the estimates on
# global routes, at nominal, scaled for each corner as its extraction is.
# The technology LEF's values give about 60% of the extracted capacitance.
# The resistance is that of the kit flow's extraction rules. The capacitance is
# fitted to the extracted nets of route-5 on their routed lengths, plus 4%,
# since long nets that run side by side through the spine and channel C have
# up to 60% of their capacitance in coupling.
set layer_rc {
  Metal2    {4.4e-04 1.35e-04}
  Metal3    {4.4e-04 1.57e-04}
  Metal4    {4.4e-04 1.46e-04}
  Metal5    {4.4e-04 1.94e-04}
  TopMetal1 {1.1e-05 1.62e-04}
}

