# Lane placement

source [file dirname [info script]]/setup.tcl
open_stage 2_floorplan

# Place the cells, timing driven
# The density leaves a tenth over the utilization for repair, the tree and the scan chains.
set density 0.64
global_placement -timing_driven -density $density

# Stitch the scan chains by place, then fit in their buffers and wires
set chains 4
stitch_scan_chains [scan_flops] 0 $chains scan_en 20.0 sg13g2_buf_1
check_scan_chains $chains
global_placement -incremental -timing_driven -density $density

# Buffer the ports and repair slews, loads and fanout, scan_en's tree among them
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# Repair setup against ideal clocks
# Aim 0.1 ns past the clock, since the wires of the routes come later.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1
detailed_placement
check_placement -verbose
check_scan_chains $chains

# Check that every supply pin of the placed cells reaches the straps
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
