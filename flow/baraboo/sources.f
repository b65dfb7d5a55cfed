# Top sources, with the lane read for its ports alone
rtl/baraboo.sv
rtl/lane.sv
rtl/ihp/sram_512x64.sv
rtl/ihp/clock_gate.sv
rtl/ihp/clock_buffer.sv
rtl/ihp/synchronizer.sv
rtl/ihp/reset_synchronizer.sv
