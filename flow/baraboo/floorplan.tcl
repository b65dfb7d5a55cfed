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
# The lanes stand in a row on the south edge, with 30 um channels between them and the west strip
# beside them, which holds the clock root, the APB pins and bridge, the reset synchronizers and the
# register file. The banks stand in rows of three at the east end of the bank section above, since
# four in a row are wider than the lanes: row A faces south onto the crossbar band, row B stands on
# its back and faces north onto the bank channel, and row C faces that channel from the north. The
# sample unit takes the west end of the bank section and the dispatch a strip along the north edge.
# The band and the channel hold each bank's request, read-modify-write and capture logic beside its
# pins, and the lane-side muxes. Banks in a row stand 10 um apart, which the row halos close, so that
# no cut rail is left between them.
set site_width 0.48
set row_height 3.78
set margin [expr {2 * $row_height}]
set west_strip 200.0
set lane_channel 30.0
set bank_gap 10.0
set band 150.0
set bank_channel 250.0
set dispatch_strip 100.0
set die_width [expr {ceil((2 * $margin + $west_strip + 4 * $lane_width + 3 * $lane_channel) / $site_width) * $site_width}]
set die_height [expr {ceil((2 * $margin + $lane_height + $band + 3 * $bank_height + $bank_channel + $dispatch_strip) \
    / $row_height) * $row_height}]
puts [format "floorplan: lanes %.2f by %.2f um, banks %.2f by %.2f um, die %.2f by %.2f um" \
    $lane_width $lane_height $bank_width $bank_height $die_width $die_height]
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

# Lanes in a row, u_lane0 at the west, pins north
set lane_y [expr {ceil($margin / $row_height) * $row_height}]
for {set index 0} {$index < 4} {incr index} {
    set x [expr {$margin + $west_strip + $index * ($lane_width + $lane_channel)}]
    place_macro -macro_name [[lindex $lanes $index] getName] -location [list $x $lane_y] -orientation R0
}

# Banks in rows of three from the east, pins facing the band and the channel
# Their pins are on the bottom edge, so row A stands as drawn and row B turns by MX.
set row_a_y [expr {ceil(($lane_y + $lane_height + $band) / $row_height) * $row_height}]
set row_b_y [expr {ceil(($row_a_y + $bank_height) / $row_height) * $row_height}]
set row_c_y [expr {ceil(($row_b_y + $bank_height + $bank_channel) / $row_height) * $row_height}]
set east [expr {$die_width - $margin - 2.0}]
foreach {index row_y orientation} [list 0 $row_a_y R0 1 $row_a_y R0 2 $row_a_y R0 3 $row_b_y MX 4 $row_b_y MX \
        5 $row_b_y MX 6 $row_c_y R0 7 $row_c_y R0] {
    set column [expr {2 - $index % 3}]
    set x [expr {$east - ($column + 1) * $bank_width - $column * $bank_gap}]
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

# Keep logic out of the channels between the lanes, but for repair buffers
for {set index 0} {$index < 3} {incr index} {
    set west_box [[lindex $lanes $index] getBBox]
    set east_box [[lindex $lanes [expr {$index + 1}]] getBBox]
    set blockage [odb::dbBlockage_create $design [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
    $blockage setSoft
}

# Tie cells, one a pin
repair_tie_fanout [lindex $kit_tie_low 0]/[lindex $kit_tie_low 1]
repair_tie_fanout [lindex $kit_tie_high 0]/[lindex $kit_tie_high 1]

# Scan flops
swap_scan_flops

# Pins
# The clock sits at the south-west corner with the APB pins beside it on the south edge, the sample
# and residual links on the west edge by the sample unit, and the decoder links on the north edge by
# the dispatch. Test pins spread along the south edge under the lanes.
set pin_pitch 0.96
set clock_x [expr {round(($margin + 2.0 - 0.24) / 0.48) * 0.48 + 0.24}]
place_pin -pin_name clk -layer Metal4 -location [list $clock_x 0.5] -pin_size {0.2 1.0}
set apb_pins [ports {pclk rst_n presetn apb_* irq}]
set link_pins [ports {sample_* residual_*}]
set decoder_pins [ports {dec_sym_* dec_est_*}]
set test_pins [ports {scan_en test_mode scan_in[*] scan_out[*]}]
set apb_start [expr {$clock_x + 10.0}]
set_io_pin_constraint -pin_names $apb_pins \
    -region bottom:$apb_start-[expr {$apb_start + ([llength $apb_pins] + 8) * $pin_pitch}]
set_io_pin_constraint -pin_names $link_pins -region left:$row_a_y-[expr {$row_c_y + $bank_height}]
set_io_pin_constraint -pin_names $decoder_pins -region top:*
set_io_pin_constraint -pin_names $test_pins \
    -region bottom:[expr {$margin + $west_strip}]-[expr {$die_width - $margin}]
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance $pin_pitch

# Power grid
source [file dirname [info script]]/pdn.tcl

report_design_area
save_stage 2_floorplan
