# Hand-off parasitics of a level at one corner

source [file dirname [info script]]/handoff_common.tcl
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)

# Read the level's flow set-up, the release's own where it names one
set flow [setting HANDOFF_FLOW flow/$level]
source [file join [file dirname [info script]]/.. $flow]/setup.tcl
puts "handoff: $level at $corner from $flow"
set out [file normalize $::env(HANDOFF_DIR)]
set ::clock_tree_built 1
open_stage $::env(HANDOFF_STAGE) $corner

# Extract the routed wires as sign-off does, and keep this corner's file
# The extraction works in the stage's folder, so it is pointed at the hand-off's own to leave the
# signed-off layouts' folders untouched.
set block_dir $out/checks
block_parasitics $corner $out
if {![file exists $out/${level}_$corner.spef]} {
    error "handoff: block_parasitics left no $out/${level}_$corner.spef"
}
puts "handoff: $out/${level}_$corner.spef from $::env(HANDOFF_STAGE)"
