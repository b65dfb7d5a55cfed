# Top constraints, functional mode, 125 MHz grade

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 8.0 [get_ports clk]
create_clock -name pclk -period 25.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.75 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# Clock-path slew
set_max_transition -clock_path 0.30 [get_clocks clk]
set_max_transition -clock_path 0.20 [get_clocks pclk]

# Functional use
# Hold test_mode low, as the specification's functional use does, so that the reset bypass is timed in the
# shift mode alone and the resets are timed from their synchronizers here.
set_case_analysis 0 [get_ports test_mode]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# Port budgets from the specification's port timing, counted from the mean arrival at the port registers
set core [at_mean_arrival clk]
set bus [at_mean_arrival pclk]

# Sample link
set_input_delay {*}$core -max 4.25 [get_ports {sample_valid sample_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {sample_valid sample_data[*]}]
set_output_delay {*}$core -max 4.25 [get_ports sample_ready]
set_output_delay {*}$core -min 0.0 [get_ports sample_ready]

# Residual link
set_input_delay {*}$core -max 3.8 [get_ports residual_ready]
set_input_delay {*}$core -min 0.0 [get_ports residual_ready]
set_output_delay {*}$core -max 3.8 [get_ports {residual_valid residual_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {residual_valid residual_data[*]}]

# Decoder links
set_input_delay {*}$core -max 3.4 [get_ports {dec_sym_valid dec_sym_data[*] dec_est_ready}]
set_input_delay {*}$core -min 0.0 [get_ports {dec_sym_valid dec_sym_data[*] dec_est_ready}]
set_output_delay {*}$core -max 3.4 [get_ports {dec_sym_ready dec_est_valid dec_est_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {dec_sym_ready dec_est_valid dec_est_data[*]}]

# APB
set_input_delay {*}$bus -max 11.0 [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set_input_delay {*}$bus -min 0.0 [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set_output_delay {*}$bus -max 11.0 [get_ports {apb_rdata[*] apb_ready apb_slverr irq}]
set_output_delay {*}$bus -min 0.0 [get_ports {apb_rdata[*] apb_ready apb_slverr irq}]

# Scan chains, chain 0 on pclk and the others on clk, at half their clock's period outside
set_input_delay {*}$bus -max 12.5 [get_ports {scan_in[0]}]
set_input_delay {*}$bus -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$bus -max 12.5 [get_ports {scan_out[0]}]
set_output_delay {*}$bus -min 0.0 [get_ports {scan_out[0]}]
set core_scan_in {}
set core_scan_out {}
for {set chain 1} {$chain < 20} {incr chain} {
    lappend core_scan_in scan_in\[$chain\]
    lappend core_scan_out scan_out\[$chain\]
}
set_input_delay {*}$core -max 4.0 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 4.0 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]

# Scan enable is free here, so that the flow times and repairs the shift paths too
# It is timed on clk alone. Its paths into the pclk flops then fall under the crossing bound below, since a
# pclk input delay of half the period would meet that bound of one core period from the start. It changes
# only between shift and capture, under the tester's clock, so its tree to every scan flop and clock gate
# of the die is given the core period less 1 ns outside the block.
set_input_delay {*}$core -max 1.0 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]

# Resets
# Both resets are asserted asynchronously and released through their own domain's synchronizer. Each port
# takes its domain's clock, so that its paths are timed at all, and is bound to one core period.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock pclk [get_ports presetn]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# No hold check on the asynchronous resets, which the synchronizers release a clock later
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB crossing
# The bridge passes each access by a four-phase handshake through two-flop synchronizers, and the holding
# registers are sampled only after the synchronized request. Bound every path between the domains to one
# core period, which is shorter than the two synchronizer stages, and drop its hold check.
set_max_delay 8.0 -from [get_clocks pclk] -to [get_clocks clk] -ignore_clock_latency
set_max_delay 8.0 -from [get_clocks clk] -to [get_clocks pclk] -ignore_clock_latency
# No hold between the asynchronous clocks, whose edges have no fixed phase
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# No hold between the asynchronous clocks, whose edges have no fixed phase
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
