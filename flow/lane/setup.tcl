# Lane set-up

set block lane
set root [file normalize [file dirname [info script]]/../..]
set block_dir $::env(BLOCK_DIR)
source $root/flow/kit.tcl
foreach script [lsort [glob $root/flow/lib/*.tcl]] {
    source $script
}

set_thread_count 4
set block_sdc $root/constraints/lane_func.sdc
set partitions {}
