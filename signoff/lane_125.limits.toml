# Baraboo-SIC lane partition on IHP SG13G2, 125 MHz speed grade

kind = "block"
kit = "ihp-sg13g2"
# A ceiling at twice the estimate of 18,000, since synthesis settings alone move a count by half.
cells = 36000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# The grade's core clock, 8.0 ns, with the specification's uncertainty; scan shift as in the 117.6 MHz grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# The 117.6 MHz grade's outline bound, so that the faster lane drops into the same top floorplan
[[goal]]
figure = "die_area_um2"
max = 1035000
