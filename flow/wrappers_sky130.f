# Wrappers of sky130 with the kit's models
+define+UNIT_DELAY=
rtl/sky130/sram_512x64.sv
rtl/sky130/sram_256x16.sv
rtl/sky130/sram_256x48.sv
rtl/sky130/clock_gate.sv
rtl/sky130/clock_buffer.sv
rtl/sky130/synchronizer.sv
rtl/sky130/reset_synchronizer.sv
$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
