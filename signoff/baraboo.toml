# Baraboo-SIC top level
include = "signoff/baraboo.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/baraboo/1_synth.v"
def = "build/baraboo/6_final.def"
gds = "build/baraboo/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/baraboo_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/baraboo_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "lane"
lef = "build/lane/lane.lef"
gds = "build/lane/6_final.gds"
lib = { slow = "build/lane/lane_slow.lib", typical = "build/lane/lane_typ.lib", fast = "build/lane/lane_fast.lib" }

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
