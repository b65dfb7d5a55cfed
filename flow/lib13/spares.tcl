# Spare cells and revision cells

# Cells of one spare cluster, with their input pins
# The mix builds a small next-state cone, a decode term, a mux and a register: gates of two and three inputs,
# an and-or-invert, inverters, a mux, an XOR, a strong buffer and a flop with reset. The flop's clock pin is
# on the level's core clock, so that the tree reaches it and a change in metal needs no clock wire of its own;
# its other inputs are tied.
set spare_mix {
    nand2 sg13g2_nand2_1 {A B}
    nor2 sg13g2_nor2_1 {A B}
    nand3 sg13g2_nand3_1 {A B C}
    nor3 sg13g2_nor3_1 {A B C}
    aoi21 sg13g2_a21oi_1 {A1 A2 B1}
    inv0 sg13g2_inv_1 {A}
    inv1 sg13g2_inv_1 {A}
    mux2 sg13g2_mux2_1 {A0 A1 S}
    xor2 sg13g2_xor2_1 {A B}
    buf4 sg13g2_buf_4 {A}
    flop sg13g2_dfrbp_1 {D RESET_B}
}
set spare_tie sg13g2_tielo
set spare_tie_pin L_LO
# A tie cell drives eight inputs at most, the kit's fanout limit
set spare_tie_loads 8
set spare_flop_master sg13g2_dfrbp_1

# Return the number of tie cells of one cluster
proc spare_ties {} {
    global spare_mix spare_tie_loads
    set inputs 0
    foreach {name master pins} $spare_mix {
        incr inputs [llength $pins]
    }
    return [expr {($inputs + $spare_tie_loads - 1) / $spare_tie_loads}]
}

# Return the area of one cluster in um2, ties included
proc spare_cluster_area {} {
    global spare_mix spare_tie
    set db [ord::get_db]
    set microns [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set area 0.0
    set masters {}
    foreach {name master pins} $spare_mix {
        lappend masters $master
    }
    for {set tie 0} {$tie < [spare_ties]} {incr tie} {
        lappend masters $spare_tie
    }
    foreach name $masters {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "spares: no master $name"
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / $microns / $microns}]
    }
    return $area
}

# Return the free boxes that a cluster may not cover: macros and partitions with a halo, and placement blockages
proc spare_obstacles {halo} {
    set block [ord::get_db_block]
    set reach [expr {round($halo * [$block getDefUnits])}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc spare_overlaps {x0 y0 x1 y1 boxes} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 1
        }
    }
    return 0
}

# Find a free row segment for a cluster near a point, searching outward row by row
proc spare_segment {x y width boxes} {
    set block [ord::get_db_block]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$row getOrient]]
    }
    set best {}
    foreach row [lsort -integer -index 0 $rows] {
        lassign $row rise rx0 ry0 rx1 ry1 orient
        if {$best ne "" && $rise >= [lindex $best 2]} {
            break
        }
        if {$rx1 - $rx0 < $width} {
            continue
        }
        foreach shift {0 1 -1 2 -2 3 -3 4 -4 6 -6 8 -8 12 -12 16 -16 24 -24} {
            set left [expr {$x - $width / 2 + $shift * $width / 2}]
            set left [expr {max($rx0, min($rx1 - $width, $rx0 + (($left - $rx0) / $site) * $site))}]
            if {[spare_overlaps $left $ry0 [expr {$left + $width}] $ry1 $boxes]} {
                continue
            }
            set distance [expr {abs($left + $width / 2 - $x) + $rise}]
            if {$best eq "" || $distance < [lindex $best 2]} {
                set best [list $left $ry0 $distance $orient]
            }
            break
        }
    }
    if {$best eq ""} {
        error "spares: no free row segment near [expr {$x / double([$block getDefUnits])}] [expr {$y / double([$block getDefUnits])}]"
    }
    return $best
}

# Return the core clock net, ahead of the tree: the net of the port or of the root buffer's output that
# spare_clock names
proc spare_clock_net {} {
    global spare_clock
    set block [ord::get_db_block]
    lassign [split $spare_clock /] inst pin
    if {$pin eq ""} {
        set port [$block findBTerm $inst]
        set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    } else {
        set cell [$block findInst $inst]
        set net [expr {$cell eq "NULL" ? "NULL" : [[$cell findITerm $pin] getNet]}]
    }
    if {$net eq "NULL"} {
        error "spares: no clock net at $spare_clock"
    }
    return $net
}

