# Baraboo-SIC synthesized reference on sky130
# The reference is synthesized alone, with no layout and no decks, so it is run by the checks that need no
# routed database: signoff run signoff/baraboo_sky130.toml --only design,bench,coverage,mutants,size
include = "signoff/baraboo_sky130.limits.toml"
design = "designs/baraboo_sky130.json"
patience = 4

[files]
synth = "build/baraboo_sky130/1_synth.v"

[[mode]]
name = "func"
sdc = ["constraints/baraboo_sky130.sdc"]

# The memories have typical Liberty alone, which the kit gives for every corner
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# Port budgets, the same as on IHP (the specification's figures in ns)
[[timing.port]]
name = "sample_*"
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]

[[timing.port]]
name = "residual_*"
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "dec_*"
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["apb_*", "irq"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

# Scan enable is a static test input, with 1 ns outside the block.
[[timing.port]]
name = "scan_en"
input_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10
