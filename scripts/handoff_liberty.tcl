# Hand-off timing view of the top at one corner

source [file dirname [info script]]/handoff_common.tcl
set flow [setting HANDOFF_FLOW flow/baraboo]
source [file join [file dirname [info script]]/.. $flow]/setup.tcl
set corner [setting HANDOFF_CORNER]
set out [file normalize [setting HANDOFF_DIR]]
set stage [setting HANDOFF_STAGE]
set committed [setting HANDOFF_SDC $root/constraints/baraboo_func.sdc]
puts "handoff: baraboo at $corner from $flow with $committed"

# Take the functional constraints without their driving cells, as the lane's views do
set block_sdc $out/checks/baraboo_views_$corner.sdc
constraints_without_drivers $committed $block_sdc

# Time the final layout at this corner alone, the lanes by their views of the same corner
# A session with several corners writes the slow corner's clock-to-output into the faster views.
set ::clock_tree_built 1
open_stage $stage $corner
set_propagated_clock [all_clocks]
read_spef $out/baraboo_$corner.spef
check_annotation "the top at $corner"

write_timing_model -library_name baraboo_$corner $out/baraboo_$corner.lib
puts "handoff: $out/baraboo_$corner.lib from $stage with [join [corner_libraries $corner] {, }]"
