# Routing of release 1.4's change, in a scratch session from the changed DEF
#
# Every released net is held as special wiring, so the router can move none of them. A released net that gains
# pins lends them to a branch net of its own, whose pin is the net's whole wire on Metal1 to Metal4, so that the
# branch is routed from the new pins to the nearest point of the wire; the new nets are routed whole. The router
# stays on Metal1 to Metal4, and release 1.3's blockages over the revision pairs stand again. The routed branches
# and nets are written to a DEF of their own, which the splice joins to the changed DEF.

source $::env(ECO_ROOT)/flow/kit.tcl
foreach lef [kit_lef] {
    read_lef $lef
}
read_lef $::env(LANE_DIR)/lane.lef
read_def $::env(ECO_CHANGED_DEF)
source $::env(ECO_PLAN)
set design [ord::get_db_block]
set tech [ord::get_db_tech]
set threads $::env(ECO_THREADS)

# Metal boxes of a via placed at a point
proc via_boxes {via x y} {
    set boxes {}
    foreach box [$via getBoxes] {
        lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $boxes
}

# Shapes of a net's wire: {layer x0 y0 x1 y1 via}, via empty for a wire or patch
proc wire_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            lappend shapes [list NULL [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $via]
        } else {
            lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] {}]
        }
    }
    return $shapes
}

# Hold a net: its wire becomes special wiring, which the router keeps and routes around
proc hold_net {net} {
    set shapes [wire_shapes $net]
    if {[llength $shapes]} {
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape $shapes {
            lassign $shape layer x0 y0 x1 y1 via
            if {$via ne ""} {
                # The via's origin, from its shapes' box
                set min_x {}
                set min_y {}
                foreach box [$via getBoxes] {
                    lappend min_x [$box xMin]
                    lappend min_y [$box yMin]
                }
                set x [expr {$x0 - [tcl::mathfunc::min {*}$min_x]}]
                set y [expr {$y0 - [tcl::mathfunc::min {*}$min_y]}]
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
            }
        }
        odb::dbWire_destroy [$net getWire]
    }
    $net setSpecial
}

# Lend a released net's new pins to a branch whose pin is the net's wire
proc branch_net {net pins index} {
    global design
    set branch [odb::dbNet_create $design eco14_branch_$index]
    foreach {inst_name pin} $pins {
        set iterm [[$design findInst $inst_name] findITerm $pin]
        $iterm disconnect
        $iterm connect $branch
    }
    set bterm [odb::dbBTerm_create $branch eco14_branch_$index]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    # Join on Metal3 or Metal4 where the wire has them, so that a branch meets no gate of the net through
    # Metal2 alone, which would add to that gate's antenna
    set upper 0
    foreach shape [wire_shapes $net] {
        lassign $shape layer x0 y0 x1 y1 via
        if {$via eq "" && [$layer getName] in {Metal3 Metal4}} {
            set upper 1
        }
    }
    set joint_layers [expr {$upper ? {Metal3 Metal4} : {Metal2 Metal3 Metal4}}]
    set count 0
    foreach shape [wire_shapes $net] {
        lassign $shape layer x0 y0 x1 y1 via
        if {$via eq ""} {
            set boxes [list [list $layer $x0 $y0 $x1 $y1]]
        } else {
            set min_x {}
            set min_y {}
            foreach box [$via getBoxes] {
                lappend min_x [$box xMin]
                lappend min_y [$box yMin]
            }
            set boxes [via_boxes $via [expr {$x0 - [tcl::mathfunc::min {*}$min_x]}] \
                [expr {$y0 - [tcl::mathfunc::min {*}$min_y]}]]
        }
        foreach box $boxes {
            lassign $box box_layer bx0 by0 bx1 by1
            if {[$box_layer getType] ne "ROUTING"} {
                # Keep new cuts clear of the wire's own
                odb::dbObstruction_create $design $box_layer $bx0 $by0 $bx1 $by1
            } elseif {[$box_layer getName] eq "Metal1"} {
                # Metal1 stays with the net, on its own pins
                lappend ::metal1_of([$net getName]) $box
            } elseif {[$box_layer getName] in $joint_layers} {
                odb::dbBox_create $bpin $box_layer $bx0 $by0 $bx1 $by1
                incr count
            } else {
                # Keep the rest of the wire as the net's own, held
                lappend ::metal1_of([$net getName]) $box
            }
        }
    }
    if {!$count} {
        error "route: [$net getName] has no wire above Metal1 for its branch to join"
    }
    $bpin setPlacementStatus FIRM
    puts "route: eco14_branch_$index joins [expr {[llength $pins] / 2}] pins to [$net getName] ($count shapes)"
    return $branch
}

