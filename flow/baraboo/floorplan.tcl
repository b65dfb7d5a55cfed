# Top floorplan

source [file dirname [info script]]/setup.tcl

# Read the netlist
foreach lef [concat [kit_lef] $partition_lefs] {
    read_lef $lef
}
read_corner_libraries slow
read_verilog $block_dir/1_synth.v
link_design $block
read_constraints
set_dont_use $kit_dont_use

set db [ord::get_db]
set design [ord::get_db_block]
set microns [$design getDefUnits]

# Find the lanes and the banks by their masters, in the order of their names
proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}
set lanes [instances_of lane]
set banks [instances_of RM_IHPSG13_1P_512x64_c2_bm_bist]
if {[llength $lanes] != 4 || [llength $banks] != 8} {
    error "floorplan: [llength $lanes] lanes and [llength $banks] banks, where 4 and 8 are placed"
}
proc size_of {inst} {
    set master [$inst getMaster]
    set microns [[ord::get_db_block] getDefUnits]
    list [expr {[$master getWidth] / double($microns)}] [expr {[$master getHeight] / double($microns)}]
}
lassign [size_of [lindex $lanes 0]] lane_width lane_height
lassign [size_of [lindex $banks 0]] bank_width bank_height

# Size the die
# The outline follows the plan's floorplan table, drawn again from the measured lane and the first
# synthesis of the top (numbers of the build with the lane at TAPS 12):
#   lane outline (its LEF)         706.08 x 1406.16 um = 0.993 mm2, four lanes 3.971 mm2
#   top cells after the scan swap  21,530 cells, 0.479 mm2
#   banks                          8 x 784.48 x 191.34 um = 1.201 mm2
#   repair allowance               28% of the cells: the first placement grew them from 0.479 to
#                                  0.615 mm2 (tie cells of flops without reset, port buffers, the
#                                  fanout trees of the resets and scan_en, and timing repair)
#   top outside the lanes          (1.28 x 0.479 + 1.201) mm2 / 0.52 = 3.489 mm2
#   die                            3.971 + 3.489 = 7.460 mm2 at 1.5:1, about 3,345 x 2,230 um
# The lanes take the south row, u_lane0 at the west, 30 um apart, and the west strip holds what is left
# of the width (about 358 um). The bank section above them is 771 um high: three rows of banks, 574 um,
# and two channels of about 98 um that hold the banks' logic, the band between the lanes and row A and
# the channel between rows B and C. Row A faces the band, row B stands on its back and faces the
# channel, and row C faces the channel from the north. Rows A and B are cut into a west column of one
# bank and an east pair, with the bus channel between them, through which the lanes' buses cross the
# two rows. Row C holds two banks in the east pair. The sample unit, the dispatch and the decoder pins
# take the west end of the bank section, the dispatch in the corner west of row C.
set site_width 0.48
set row_height 3.78
set margin [expr {2 * $row_height}]
set utilization 0.52
set aspect 1.5
set lane_channel 30.0
set bank_gap 10.0
set bus_channel 200.0
set cell_area 0.0
foreach inst [$design getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[regexp {^sg13g2_df(rbpq?)_([0-9]+)$} [$master getName] -> kind size]} {
        set master [$db findMaster sg13g2_sdf${kind}_$size]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($microns * $microns)}]
}
set bank_area [expr {8 * $bank_width * $bank_height}]
set lane_area [expr {$lane_width * $lane_height}]
set repair_allowance 0.28
set outside_area [expr {((1.0 + $repair_allowance) * $cell_area + $bank_area) / $utilization}]
set die_area [expr {4 * $lane_area + $outside_area}]
set die_width [expr {round(sqrt($aspect * $die_area) / $site_width) * $site_width}]
set die_height [expr {round($die_width / $aspect / $row_height) * $row_height}]
puts [format "floorplan: lanes %.2f by %.2f um, banks %.2f by %.2f um, top cells %.0f um2" \
    $lane_width $lane_height $bank_width $bank_height $cell_area]
puts [format "floorplan: outside the lanes %.0f um2 at %.0f%%, die %.2f by %.2f um" \
    $outside_area [expr {100 * $utilization}] $die_width $die_height]
set west_strip [expr {$die_width - 2 * $margin - 4 * $lane_width - 3 * $lane_channel}]
set section [expr {$die_height - 2 * $margin - $lane_height - 3 * $bank_height}]
if {$west_strip < 100.0 || $section < 100.0} {
    error "floorplan: west strip $west_strip um and channels $section um leave no room for the logic"
}
initialize_floorplan -site $kit_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

# Routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.24 -x_pitch 0.48 -y_offset 0.21 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal Metal1-TopMetal1 -clock Metal3-Metal5

# Lanes in a row on the south edge, u_lane0 at the west, pins north
# Each lane goes on the first site at or west of 30 um from its neighbour, so no channel grows past that.
set lane_y $margin
set x [expr {ceil(($margin + $west_strip) / $site_width) * $site_width}]
for {set index 0} {$index < 4} {incr index} {
    place_macro -macro_name [[lindex $lanes $index] getName] -location [list $x $lane_y] -orientation R0
    set x [expr {floor(($x + $lane_width + $lane_channel) / $site_width + 1e-6) * $site_width}]
}

