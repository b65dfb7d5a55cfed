# Top set-up, release 1.3

# Take the 125 MHz grade's set-up, with release 1.3's estimates, spare cells and stage helpers
source [file dirname [info script]]/../baraboo_125/setup.tcl
foreach script {estimates spares stage13 routed} {
    source $root/flow/lib13/$script.tcl
}

# Spare pool
# A grid over the die, each site at its nearest free row within 120 um, and more clusters among the register
# file's, the dispatch's and the APB bridge's registers, where changes are likeliest.
set spare_grid {5 7}
set spare_snap 120.0
set spare_dense {u_registers 4 u_apb 2 u_dispatch 3}
set spare_halo 5.0
set spare_clock u_clk_root.u_cell/X
