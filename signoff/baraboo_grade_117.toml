# Baraboo-SIC top level, the part of the 117.6 MHz grade (releases 1.0 and 1.1): modes and the scan ports'
# functional budgets, which follow the core period

[[mode]]
name = "func"
sdc = ["constraints/baraboo_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/baraboo_shift.sdc"]

# In the functional mode the scan ports are held by scan_en but still timed: chain 0 at half the APB period,
# the others at half the core period.
[[timing.port]]
name = ["scan_in[0]", "scan_out[0]"]
modes = ["func"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 12.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]
