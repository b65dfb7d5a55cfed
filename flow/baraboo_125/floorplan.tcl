# Top floorplan, 125 MHz grade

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

# Take the die of the released top
# The grade drops into the same chip floorplan, so the die and the pins are release 1.1's, read from its
# routed DEF. The core outside the lanes is then fixed, and the top's cells and banks fill it at the
# utilization printed below, which the floorplan check judges at placement.
set site_width 0.48
set row_height 3.78
set margin [expr {2 * $row_height}]
set utilization 0.52
set lane_channel 30.0
set pin_pitch 0.96
set released_def $::env(RELEASED_TOP_DEF)
set handle [open $released_def]
set released [read $handle]
close $handle
if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $released -> die_x die_y]} {
    error "floorplan: $released_def has no die area from the origin"
}
regexp {UNITS DISTANCE MICRONS (\d+) ;} $released -> released_units
set die_width [expr {$die_x / double($released_units)}]
set die_height [expr {$die_y / double($released_units)}]

# Compare the cells with the fixed core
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
set outside_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin) - 4 * $lane_area}]
set placement_growth 0.16
puts [format "floorplan: lanes %.2f by %.2f um, banks %.2f by %.2f um, top cells %.0f um2" \
    $lane_width $lane_height $bank_width $bank_height $cell_area]
puts [format "floorplan: die %.2f by %.2f um, %.0f um2 outside the lanes, %.1f%% after the placement growth, target %.0f%%" \
    $die_width $die_height $outside_area [expr {100 * ((1.0 + $placement_growth) * $cell_area + $bank_area) / $outside_area}] \
    [expr {100 * $utilization}]]
set core_width [expr {$die_width - 2 * $margin}]
set west_strip [expr {$core_width - 4 * $lane_width - 3 * $lane_channel}]
set section [expr {$die_height - 2 * $margin - $lane_height - 2 * $bank_height}]

# Size the west column to the decoder pins, and share the rest of the width among the gaps of row A
set decoder_pins [ports {dec_sym_* dec_est_*}]
set west_column [expr {ceil((([llength $decoder_pins] + 8) * $pin_pitch + 10.0) / $site_width) * $site_width}]
# The middle gap takes half of the width, since the clock's branches from the tap to the lanes cross the
# row there beside the buses of lanes 1 and 2.
set bank_gap [expr {floor(($core_width - $west_column - 4 * $bank_width) / 4.0 / $site_width) * $site_width}]
set middle_gap [expr {floor(($core_width - $west_column - 4 * $bank_width - 2 * $bank_gap) / $site_width) * $site_width}]

# Give the lane band the lanes' westward links at half of its Metal3 and Metal5 tracks
# At u_lane0's east edge three lanes' estimate, window and status links pass on their way west, with the
# shared load and configuration buses, about 370 wires.
set lane_links 370
set lane_band [expr {ceil($lane_links / 0.5 / 2.0 * 0.42 / $row_height) * $row_height}]
set crossbar_band [expr {$section - $lane_band}]
puts [format "floorplan: west strip %.2f um, west column %.2f um, gaps %.2f and %.2f um, lane band %.2f um, crossbar band %.2f um" \
    $west_strip $west_column $bank_gap $middle_gap $lane_band $crossbar_band]
