# Baraboo-SIC lane partition
include = "signoff/lane.limits.toml"
design = "designs/lane.json"

[files]
synth = "build/lane/1_synth.v"
def = "build/lane/6_final.def"
gds = "build/lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# The top's window banks, which the lane's bench (the top-level testbench) instantiates around it
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "every partition has the test controller's test_mode pin; the lane has no reset synchronizer or test mux of its own to bypass"

# Lane port budgets: every lane port is registered next to its pin, and the top's paths to a lane run from one
# register to one register through the crossbar, so each side takes half the period.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]
driver = "sg13g2_buf_4"
load_ff = 10

# In scan shift, at 40 ns, every port gets half the period outside the lane.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after the floorplan and the first global placement"