# Banks in rows of three, flush with the east edge, pins facing the band and the channel
# The pins are on the bottom edge of the macro, so rows A and C stand as drawn and row B turns by MX.
set band [expr {floor($section / 2.0 / $row_height) * $row_height}]
set row_a_y [expr {$lane_y + $lane_height + $band}]
set row_b_y [expr {$row_a_y + $bank_height}]
set row_c_y [expr {$die_height - $margin - $bank_height}]
set east [expr {$die_width - $margin}]
set bank_columns {}
foreach {index row_y orientation column} [list 0 $row_a_y R0 2 1 $row_a_y R0 1 2 $row_a_y R0 0 \
        3 $row_b_y MX 2 4 $row_b_y MX 1 5 $row_b_y MX 0 6 $row_c_y R0 1 7 $row_c_y R0 0] {
    # Columns count from the east, with the bus channel west of column 1
    set x [expr {$east - ($column + 1) * $bank_width - $column * $bank_gap}]
    if {$column == 2} {
        set x [expr {$x - $bus_channel + $bank_gap}]
    }
    set x [expr {floor($x / $site_width) * $site_width}]
    place_macro -macro_name [[lindex $banks $index] getName] -location [list $x $row_y] -orientation $orientation
}
foreach macro [concat $lanes $banks] {
    $macro setPlacementStatus FIRM
    set box [$macro getBBox]
    puts [format "floorplan: %s at %.2f %.2f to %.2f %.2f, %s" [$macro getName] \
        [expr {[$box xMin] / double($microns)}] [expr {[$box yMin] / double($microns)}] \
        [expr {[$box xMax] / double($microns)}] [expr {[$box yMax] / double($microns)}] [$macro getOrient]]
}
cut_rows -halo_width_x 5.0 -halo_width_y 5.0
check_macros

# Keep logic out of the channels between the lanes, but for repair buffers
for {set index 0} {$index < 3} {incr index} {
    set west_box [[lindex $lanes $index] getBBox]
    set east_box [[lindex $lanes [expr {$index + 1}]] getBBox]
    set blockage [odb::dbBlockage_create $design [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
    $blockage setSoft
}

# Clear the bus channel of rows, so that it holds wires alone
set west_column [[lindex $banks 0] getBBox]
set east_column [[lindex $banks 1] getBBox]
set bus_x_min [$west_column xMax]
set bus_x_max [$east_column xMin]
set bus_y_min [$west_column yMin]
set bus_y_max [[[lindex $banks 3] getBBox] yMax]
set removed 0
foreach row [$design getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $bus_x_min - 10 * $microns && [$box xMax] <= $bus_x_max + 10 * $microns
            && [$box yMin] >= $bus_y_min - 10 * $microns && [$box yMax] <= $bus_y_max + 10 * $microns} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts [format "floorplan: bus channel %.2f to %.2f um, %d rows removed" \
    [expr {$bus_x_min / double($microns)}] [expr {$bus_x_max / double($microns)}] $removed]

# Tie cells, one a pin
repair_tie_fanout [lindex $kit_tie_low 0]/[lindex $kit_tie_low 1]
repair_tie_fanout [lindex $kit_tie_high 0]/[lindex $kit_tie_high 1]

# Scan flops
swap_scan_flops

# Pins
# The clock sits at the south-west corner with the APB and test pins beside it on the south edge, under
# the west strip. The sample and residual links take the west edge of the bank section, by the sample
# unit, and the decoder links the north edge west of the banks, by the dispatch.
set pin_pitch 0.96
set clock_x [expr {round(($margin + 2.0 - 0.24) / 0.48) * 0.48 + 0.24}]
place_pin -pin_name clk -layer Metal4 -location [list $clock_x 0.5] -pin_size {0.2 1.0}
set apb_pins [ports {pclk rst_n presetn apb_* irq}]
set test_pins [ports {scan_en test_mode scan_in[*] scan_out[*]}]
set link_pins [ports {sample_* residual_*}]
set decoder_pins [ports {dec_sym_* dec_est_*}]
set apb_start [expr {$clock_x + 10.0}]
set apb_end [expr {$apb_start + ([llength $apb_pins] + 8) * $pin_pitch}]
set test_start [expr {$apb_end + 10.0}]
set test_end [expr {$test_start + ([llength $test_pins] + 8) * $pin_pitch}]
set west_bank [lindex [lsort -real [lmap bank $banks { [$bank getBBox] xMin }]] 0]
set_io_pin_constraint -pin_names $apb_pins -region bottom:$apb_start-$apb_end
set_io_pin_constraint -pin_names $test_pins -region bottom:$test_start-$test_end
set_io_pin_constraint -pin_names $link_pins -region left:$row_a_y-[expr {$row_c_y + $bank_height}]
set_io_pin_constraint -pin_names $decoder_pins \
    -region top:[expr {$margin + 20.0}]-[expr {$west_bank / double($microns) - 20.0}]
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance $pin_pitch

# Power grid
source [file dirname [info script]]/pdn.tcl
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

report_design_area
save_stage 2_floorplan