if {$west_strip < 100.0 || $bank_gap < 15.0 || $crossbar_band < 200.0} {
    error "floorplan: the die leaves no room for the logic between the macros"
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
set_routing_layers -signal Metal1-TopMetal1 -clock Metal3-TopMetal1

# Lanes in a row on the south edge, u_lane0 at the west, pins north
# Each lane goes on the first site at or west of 30 um from its neighbour, so no channel grows past that.
set lane_y $margin
set x [expr {ceil(($margin + $west_strip) / $site_width) * $site_width}]
for {set index 0} {$index < 4} {incr index} {
    place_macro -macro_name [[lindex $lanes $index] getName] -location [list $x $lane_y] -orientation R0
    set x [expr {floor(($x + $lane_width + $lane_channel) / $site_width + 1e-6) * $site_width}]
}

# Banks in two rows of four east of the west column, both facing the crossbar band
# The pins are on the bottom edge of the macro, so row A turns by MX and row B stands as drawn.
# Each bank of row A starts on the 7.2 um grid of the global router's cells, and so does the row's
# south edge, so that no cell at a gap's mouth is counted as partly covered by a bank.
set grid 7.2
set row_a_y [expr {floor(($lane_y + $lane_height + $lane_band) / $grid) * $grid}]
set row_b_y [expr {$die_height - $margin - $bank_height}]
set east [expr {$die_width - $margin}]
foreach {index row_y orientation column} [list 0 $row_a_y MX 3 1 $row_a_y MX 2 2 $row_a_y MX 1 3 $row_a_y MX 0 \
        4 $row_b_y R0 3 5 $row_b_y R0 2 6 $row_b_y R0 1 7 $row_b_y R0 0] {
    # Columns count from the east edge, with the middle gap west of column 1
    set x [expr {$east - ($column + 1) * $bank_width - $column * $bank_gap}]
    if {$column >= 2} {
        set x [expr {$x - $middle_gap + $bank_gap}]
    }
    set x [expr {floor($x / $grid + 1e-6) * $grid}]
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

# Clear the gaps of row A of rows, so that they hold wires alone
# The first global route filled the gaps' Metal2 and Metal4 past capacity with the lanes' buses, the
# gated clocks and the resets that cross the row, while TopMetal1 over the banks stayed three quarters
# free. Without rows no cell takes the gaps' tracks.
set removed 0
for {set index 0} {$index < 3} {incr index} {
    set west_box [[lindex $banks $index] getBBox]
    set east_box [[lindex $banks [expr {$index + 1}]] getBBox]
    foreach row [$design getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= [$west_box xMax] && [$box xMax] <= [$east_box xMin]
                && [$box yMin] >= [$west_box yMin] && [$box yMax] <= [$west_box yMax]} {
            odb::dbRow_destroy $row
            incr removed
        }
    }
    puts [format "floorplan: bus gap %.2f to %.2f um" [expr {[$west_box xMax] / double($microns)}] \
        [expr {[$east_box xMin] / double($microns)}]]
}
puts "floorplan: $removed rows removed from the gaps of row A"

# Keep the mouths of the gaps free of logic, but for repair buffers
# Global routes still overflowed Metal2 by one or two tracks where the wires turn into the gaps, beside
# the cells' pins.
set mouth [expr {round(20.0 * $microns)}]
for {set index 0} {$index < 3} {incr index} {
    set west_box [[lindex $banks $index] getBBox]
    set east_box [[lindex $banks [expr {$index + 1}]] getBBox]
    foreach {bottom top} [list [expr {[$west_box yMin] - $mouth}] [$west_box yMin] [$west_box yMax] [expr {[$west_box yMax] + $mouth}]] {
        set blockage [odb::dbBlockage_create $design [$west_box xMax] $bottom [$east_box xMin] $top]
        $blockage setSoft
    }
}

# Tie cells, one a pin
repair_tie_fanout [lindex $kit_tie_low 0]/[lindex $kit_tie_low 1]
repair_tie_fanout [lindex $kit_tie_high 0]/[lindex $kit_tie_high 1]

# Scan flops
swap_scan_flops

# Pins of the released top
# Every signal pin takes its layer, shape and place from the released DEF, so the pin order is kept too.
set tech [$db getTech]
set scale [expr {double($microns) / $released_units}]
set pins_section [string range $released [string first "\nPINS " $released] [string first "\nEND PINS" $released]]
set placed 0
foreach {entry name layer x1 y1 x2 y2 status x y} [regexp -all -inline -- \
        {- (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL\s+(?:\+ PORT\s+)?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} \
        $pins_section] {
    set bterm [$design findBTerm $name]
    if {$bterm eq "NULL"} {
        error "floorplan: the released pin $name is no port of the netlist"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}] \
        [expr {round(($x + $x2) * $scale)}] [expr {round(($y + $y2) * $scale)}]
    $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : $status}]
    incr placed
}
set unplaced {}
foreach bterm [$design getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: [llength $unplaced] ports without a released pin: [lrange $unplaced 0 9]"
}
puts "floorplan: $placed pins from $released_def"

# Power grid
source [file dirname [info script]]/pdn.tcl
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

report_design_area
save_stage 2_floorplan