# Lend the new pins of released nets to branches, then hold every released net
set branch_of {}
set index 0
foreach {name pins} $eco_branches {
    set net [$design findNet $name]
    if {$net eq "NULL"} {
        error "route: no net $name"
    }
    dict set branch_of [[branch_net $net $pins $index] getName] $name
    incr index
}
set routed [concat $eco_new_nets [dict keys $branch_of]]
set held 0
foreach net [$design getNets] {
    if {[$net isSpecial] || [$net getName] in $routed} {
        continue
    }
    if {[$net getName] in [dict values $branch_of]} {
        # The branch's pin stands for this wire on the joint's layers, and the net keeps the rest
        odb::dbWire_destroy [$net getWire]
        if {[info exists ::metal1_of([$net getName])]} {
            set swire [odb::dbSWire_create $net ROUTED]
            foreach box $::metal1_of([$net getName]) {
                lassign $box box_layer bx0 by0 bx1 by1
                odb::dbSBox_create $swire $box_layer $bx0 $by0 $bx1 $by1 NONE
            }
        }
        $net setSpecial
        continue
    }
    hold_net $net
    incr held
}
puts "route: $held released nets held, [llength $eco_new_nets] new nets and [dict size $branch_of] branches to route"

# Put release 1.3's blockages over the revision pairs back
set handle [open $::env(ECO_SURVEY)/revision_blockages.txt]
set blockages 0
while {[gets $handle line] >= 0} {
    lassign $line layer x0 y0 x1 y1
    odb::dbObstruction_create $design [$tech findLayer $layer] $x0 $y0 $x1 $y1
    incr blockages
}
close $handle
puts "route: $blockages blockages over the revision pairs"

# Route on Metal1 to Metal4 alone
set_routing_layers -signal Metal1-Metal4
set_global_routing_layer_adjustment Metal1-Metal4 0.3
global_route -guide_file $::env(ECO_OUT)/route.guide -verbose
set_thread_count $threads
detailed_route -output_drc $::env(ECO_OUT)/route.drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal4 \
    -verbose 1

# Mend antennas of the new wires by bridges on a higher layer, and route what the bridges changed
set antennas [check_antennas -report_file $::env(ECO_OUT)/route.antenna.rpt]
if {$antennas} {
    repair_antennas sg13g2_antennanp -jumper_only
    detailed_route -output_drc $::env(ECO_OUT)/route.drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal4 \
        -verbose 1
    set antennas [check_antennas -report_file $::env(ECO_OUT)/route.antenna.rpt]
}
puts "route: $antennas antenna violations on the new wires"

# Write the routed nets and branches, with the held nets' wires taken out
foreach net [$design getNets] {
    if {[$net getName] ni $routed && [$net getSigType] ni {POWER GROUND}} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}
set handle [open $::env(ECO_OUT)/routed_nets.txt w]
foreach name $routed {
    puts $handle [list $name [dict exists $branch_of $name] [expr {[dict exists $branch_of $name] ? [dict get $branch_of $name] : $name}]]
}
close $handle
write_def $::env(ECO_OUT)/routed.def
puts "route: routed nets in $::env(ECO_OUT)/routed.def"