# Return the centre of the registers whose names begin with a prefix, in database units
proc spare_centre {prefix} {
    set block [ord::get_db_block]
    set count 0
    set sum_x 0
    set sum_y 0
    foreach inst [$block getInsts] {
        if {[string match ${prefix}* [$inst getName]] && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {!$count} {
        error "spares: no register named $prefix*"
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Place the spare pool after global placement: place_spare_pool COLUMNS ROWS SNAP DENSE HALO
# A regular grid of COLUMNS by ROWS sites over the core takes a cluster at the free row segment nearest each site,
# where that lies within SNAP um (a negative SNAP takes every site), and a site whose segment lies within half a
# pitch of another cluster is dropped. DENSE lists prefix and count pairs, further clusters at the
# centre of the registers of each prefix. Every input is tied low by a tie cell of its own cluster, outputs stay
# open, and every cell but the flop is held from repair at once; hold_spare_flops holds the flops once the tree
# is built.
proc place_spare_pool {columns rows snap dense halo} {
    global spare_mix spare_tie spare_tie_pin spare_tie_loads
    set db [ord::get_db]
    set block [ord::get_db_block]
    set microns [$block getDefUnits]
    set core [$block getCoreArea]
    set boxes [spare_obstacles $halo]
    set clock [spare_clock_net]
    set pitch_x [expr {[$core dx] / double($columns)}]
    set pitch_y [expr {[$core dy] / double($rows)}]

    # Sites of the grid and of the dense regions
    set sites {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {[$core xMin] + round(($column + 0.5) * $pitch_x)}]
            set y [expr {[$core yMin] + round(($row + 0.5) * $pitch_y)}]
            lappend sites [list grid $x $y]
        }
    }
    foreach {prefix count} $dense {
        lassign [spare_centre $prefix] x y
        for {set index 0} {$index < $count} {incr index} {
            set offset [expr {round(($index - ($count - 1) / 2.0) * 30.0 * $microns)}]
            lappend sites [list $prefix [expr {$x + $offset}] $y]
        }
    }

    # Cluster width, cells abutted in one row
    set masters {}
    foreach {name master pins} $spare_mix {
        lappend masters $name $master $pins
    }
    for {set tie 0} {$tie < [spare_ties]} {incr tie} {
        lappend masters tie$tie $spare_tie {}
    }
    set width 0
    foreach {name master pins} $masters {
        incr width [[$db findMaster $master] getWidth]
    }

    # Build each cluster at the nearest free row segment
    set cluster 0
    set placed {}
    foreach site $sites {
        lassign $site region x y
        lassign [spare_segment $x $y $width $boxes] left bottom distance
        if {$region eq "grid" && $snap >= 0 && $distance > $snap * $microns} {
            puts [format "spares: no row within %.0f um of the grid site at %.1f %.1f" $snap \
                [expr {$x / double($microns)}] [expr {$y / double($microns)}]]
            continue
        }
        set taken 0
        foreach entry $placed {
            lassign $entry other kind other_x other_y
            if {$region eq "grid" && abs($other_x - ($left + $width / 2) / double($microns)) < $pitch_x / $microns / 2
                    && abs($other_y - $bottom / double($microns)) < $pitch_y / $microns / 2} {
                set taken 1
            }
        }
        if {$taken} {
            puts [format "spares: the grid site at %.1f %.1f shares its row segment with another cluster" \
                [expr {$x / double($microns)}] [expr {$y / double($microns)}]]
            continue
        }
        lappend boxes [list $left $bottom [expr {$left + $width}] [expr {$bottom + [[$db findMaster $spare_tie] getHeight]}]]
        set prefix [format "spare_%02d" $cluster]
        set ties {}
        for {set tie 0} {$tie < [spare_ties]} {incr tie} {
            lappend ties [odb::dbNet_create $block ${prefix}_tied$tie]
        }
        set position $left
        set input 0
        foreach {name master pins} $masters {
            set cell [$db findMaster $master]
            set inst [odb::dbInst_create $block $cell ${prefix}_$name]
            $inst setLocation $position $bottom
            $inst setPlacementStatus PLACED
            incr position [$cell getWidth]
            if {$master eq $::spare_flop_master} {
                [$inst findITerm CLK] connect $clock
            }
            if {[string match tie* $name]} {
                [$inst findITerm $spare_tie_pin] connect [lindex $ties [string range $name 3 end]]
            } else {
                foreach pin $pins {
                    [$inst findITerm $pin] connect [lindex $ties [expr {$input / $spare_tie_loads}]]
                    incr input
                }
            }
            if {$master ne $::spare_flop_master} {
                $inst setDoNotTouch 1
            }
        }
        foreach net $ties {
            $net setDoNotTouch 1
        }
        lappend placed [list $prefix $region [expr {($left + $width / 2) / double($microns)}] \
            [expr {$bottom / double($microns)}]]
        incr cluster
    }
    global_connect
    puts [format "spares: %d clusters of %d cells and %d tie cells, %.0f um2" $cluster [expr {[llength $spare_mix] / 3}] \
        [spare_ties] [expr {$cluster * [spare_cluster_area]}]]
    foreach entry $placed {
        puts [format "spares: %s (%s) at %.1f %.1f" {*}$entry]
    }
    return $placed
}

# Return the spare cells, or those of one master
proc spare_cells {{master ""}} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^spare_[0-9]+_} [$inst getName]] && ($master eq "" || [[$inst getMaster] getName] eq $master)} {
            lappend cells $inst
        }
    }
    return $cells
}

