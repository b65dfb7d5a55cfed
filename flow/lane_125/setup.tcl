# Lane set-up, 125 MHz grade

# Take the released set-up with the grade's constraints
source [file dirname [info script]]/../lane/setup.tcl
set block_sdc $root/constraints/lane_125_func.sdc
