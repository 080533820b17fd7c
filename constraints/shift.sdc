# orangite_mud scan shift mode, both clocks at 25 MHz from the tester

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Shift selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_en]
# Test mode opens every clock gate and takes the resets straight from the pins.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Scan chains
# The tester drives and samples the chains 10 ns from its clock edge, a quarter of the shift period.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 10.0 $core_chains
set_input_delay {*}$core -min 0.0 $core_chains
set_output_delay {*}$core -max 10.0 $core_chain_outputs
set_output_delay {*}$core -min 0.0 $core_chain_outputs
set_input_delay {*}$apb -max 10.0 [get_ports {scan_in[8]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb -max 10.0 [get_ports {scan_out[8]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[8]}]

# Sample stream, driven and sampled by the tester like the chains
set_input_delay {*}$core -max 10.0 [get_ports {smp_valid smp_first smp_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {smp_valid smp_first smp_data[*]}]
set_output_delay {*}$core -max 10.0 [get_ports smp_ready]
set_output_delay {*}$core -min 0.0 [get_ports smp_ready]

# Soft symbols, driven and sampled by the tester
set_output_delay {*}$core -max 10.0 [get_ports {sym_valid sym_data[*] sym_user[*] sym_index[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {sym_valid sym_data[*] sym_user[*] sym_index[*]}]
set_input_delay {*}$core -max 10.0 [get_ports sym_ready]
set_input_delay {*}$core -min 0.0 [get_ports sym_ready]

# APB3 slave and interrupt, driven and sampled by the tester
set apb_inputs [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr apb_irq}]
set_input_delay {*}$apb -max 10.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 10.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# Clock crossings
# clk and pclk stay asynchronous in shift, and no chain crosses between them. The functional crossings keep a
# bound of half the shift period.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The same bound from the APB side into the core
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks, and the bound above is kept.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The same for crossings into the core
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Asynchronous resets
# With test_mode set, rst_n and presetn reach the flops' reset pins straight from the tester. The input delay
# only gives their paths a clock.
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$apb 0.0 [get_ports presetn]
# Reset paths are bounded by half the shift period.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Their hold is void because the assertion has no clock, and the bound above is kept.
set_false_path -hold -from [get_ports {rst_n presetn}]

# Window network
# Paths from the residual read registers to the lane input registers are reported as their own group.
group_path -name window \
    -from [get_cells {u_window.read_even_q* u_window.read_odd_q* u_window.gen_order* u_window.gen_sample*}] \
    -to [get_cells {gen_lane*.u_lane.window_q*}]
