# Baraboo-SIC top level on IHP SG13G2, 125 MHz speed grade

kind = "block"
kit = "ihp-sg13g2"
# A ceiling at twice the estimate of 14,000, since synthesis settings alone move a count by half.
cells = 28000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# The grade's core clock, 8.0 ns, with the specification's uncertainty; APB and scan shift unchanged
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.75]

# The specification's external delays, kept in nanoseconds, so the faster grade leaves less time inside
[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]

[[timing.port]]
name = "residual_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

# Four lanes at 125 MHz and 4,300 cycles a burst give 116,279 bursts a second
[[goal]]
figure = "bench_burst_cycles"
max = 4300

[[goal]]
figure = "bench_bursts_per_s"
min = 116000

# The 117.6 MHz grade's outline bound, so that the faster block drops into the same chip floorplan
[[goal]]
figure = "die_area_um2"
max = 7650000