# Hold the spare flops from repair, once the tree builder is done with the design, or free them for it
proc hold_spare_flops {hold} {
    set flops [spare_cells $::spare_flop_master]
    foreach flop $flops {
        $flop setDoNotTouch $hold
    }
    puts "spares: [llength $flops] spare flops [expr {$hold ? {held} : {free}}]"
}

# Return the revision cells, high and low of each bit
proc revision_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {u_revision\.g_bit\\?\[([0-9]+)\\?\]\.u_(high|low)$} [$inst getName] -> bit kind]} {
            dict set cells $bit $kind $inst
        }
    }
    return $cells
}

# Hold the revision cells and their nets from repair and from the merging of tie cells
proc hold_revision_cells {} {
    set cells [revision_cells]
    set count 0
    dict for {bit pair} $cells {
        dict for {kind inst} $pair {
            $inst setDoNotTouch 1
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                    $net setDoNotTouch 1
                }
            }
            incr count
        }
    }
    puts "spares: $count revision cells held"
    return $count
}

# Place the revision cells side by side in one row, each bit's pair abutted, near the loads that they drive
proc place_revision_cells {halo} {
    set block [ord::get_db_block]
    set microns [$block getDefUnits]
    set cells [revision_cells]
    if {[dict size $cells] != 8} {
        error "spares: [dict size $cells] revision bits, where 8 are drawn"
    }
    set count 0
    set sum_x 0
    set sum_y 0
    set width 0
    dict for {bit pair} $cells {
        foreach kind {high low} {
            if {![dict exists $pair $kind]} {
                error "spares: revision bit $bit has no $kind cell"
            }
            set inst [dict get $pair $kind]
            incr width [[$inst getMaster] getWidth]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                foreach load [$net getITerms] {
                    if {[$load isInputSignal]} {
                        lassign [[$load getInst] getLocation] x y
                        incr sum_x $x
                        incr sum_y $y
                        incr count
                    }
                }
            }
        }
    }
    if {$count != 8} {
        error "spares: the revision cells drive $count loads, where each bit drives one"
    }
    lassign [spare_segment [expr {$sum_x / $count}] [expr {$sum_y / $count}] $width [spare_obstacles $halo]] \
        left bottom distance orient
    set position $left
    foreach bit [lsort -integer [dict keys $cells]] {
        foreach kind {high low} {
            set inst [dict get $cells $bit $kind]
            $inst setOrient $orient
            $inst setLocation $position $bottom
            $inst setPlacementStatus FIRM
            incr position [[$inst getMaster] getWidth]
        }
    }
    puts [format "spares: revision cells of bits 0 to 7 in one row from %.2f %.2f to %.2f" \
        [expr {$left / double($microns)}] [expr {$bottom / double($microns)}] [expr {$position / double($microns)}]]
}
