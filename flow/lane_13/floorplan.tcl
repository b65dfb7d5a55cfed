# Lane floorplan, release 1.3

source [file dirname [info script]]/setup.tcl

# Read the netlist
foreach lef [kit_lef] {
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
set estimates_master [$db findMaster RM_IHPSG13_1P_256x48_c2_bm_bist]

# Find the stores by their masters
set estimates [instance_of RM_IHPSG13_1P_256x48_c2_bm_bist]
set symbols [instance_of RM_IHPSG13_1P_256x16_c2_bm_bist]

# Size the core from the first synthesis
# A lane is the 256x48 store and a column of 125 um for logic beside it, about 720 um wide. The width
# is taken from the top's west strip, to keep the top's crossbar band between the bank rows near 290 um
# high (a lane 706 um wide and 54% full made it 241 um, and global routing overflowed there). The
# height follows at the utilization, which holds at placement. Cells count at their areas after the scan
# swap (a scan flop is about 20 um2 larger than its plain twin), with the growth that the first placement
# measured on them (tie cells, port buffers, the fanout trees of the reset and scan_en, and repair), and the stores
# at their LEF sizes. At 8.0 ns the outputs' port buffers are 4x and the cells grew by 5.6% to placement (422,443
# to 446,192 um2), while each lane row more takes 11,061 um2 from the top's fixed core outside the lanes and
# raises its utilization by 0.17 points. The growth of 4.8% sizes the core at one row more than release 1.1's, and
# the placed lane fills 54.3%.
set utilization 0.54
set placement_growth 0.048
set side_column 125.0
set cell_area 0.0
set macro_area 0.0
foreach inst [$design getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($microns * $microns)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^sg13g2_df(rbpq?)_([0-9]+)$} [$master getName] -> kind size]} {
        set twin [$db findMaster sg13g2_sdf${kind}_$size]
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($microns * $microns)}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set site_width 0.48
set row_height 3.78
set core_width [expr {ceil(([$estimates_master getWidth] / double($microns) + $side_column) / $site_width) * $site_width}]
# The spare pool counts in the utilization at its cells' areas.
lassign $spare_grid spare_columns spare_rows
set spare_clusters [expr {$spare_columns * $spare_rows}]
foreach {prefix count} $spare_dense {
    incr spare_clusters $count
}
set spare_area [expr {$spare_clusters * [spare_cluster_area]}]
set core_height [expr {ceil(((1.0 + $placement_growth) * $cell_area + $spare_area + $macro_area) / $utilization / $core_width / $row_height) * $row_height}]
puts [format "floorplan: cells %.0f um2, %d spare clusters %.0f um2, stores %.0f um2, core %.2f by %.2f um at %.0f%%" \
    $cell_area $spare_clusters $spare_area $macro_area $core_width $core_height [expr {100 * $utilization}]]

# Die and rows
# Leave two rows and ten sites round the core for the edge pins and the top's wires.
set margin_x [expr {10 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $kit_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.24 -x_pitch 0.48 -y_offset 0.21 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal Metal1-Metal5 -clock Metal3-Metal5

# Stores stacked on the south edge, pins north
# Both stores have their pins on the bottom edge, so MX turns them to face the logic. The 256x48 sits
# on the core's south-west corner and the 256x16 above it, with a channel between them that carries
# the wires of the 256x48's pins under the 256x16 east, past its edge.
set channel 40.0
set store_halo 5.0
set estimates_height [expr {[$estimates_master getHeight] / double($microns)}]
set symbols_y [expr {ceil(($margin_y + $estimates_height + $channel) / $row_height) * $row_height}]
place_macro -macro_name [$estimates getName] -location [list $margin_x $margin_y] -orientation MX
place_macro -macro_name [$symbols getName] -location [list $margin_x $symbols_y] -orientation MX
foreach store [list $estimates $symbols] {
    $store setPlacementStatus FIRM
    set box [$store getBBox]
    puts [format "floorplan: %s at %.2f %.2f to %.2f %.2f, %s" [$store getName] \
        [expr {[$box xMin] / double($microns)}] [expr {[$box yMin] / double($microns)}] \
        [expr {[$box xMax] / double($microns)}] [expr {[$box yMax] / double($microns)}] [$store getOrient]]
}
cut_rows -halo_width_x $store_halo -halo_width_y $store_halo
check_macros

# Keep logic out of the channel, but for repair buffers
set estimates_box [$estimates getBBox]
set symbols_box [$symbols getBBox]
set channel_blockage [odb::dbBlockage_create $design [$estimates_box xMin] [$estimates_box yMax] \
    [$symbols_box xMax] [$symbols_box yMin]]
$channel_blockage setSoft

# Tie cells, one a pin
repair_tie_fanout [lindex $kit_tie_low 0]/[lindex $kit_tie_low 1]
repair_tie_fanout [lindex $kit_tie_high 0]/[lindex $kit_tie_high 1]

# Scan flops
swap_scan_flops

# Pins on the north edge
# The bank buses take the middle, where the top's crossbar meets the lane, with the clock at their
# centre so that the top's branch reaches the lane's root from the crossbar band directly. Test ports
# and the reset go west, toward the top's reset and test logic, then the configuration and the load link,
# and the estimate link and the window fence go east.
set test_pins [ports {rst_n scan_en test_mode scan_in[*] scan_out[*]}]
set load_pins [ports {cfg_gain_shift[*] cfg_code[*] load_valid load_ready load_data[*] lane_free lane_busy}]
set bank_pins [ports {slot_read slot_bank[*] req_valid req_sub req_row[*] sub_valid sub_mask[*] sub_data[*] rd_valid rd_data[*]}]
set estimate_pins [ports {est_valid est_ready est_data[*] oldest_valid oldest_start[*]}]

set pin_layer Metal4
set pin_pitch 0.96
set centre [expr {$die_width / 2.0}]
set bank_span [expr {([llength $bank_pins] + 8) * $pin_pitch}]
set bank_start [expr {$centre - $bank_span / 2}]
set bank_end [expr {$centre + $bank_span / 2}]
set load_span [expr {([llength $load_pins] + 8) * $pin_pitch}]
set test_span [expr {([llength $test_pins] + 8) * $pin_pitch}]
set estimate_span [expr {([llength $estimate_pins] + 8) * $pin_pitch}]
set gap 20.0

set clock_x [expr {round(($centre - 0.24) / 0.48) * 0.48 + 0.24}]
place_pin -pin_name clk -layer $pin_layer -location [list $clock_x [expr {$die_height - 0.5}]] -pin_size {0.2 1.0}
set_io_pin_constraint -pin_names $bank_pins -region top:$bank_start-$bank_end
set_io_pin_constraint -pin_names $load_pins \
    -region top:[expr {$bank_start - $gap - $load_span}]-[expr {$bank_start - $gap}]
set_io_pin_constraint -pin_names $test_pins \
    -region top:[expr {$bank_start - 2 * $gap - $load_span - $test_span}]-[expr {$bank_start - 2 * $gap - $load_span}]
set_io_pin_constraint -pin_names $estimate_pins \
    -region top:[expr {$bank_end + $gap}]-[expr {$bank_end + $gap + $estimate_span}]
place_pins -hor_layers Metal3 -ver_layers $pin_layer -min_distance $pin_pitch

# Power grid
source [file dirname [info script]]/pdn.tcl
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

report_design_area
save_stage 2_floorplan
