# Back-end settings for basslet_deint, by stage, after placement

# Every back-end stage
set backend_threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# Scan
set scan_flop sg13g2_sdfrbpq_1
set scan_data_pin SCD
set scan_enable_pin SCE
set scan_enable_port scan_en
set scan_port_buffer sg13g2_buf_2
# Chains 0 to 7 share the clk flops, chain 8 takes every ring_clk flop
set scan_domains {clk {0 1 2 3 4 5 6 7} ring_clk {8}}
# Flops are ordered along a serpentine of strips this tall
set scan_strip_height 15.12
set synchronizer_pattern *stage1*
set tie_separation 2.0

# Clock tree
# Every clk register hangs on a leaf buffer of at most $clock_leaf_size, under
# a drive buffer, under a group driver of at most $clock_group_size registers:
# a copy of its clock gate, or a group buffer in its place. Everything above
# the group drivers toggles in every cycle, so the groups are as large as the
# fanout limit of 8 leaves allows, and a leaf is the smallest buffer that keeps
# 8 clock pins under the slew target at slow. The gate cell is too weak for 8
# leaves across 200 um (0.13 to 0.37 ns from gate to registers in cts-t8), so
# each group driver sees only its drive buffer.
set clock_gate_master sg13g2_slgcp_1
set clock_enable_buffer sg13g2_buf_2
set clock_group_size 64
set clock_group_buffer sg13g2_buf_1
set clock_leaf_size 8
set clock_leaf_buffer sg13g2_buf_4
set clock_drive_buffer sg13g2_buf_8
# A group or leaf is at most this wide and tall (um), and is cut at a gap
# between registers wider than the second figure
set clock_group_span 200
set clock_group_gap 40
# IHP's Liberty limits every net to a fanout of 8, clock nets too
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_8
# Inside the region trees; sg13g2_buf_4 saves about 0.4 mW but adds 0.35 ns
# of insertion delay at slow, and with it derated skew (cts-t13 against cts-t14)
set cts_tree_buffer sg13g2_buf_8
# The builder's sinks are the group drivers, four to a leaf buffer, which
# keeps the wires of its last level short
set cts_cluster_size 4
set cts_max_fanout 8
set cts_cluster_diameter 60
set cts_buffer_distance 200
# Trunk from the clk pin and the SRAM branch: a buffer at least this often (um)
set clock_run_buffer sg13g2_buf_8
set clock_run_spacing 250
# Register taps, then group drivers, are balanced to these (ns) at slow
set clock_tap_tolerance 0.06
set clock_group_tolerance 0.10
# Clock pin slew at slow on estimates, the buffer that splits a net over it,
# and the sizes that a driver of such a net steps up through
set clock_slew_target 0.15
set clock_slew_buffer sg13g2_buf_8
set clock_slew_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# Sinks within this distance (um, Manhattan) share one such buffer
set clock_slew_radius 40.0
# The SRAM clock pins lead the mean register clock by this much at slow
set sram_clock_lead {0.90 1.20}
set sram_clock_target 1.05
set sram_clock_buffer sg13g2_buf_8
set sram_clock_tolerance 0.08
# Delay cells for the clock roots, with their delay at slow in ns, roughly
set clock_delay_cells {
  sg13g2_buf_1 0.12
  sg13g2_buf_2 0.20
  sg13g2_dlygate4sd1_1 0.30
  sg13g2_dlygate4sd2_1 0.40
  sg13g2_dlygate4sd3_1 0.70
}
# Drives each trunk net from beside its first register, up to 2.4 pF
set trunk_buffer sg13g2_buf_8
set setup_margin 0.3
set hold_margin 0.05
set max_buffer_percent 20

# Routing
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_ratio_margin 20
set detailed_route_iterations 64
# A logic cell whose net runs longer than this (um) on the global routes gets
# a buffer beside it to drive the wire
set weak_driver_reach 500
set weak_driver_buffer sg13g2_buf_4
# Decap cells break M1.b next to some cells, so only plain fill is used
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Final views
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set layer_map $::env(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
set klayout_tech $::env(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt
# Resistance and capacitance of each corner against nominal extraction
# Sign-off scales only the capacitance of its extraction (its slow SPEF has
# C_UNIT 1.12 PF and R_UNIT 1 OHM), so the flow does the same.
set rc_scales {slow {1.0 1.12} fast {1.0 0.88} typ {1.0 1.0}}

# Trunk search
# Hold repair puts delay cells between the pass-through ports and their
# registers, and the search for the trunk walks through those as through buffers.
set buffer_pattern {sg13g2_[bd][ul][fy]*}
