# Baraboo-SIC top level, the part that every release shares: macros, port environment, scan, allowed
# structures and crossings. Each release's configuration includes it with the locked limits and names its
# lane and the lane's own sign-off run in [vars]; the modes and the scan ports' functional budgets follow the
# grade's core period.

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "lane"
lef = "$lane/lane.lef"
gds = "$lane/6_final.gds"
lib = { slow = "$lane/lane_slow.lib", typical = "$lane/lane_typ.lib", fast = "$lane/lane_fast.lib" }
report = "$lane_run/report.json"

# Port environment: every port is driven by a 4x buffer and loads 10 fF, as the constraints set.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Scan enable is a static test input in the functional mode, with 1 ns outside the block.
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 1.0]

# In scan shift, at 40 ns, every port gets half the period outside the block.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after the floorplan and the first global placement"

[[allow]]
what = "unread_input"
names = ["apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "no register has a writable bit above bit 23 (interface, Registers), so the bridge holds apb_wdata[23:0] alone"

# Crossings between clk and pclk, and the reset inputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core.stage1_q", "u_reset.u_core.stage2_q"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through the core's two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset.u_apb.stage1_q", "u_reset.u_apb.stage2_q"]
modes = ["func"]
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
