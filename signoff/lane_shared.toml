# Baraboo-SIC lane partition, the part that every grade shares: memories, allowed structures, scan shift and
# the scan ports that the flow adds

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
