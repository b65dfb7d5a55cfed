# Lane placement, release 1.3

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

# Place the spare pool and hold it from repair
place_spare_pool {*}$spare_grid $spare_snap $spare_dense $spare_halo

# Buffer the ports and repair slews, loads and fanout, scan_en's tree among them
# The outputs drive the top's wires, so their port buffers are 4x, which repair leaves as they are.
estimate_parasitics -placement
buffer_ports -inputs
buffer_ports -outputs -buffer_cell sg13g2_buf_4
repair_design
detailed_placement

# Repair setup against ideal clocks
# Aim 0.5 ns past the clock: on release 1.2's lane the estimate by corner read 95% of sign-off's 500 worst
# paths no more than 0.51 ns kinder.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.5
detailed_placement
check_placement -verbose
check_scan_chains $chains

# Check that every supply pin of the placed cells reaches the straps
check_power_grid -net VDD
check_power_grid -net VSS

# Check the macros and that the constraints cover every endpoint
check_macros
check_constraints 3_place

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
