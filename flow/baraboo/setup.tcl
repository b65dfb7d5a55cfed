# Top set-up

set block baraboo
set root [file normalize [file dirname [info script]]/../..]
set block_dir $::env(BLOCK_DIR)
source $root/flow/kit.tcl
foreach script [lsort [glob $root/flow/lib/*.tcl]] {
    source $script
}

set_thread_count 4
set block_sdc $root/constraints/baraboo_func.sdc

# Estimate wires with the platform's correlated layer values
# The technology LEF's values gave about half the capacitance that extraction found on the long nets
# between the banks and the lanes, and the first detailed route missed setup by 2.1 ns for it.
set block_layer_rc $kit_layer_rc

# Lanes come in as hardened partitions, by the views of their own flow
set lane_dir [file normalize $::env(LANE_DIR)]
set partitions [list lane $lane_dir]
set partition_lefs [list $lane_dir/lane.lef]
