# Baraboo-SIC synthesized reference on sky130, the part that releases 1.0 and 1.1 share: mode, memories, port
# environment, allowed structures and crossings. Each release's configuration includes it with the locked limits.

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

# The reference has no scan chains (its kit description keeps scan cells out of synthesis), so the scan inputs
# are unread and the scan outputs tied low, as its constraints say.
[[allow]]
what = "unread_input"
names = ["scan_in"]
reason = "the reference has no scan chains, so nothing reads the scan inputs"

[[allow]]
what = "constant_output"
names = ["scan_out"]
reason = "the reference has no scan chains, so the scan outputs are tied low"

[[allow]]
what = "unread_input"
names = ["apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "no register has a writable bit above bit 23 (interface, Registers), so the bridge holds apb_wdata[23:0] alone"

# Crossings between clk and pclk, and the reset inputs, as on the product
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core.stage1_q", "u_reset.u_core.stage2_q"]
reason = "the core reset is asserted asynchronously and released through the core's two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset.u_apb.stage1_q", "u_reset.u_apb.stage2_q"]
reason = "the APB reset is asserted asynchronously and released through the pclk two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_q", "u_registers.acknowledge_q", "u_registers.irq_q"]
reason = "request and acknowledge of the four-phase handshake between the bridge and the register file, and the interrupt level, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.alive_q"]
reason = "core-alive level, cleared by the core reset and set after it, through a two-flop synchronizer in pclk with no reset of its own (interface, Clocks and resets)"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_data_q", "u_registers.read_error_q"]
reason = "the register file holds the answer while its acknowledge is high, and the bridge takes it only on the synchronized acknowledge"

# The reference's constraints leave scan enable free and time it on clk, so the check sees its path to the test
# enable of the bridge's pclk clock gate as a crossing.
[[crossing]]
scheme = "static"
from = ["scan_en"]
to = ["u_apb.u_hold_gate.u_cell.SCE"]
reason = "scan enable is a static test input, low in functional use and changed only under the tester's clock (interface, Scan and test)"
