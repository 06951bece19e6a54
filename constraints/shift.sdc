# Shaoxing-BFT scan shift mode

# Clocks
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# Hold test mode only. scan_en stays free so that shift and capture are both timed.
set_case_analysis 1 [get_ports scan_mode]

# Drivers, loads and slew
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 1.0 [current_design]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_launch [at_mean_arrival clk]
set ring_launch [at_mean_arrival ring_clk]

# Scan ports
# The tester and the chip top take 40% of the 50 ns shift period on each side.
# scan_en reaches flops of both domains, so it is timed against both clocks.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_launch -max 20.0 [get_ports scan_en]
set_input_delay {*}$core_launch -min 0.0 [get_ports scan_en]
set_input_delay {*}$ring_launch -max 20.0 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_launch -min 0.0 -add_delay [get_ports scan_en]
set_input_delay {*}$core_launch -max 20.0 $core_scan_in
set_input_delay {*}$core_launch -min 0.0 $core_scan_in
set_output_delay {*}$core_launch -max 20.0 $core_scan_out
set_output_delay {*}$core_launch -min 0.0 $core_scan_out
set_input_delay {*}$ring_launch -max 20.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_launch -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_launch -max 20.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_launch -min 0.0 [get_ports {scan_out[7]}]

# Functional ports keep their functional budgets, so capture cycles see the same outside.
set spectrum [get_ports {spec_valid spec_data[*] spec_antenna[*] spec_group[*] spec_block[*]}]
set_input_delay {*}$core_launch -max 5.5 $spectrum
set_input_delay {*}$core_launch -min 0.0 $spectrum
set_input_delay {*}$core_launch -max 6.7 [get_ports trig_ready]
set_input_delay {*}$core_launch -min 0.0 [get_ports trig_ready]
set_output_delay {*}$core_launch -max 6.7 [get_ports {trig_valid trig_data[*]}]
set_output_delay {*}$core_launch -min 0.0 [get_ports {trig_valid trig_data[*]}]
set_input_delay {*}$ring_launch -max 40.0 [get_ports {ring_rx_valid ring_rx_data[*]}]
set_input_delay {*}$ring_launch -min 0.0 [get_ports {ring_rx_valid ring_rx_data[*]}]
set_output_delay {*}$ring_launch -max 40.0 [get_ports {ring_tx_valid ring_tx_data[*]}]
set_output_delay {*}$ring_launch -min 0.0 [get_ports {ring_tx_valid ring_tx_data[*]}]

# Resets
set_input_delay {*}$core_launch 0.0 [get_ports rst_n]
set_input_delay {*}$ring_launch 0.0 [get_ports ring_rst_n]

# Bound the resets to half a shift cycle. In scan_mode they reach every flop
# directly, and the tester changes them at most once a cycle.
set_max_delay -ignore_clock_latency 25.0 -from [get_ports {rst_n ring_rst_n}]
# Drop the hold check of the reset inputs, which are asynchronous to both clocks.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Clock crossings
# Bound core-to-ring crossings to one clk period. The clocks stay
# asynchronous in shift, and the bound must cover scan_en's 20 ns budget
# into chain 7.
set_max_delay -ignore_clock_latency 50.0 -from [get_clocks clk] -to [get_clocks ring_clk]
# Bound ring-to-core crossings the same way.
set_max_delay -ignore_clock_latency 50.0 -from [get_clocks ring_clk] -to [get_clocks clk]
# Drop hold between the asynchronous clocks, core to ring.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Drop hold between the asynchronous clocks, ring to core.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
