# Top power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on Metal1, straps on TopMetal1 and TopMetal2, supply pins on TopMetal2
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Set the TopMetal1 straps clear of the gaps of row A
# A strap pair in a gap would drop vias through Metal2 and Metal4 at the gap's mouths, where the rails
# begin, so the offset is the first that leaves every gap and 2 um beside it free.
set strap_pitch 75.6
set strap_span [expr {2.2 + 6.0 + 2.2}]
set gaps {}
set row_a [lsort -real -index 0 [lmap inst [$design getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist" || [$inst getOrient] ne "MX"} {
        continue
    }
    list [expr {[[$inst getBBox] xMin] / double($microns)}] [expr {[[$inst getBBox] xMax] / double($microns)}]
}]]
for {set index 0} {$index < [llength $row_a] - 1} {incr index} {
    lappend gaps [list [lindex $row_a $index 1] [lindex $row_a [expr {$index + 1}] 0]]
}
set core_x [expr {[[$design getCoreArea] xMin] / double($microns)}]
set strap_offset ""
for {set offset 2.0} {$offset < $strap_pitch + 2.0} {set offset [expr {$offset + 0.48}]} {
    set clear 1
    foreach gap $gaps {
        lassign $gap gap_min gap_max
        set first [expr {int(floor(($gap_min - 2.0 - $strap_span - $core_x - $offset) / $strap_pitch))}]
        for {set strap $first} {$strap <= $first + 2} {incr strap} {
            set strap_min [expr {$core_x + $offset + $strap * $strap_pitch}]
            if {$strap_min < $gap_max + 2.0 && $strap_min + $strap_span > $gap_min - 2.0} {
                set clear 0
            }
        }
    }
    if {$clear} {
        set strap_offset $offset
        break
    }
}
if {$strap_offset eq ""} {
    error "pdn: no TopMetal1 strap offset leaves the gaps of row A free"
}
puts [format "pdn: TopMetal1 straps at offset %.2f um, pitch %.1f um" $strap_offset $strap_pitch]
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 6.0 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -spacing 6.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Bank grid
# The banks' VDD!, VDDARRAY! and VSS! pins stand upright on Metal4, so Metal5 straps cross them and
# join the TopMetal1 straps above.
define_pdn_grid -name banks -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist} -voltage_domains CORE
add_pdn_stripe -grid banks -layer Metal5 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 1.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

# Lane grid: the lanes' supply pins on TopMetal1 meet the TopMetal2 straps
define_pdn_grid -name lanes -macro -cells {lane} -voltage_domains CORE
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

pdngen
