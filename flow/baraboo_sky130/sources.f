# Flat reference sources, lanes in place
rtl/baraboo_taps_pkg.sv
rtl/lane_rotator.sv
rtl/lane_nco.sv
rtl/lane_replica.sv
rtl/lane_correlator.sv
rtl/lane_estimator.sv
rtl/lane_table.sv
rtl/lane_store.sv
rtl/lane_loader.sv
rtl/lane_readout.sv
rtl/lane_sequencer.sv
rtl/lane.sv
rtl/slot_counter.sv
rtl/window_bank.sv
rtl/bank_crossbar.sv
rtl/receive_queue.sv
rtl/residual_queue.sv
rtl/sample_unit.sv
rtl/dispatch.sv
rtl/estimate_merge.sv
rtl/apb_bridge.sv
rtl/register_file.sv
rtl/reset_control.sv
rtl/baraboo.sv
rtl/sky130/sram_512x64.sv
rtl/sky130/sram_256x16.sv
rtl/sky130/sram_256x48.sv
rtl/sky130/clock_gate.sv
rtl/sky130/clock_buffer.sv
rtl/sky130/synchronizer.sv
rtl/sky130/reset_synchronizer.sv
