# Top set-up, 125 MHz grade

# Take the released set-up with the grade's constraints
source [file dirname [info script]]/../baraboo/setup.tcl
set block_sdc $root/constraints/baraboo_125_func.sdc

# Let repair size the scan flops
# At 8.0 ns the crossbar's broadcast registers drive a long wire to their first buffer, and a bank's 1x scan flop
# took 1.06 ns into 0.19 pF there. The scan flops come in by the swap after the floorplan, so synthesis keeps
# them out still.
set kit_dont_use [lsearch -all -inline -not -glob [lsearch -all -inline -not -glob $kit_dont_use sg13g2_sdfrbp_*] \
    sg13g2_sdfrbpq_*]
