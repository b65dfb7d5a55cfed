# Estimates by corner

# Set the wire values of estimates for each corner as sign-off scales its extraction: estimate_corners CORNERS
# Each level keeps the nominal values that its released flow estimates with: the top the platform's values per
# layer, which its set-up names as block_layer_rc, and the lane the technology LEF's. Each corner takes them with
# its capacitance scale from flow/lib/parasitics.tcl, and the vias take the technology LEF's resistance, as
# sign-off reads them, where the platform's values give a tenth of it. A session without named corners takes
# the values of the one corner given.
proc estimate_corners {corners} {
    global parasitics_scale
    set layers {}
    if {[info exists ::block_layer_rc]} {
        set handle [open $::block_layer_rc]
        foreach line [split [read $handle] \n] {
            if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer ohms farads]} {
                dict set layers $layer [list $ohms $farads]
            }
        }
        close $handle
        if {![dict size $layers]} {
            error "estimates: $::block_layer_rc gives no layer values"
        }
    }

    # Take the technology LEF's values for the routing layers that the level's values leave out
    # Estimates read such a layer (TopMetal1, where the top keeps its long late nets) by the LEF alone, and
    # without this it would keep the nominal capacitance at every corner.
    set microns [[ord::get_db_block] getDefUnits]
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING" || [dict exists $layers [$layer getName]]} {
            continue
        }
        set width [expr {[$layer getWidth] / double($microns)}]
        set ohms [expr {[$layer getResistance] / $width / 1000.0}]
        set farads [expr {[$layer getCapacitance] * $width + 2.0 * [$layer getEdgeCapacitance]}]
        dict set layers [$layer getName] [list $ohms $farads]
    }
    set cuts [lef_cut_resistances]

    # Name the corners only in a session that names them, and then each of its corners
    # One corner given in a session of two would set both, the fast one with the slow corner's capacitance.
    set session [lmap scene [sta::scenes] { $scene name }]
    set named [expr {$session ne "default"}]
    if {$named ? [lsort $corners] ne [lsort $session] : [llength $corners] != 1} {
        error "estimates: corners [join $corners {, }] given in a session of [join $session {, }]"
    }
    foreach corner $corners {
        if {![dict exists $parasitics_scale $corner]} {
            error "estimates: no capacitance scale for the corner $corner"
        }
        set scale [dict get $parasitics_scale $corner]
        set where [expr {$named ? [list -corner $corner] : {}}]
        dict for {layer values} $layers {
            lassign $values ohms farads
            set_layer_rc {*}$where -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}]
        }
        dict for {cut ohms} $cuts {
            if {$cut ne "Cont"} {
                set_layer_rc {*}$where -via $cut -resistance [expr {$ohms / 1000.0}]
            }
        }
        set_wire_rc {*}$where -signal -layers {Metal2 Metal3}
        set_wire_rc {*}$where -clock -layers {Metal4 Metal5}
    }
    puts "estimates: wire values for [join $corners {, }], capacitance scaled as sign-off's"
}
