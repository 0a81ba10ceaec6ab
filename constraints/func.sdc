# basslet_deint, functional mode

# Clocks
create_clock -name clk -period 10.0 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -setup 1.5 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ring_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Scan enable and test mode are low in functional operation, which keeps every
# clock gate under its enable and every reset behind its synchronizer.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports {pt_out_valid pt_out_data*}]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# FEQ input
set feq_inputs [get_ports {feq_valid feq_pair* feq_i0* feq_q0* feq_i1* feq_q1* feq_sym_start feq_swap}]
set_input_delay {*}$core -max 4.5 $feq_inputs
set_input_delay {*}$core -min 0.0 $feq_inputs

# Pass-through bus
set_input_delay {*}$core -max 5.0 [get_ports {pt_in_valid pt_in_data*}]
set_input_delay {*}$core -min 0.0 [get_ports {pt_in_valid pt_in_data*}]
set_output_delay {*}$core -max 5.0 [get_ports {pt_out_valid pt_out_data*}]
set_output_delay {*}$core -min 0.0 [get_ports {pt_out_valid pt_out_data*}]

# LDPC output
set ldpc_outputs [get_ports {ldpc_valid ldpc_data* ldpc_first ldpc_last}]
set_input_delay {*}$core -max 4.0 [get_ports ldpc_ready]
set_input_delay {*}$core -min 0.0 [get_ports ldpc_ready]
set_output_delay {*}$core -max 4.0 $ldpc_outputs
set_output_delay {*}$core -min 0.0 $ldpc_outputs

# Control ring
set_input_delay {*}$ring -max 20.0 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring -max 20.0 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_valid ring_out_data*}]

# Scan chains
# The chains carry no functional data, so the ports get only nominal budgets
# here to stay clocked. Chains 0 to 7 are in the core domain, chain 8 in the ring domain.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 5.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 5.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$ring -max 20.0 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 20.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[8]}]

# Asynchronous resets
# rst_n and ring_rst_n reach only the async clears of the reset synchronizers,
# which release them in their own domain, and the first stage of the level
# synchronizer through which the other domain reads them. They are bounded so
# that assertion reaches every synchronizer within 10 ns, and hold is not
# checked because each synchronizer retimes them.
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$ring 0.0 [get_ports ring_rst_n]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Clock domain crossings
# Every path between clk and ring_clk ends in a two-stage synchronizer or in a
# register that samples held data after a synchronized handshake. The bound
# keeps the skew between bits of the held data below one core cycle. Hold is
# not checked between asynchronous clocks.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
