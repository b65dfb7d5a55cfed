# Reference netlist with the kit's cell and memory models, and the top testbench
--timescale 1ns/1ps
+define+FUNCTIONAL
+define+UNIT_DELAY=
build/baraboo_sky130/1_synth.v
$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
tb/baraboo_tb_pkg.sv
tb/baraboo_tb.sv
