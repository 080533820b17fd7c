# orangite_mud functional mode

# Core clock
create_clock -name clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.261 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# So are the clock-gate test enables and the reset bypass around the synchronizers.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
# The hand-off timing model is written without the driving cells, which its user's own drivers replace.
if {![info exists ::views_without_drivers]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Sample stream from the receive front end
set_input_delay {*}$core -max 3.5 [get_ports {smp_valid smp_first smp_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {smp_valid smp_first smp_data[*]}]
set_output_delay {*}$core -max 3.5 [get_ports smp_ready]
set_output_delay {*}$core -min 0.0 [get_ports smp_ready]

# Soft symbols to the modem controller
set_output_delay {*}$core -max 3.9 [get_ports {sym_valid sym_data[*] sym_user[*] sym_index[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {sym_valid sym_data[*] sym_user[*] sym_index[*]}]
set_input_delay {*}$core -max 3.9 [get_ports sym_ready]
set_input_delay {*}$core -min 0.0 [get_ports sym_ready]

# APB3 slave and interrupt
set apb_inputs [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr apb_irq}]
set_input_delay {*}$apb -max 10.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 10.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# Scan chains, idle in this mode
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 2.0 $core_chains
set_input_delay {*}$core -min 0.0 $core_chains
set_output_delay {*}$core -max 2.0 $core_chain_outputs
set_output_delay {*}$core -min 0.0 $core_chain_outputs
set_input_delay {*}$apb -max 2.0 [get_ports {scan_in[8]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb -max 2.0 [get_ports {scan_out[8]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[8]}]

# Clock crossings
# clk and pclk are asynchronous. A crossing is bounded by 8 ns, under one core period, so that a bit taken by a
# synchronizer settles within one cycle of either clock.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The same bound from the APB side into the core
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks, and the bound above is kept.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The same for crossings into the core
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Asynchronous resets
# rst_n and presetn are asserted and released at any time. Each clears the two flip-flops of the reset synchronizer
# of its own domain, u_core_reset on clk and u_apb_reset on pclk, which release the domain on the second edge after
# the rise. rst_n also reaches the APB side as data, at the first stage of u_core_running, a two-stage synchronizer
# on pclk; no other pclk register reads it. The input delay only gives these paths a clock.
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$apb 0.0 [get_ports presetn]
# Reset paths keep the 8 ns bound of the crossings: recovery at the synchronizers' clear pins, and setup at the
# first stage of u_core_running, which then settles within one pclk cycle.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Their hold is void because the assertion has no clock, and the bound above is kept.
set_false_path -hold -from [get_ports {rst_n presetn}]

# Window network
# Paths from the residual read registers and the bank-order and rotation selects to the lane input registers are
# reported as their own group.
group_path -name window \
    -from [get_cells {u_window.read_even_q* u_window.read_odd_q* u_window.gen_order* u_window.gen_sample*}] \
    -to [get_cells {gen_lane*.u_lane.window_q*}]
