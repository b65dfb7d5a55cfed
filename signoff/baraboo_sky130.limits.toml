# Baraboo-SIC synthesized reference on sky130

kind = "block"
kit = "sky130hd"
# A ceiling at twice the estimate of 86,000 for the flat reference, since synthesis settings alone move a count by half.
cells = 172000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]
