# Top constraints, scan shift mode, 125 MHz grade

# Take the released shift constraints
# Shift runs at 40 ns in both grades and names no core period, so the grade reads the released file as it is.
source [file dirname [info script]]/baraboo_shift.sdc
