# Lane constraints, functional mode, 125 MHz grade

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 8.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Clock-path slew
set_max_transition -clock_path 0.30 [get_clocks clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port environment
# Each output drives a crossbar or dispatch wire of the top, up to 0.18 pF (lane 2's est_valid on the first layout
# at 8.0 ns), where the 1x port buffers took 1.4 ns with 1.1 ns edges. The outputs are loaded with 0.1 pF and held
# to 0.3 ns edges, so the port buffers are sized for the top's wires.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.1 [all_outputs]
set_max_transition 0.3 [all_outputs]

# Port budgets
# The lane registers every port next to its pin, and the top's crossbar paths run register to register
# between the top and the lanes. Such a path has 8.0 ns less 0.25 ns of uncertainty and about 0.35 ns
# of derates, so 7.4 ns. The lane's side of it is a port buffer and a register, about 1 ns at the slow
# corner (clock to output 0.5 ns and a buffer, or a buffer and setup). Each port gets half the period
# outside the lane, which leaves the lane 3.75 ns for its side and the top 4 ns for its wires and muxes.
set outside [at_mean_arrival clk]
set budget 4.0

# Bank port
set bank_inputs [get_ports {slot_read slot_bank[*] rd_valid rd_data[*]}]
set bank_outputs [get_ports {req_valid req_sub req_row[*] sub_valid sub_mask[*] sub_data[*]}]
set_input_delay {*}$outside -max $budget $bank_inputs
set_input_delay {*}$outside -min 0.0 $bank_inputs
set_output_delay {*}$outside -max $budget $bank_outputs
set_output_delay {*}$outside -min 0.0 $bank_outputs

# Burst load link
set load_inputs [get_ports {load_valid load_data[*]}]
set load_outputs [get_ports {load_ready lane_free lane_busy}]
set_input_delay {*}$outside -max $budget $load_inputs
set_input_delay {*}$outside -min 0.0 $load_inputs
set_output_delay {*}$outside -max $budget $load_outputs
set_output_delay {*}$outside -min 0.0 $load_outputs

# Estimate link and window fence
set estimate_inputs [get_ports {est_ready}]
set estimate_outputs [get_ports {est_valid est_data[*] oldest_valid oldest_start[*]}]
set_input_delay {*}$outside -max $budget $estimate_inputs
set_input_delay {*}$outside -min 0.0 $estimate_inputs
set_output_delay {*}$outside -max $budget $estimate_outputs
set_output_delay {*}$outside -min 0.0 $estimate_outputs

# Configuration from the register file
set config_inputs [get_ports {cfg_code[*] cfg_gain_shift[*]}]
set_input_delay {*}$outside -max $budget $config_inputs
set_input_delay {*}$outside -min 0.0 $config_inputs

# Reset, released by the top's synchronizer on clk
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Test ports, free here so that the flow times and repairs the shift paths too
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $budget $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
