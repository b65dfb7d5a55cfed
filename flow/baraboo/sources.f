# Top sources, with the lane read for its ports alone
rtl/baraboo_taps_pkg.sv
rtl/reset_control.sv
rtl/slot_counter.sv
rtl/receive_queue.sv
rtl/residual_queue.sv
rtl/sample_unit.sv
rtl/window_bank.sv
rtl/bank_crossbar.sv
rtl/estimate_merge.sv
rtl/dispatch.sv
rtl/apb_bridge.sv
rtl/register_file.sv
rtl/baraboo.sv
rtl/lane.sv
rtl/ihp/sram_512x64.sv
rtl/ihp/clock_gate.sv
rtl/ihp/clock_buffer.sv
rtl/ihp/synchronizer.sv
rtl/ihp/reset_synchronizer.sv
