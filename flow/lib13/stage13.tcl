# Stage helpers of release 1.3

# Read the constraints with estimates for each corner of the session
# The released stages call these helpers, so release 1.3's estimates and holds reach stages that it takes unchanged.
if {[info procs released_read_constraints] eq ""} {
    rename read_corner_libraries released_read_corner_libraries
    rename read_constraints released_read_constraints
    rename open_stage released_open_stage
    rename repair_tie_fanout released_repair_tie_fanout
}
set session_corners slow

proc read_corner_libraries {corners} {
    set ::session_corners $corners
    released_read_corner_libraries $corners
}

proc read_constraints {} {
    released_read_constraints
    estimate_corners $::session_corners
}

# Hold the spare flops in every stage but the tree's, which opens the placement
proc open_stage {name {corners slow}} {
    released_open_stage $name $corners
    if {[llength [spare_cells]]} {
        hold_spare_flops [expr {$name ne "3_place"}]
    }
}

# Hold the revision cells before tie cells are repaired, so that each keeps its place in the pair
proc repair_tie_fanout {args} {
    hold_revision_cells
    released_repair_tie_fanout {*}$args
}
