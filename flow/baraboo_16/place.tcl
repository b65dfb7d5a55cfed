# Top placement, release 1.6

source [file dirname [info script]]/setup.tcl
open_stage 2_floorplan

# Place the cells, timing driven, without the placer's own repairs
# Timing-driven placement that kept its repairs left some 14,000 buffers on the long nets of this die, which
# repair took out only in part. Without them, the placer's net weights alone drew the late cones together: setup
# before repair read -3.85 ns against -7.26 by plain placement, and the repairs below then took 8,000 um2 less.
set density 0.70

# Pad every cell by a site on each side in the first placement
# Every wire from lanes 0 and 1 to the central cells crosses the channel between the lanes and bank row A, and
# with this netlist the global route's repairs left it one track over on 12 gcell edges beside a power strap,
# which the router's own reroutes did not clear. The padding spreads the central cells' pins. The incremental
# placement after the scan stitch goes unpadded, since padding it too left the cells 52.5% of the area outside
# the lanes, above the plan's 52 +- 0.5%.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $density -pad_left 1 -pad_right 1

# Stitch the scan chains by place, then fit them in
# Chain 0 holds the pclk flops alone. Chains 1 to 16 each take a segment of the top's clk flops and then
# one lane chain, lane i's chains 0 to 3 in chains 4i + 1 to 4i + 4, and chains 17 to 19 hold top flops
# alone, one at the west end and two at the east. The segments are sized to even out the chains against
# the lane's own chains of about 951 flops.
set chains 20
set lane_chain_length 951
stitch_scan_chains [scan_flops pclk] 0 1 scan_en 20.0 sg13g2_buf_1
set routes [list 17]
for {set lane 0} {$lane < 4} {incr lane} {
    for {set index 0} {$index < 4} {incr index} {
        lappend routes [list [expr {4 * $lane + $index + 1}] u_lane$lane $index]
    }
}
lappend routes 18 19
stitch_through_partitions [scan_flops clk] $routes $lane_chain_length scan_en 20.0 sg13g2_buf_1
check_scan_chains $chains
global_placement -incremental -timing_driven -keep_resize_below_overflow 0 -density $density

# Place the spare pool and the revision cells, and hold them from repair
place_spare_pool {*}$spare_grid $spare_snap $spare_dense $spare_halo
place_revision_cells $spare_halo

# Hold fill cells in the rows above and below the revision cells
# Each selected cell's Metal2 channel leaves the pair's row at one end, and a cell placed across that end took the
# only way out, so the router dropped a via into the blockage over the pair. Fill cells hold no Metal2.
set block [ord::get_db_block]
set fill_master [[ord::get_db] findMaster sg13g2_fill_1]
set site_width [$fill_master getWidth]
set left ""
foreach inst [concat {*}[dict values [dict map {bit pair} [revision_cells] {dict values $pair}]]] {
    set box [$inst getBBox]
    if {$left eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
    }
    set left [expr {min($left, [$box xMin])}]
    set right [expr {max($right, [$box xMax])}]
}
set fills 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {([$row_box yMax] != $bottom && [$row_box yMin] != $top) || [$row_box xMin] > $left
            || [$row_box xMax] < $right} {
        continue
    }
    for {set x $left} {$x < $right} {incr x $site_width} {
        set fill [odb::dbInst_create $block $fill_master revision_fill_$fills]
        $fill setOrient [$row getOrient]
        $fill setLocation $x [$row_box yMin]
        $fill setPlacementStatus FIRM
        incr fills
    }
}
global_connect
puts "place: $fills fill cells held beside the revision cells"

# Buffer the ports and repair slews, loads and fanout, scan_en's tree among them
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# Repair setup against ideal clocks
# The first pass aims 0.1 ns past the clock, for the wires of the routes to come, and changes the
# failing paths alone: a whole pass sized and buffered every path of the die and took some 8,000
# buffers to mend 42 endpoints. The second pass closes what the first left.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -few_cells
repair_timing -setup -setup_margin 0.0
repair_timing -recover_power 100 -setup_margin 0.3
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
