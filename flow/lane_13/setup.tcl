# Lane set-up, release 1.3

# Take the 125 MHz grade's set-up, with release 1.3's estimates, spare cells and stage helpers
source [file dirname [info script]]/../lane_125/setup.tcl
foreach script {estimates spares stage13 routed} {
    source $root/flow/lib13/$script.tcl
}

# Spare pool
# A grid of four by four clusters, every site taken at its nearest free row, and one more each among the
# sequencer's and the table's registers, where changes are likeliest.
set spare_grid {4 4}
set spare_snap -1
set spare_dense {u_sequencer 1 u_table 1}
set spare_halo 5.0
set spare_clock clk
