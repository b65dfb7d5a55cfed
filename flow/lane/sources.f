# Lane sources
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
rtl/ihp/sram_256x16.sv
rtl/ihp/sram_256x48.sv
rtl/ihp/clock_gate.sv
