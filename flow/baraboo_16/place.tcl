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

# Keep the revision cells clear of the supply straps
# A strap's via stack at each rail closes the Metal2 channel of a pair under it at the row's edge, and the router
# then left the pair by a via into the blockage over it. Blockages over the straps, which the row's search
# avoids, stand while the row is placed.
set block [ord::get_db_block]
set core [$block getCoreArea]
set clearance [expr {round(1.0 * [$block getDefUnits])}]
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
set strap_blockages {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $top_metal1 || [$box getDY] < [$box getDX]} {
                continue
            }
            lappend strap_blockages [odb::dbBlockage_create $block [expr {[$box xMin] - $clearance}] [$core yMin] \
                [expr {[$box xMax] + $clearance}] [$core yMax]]
        }
    }
}
place_revision_cells $spare_halo
foreach blockage $strap_blockages {
    odb::dbBlockage_destroy $blockage
}
puts "place: revision cells placed clear of [llength $strap_blockages] straps"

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
