# Layout picture

set root [file normalize [file dirname [info script]]/..]
source $root/flow/kit.tcl

# Read the kit's views, the partitions' abstracts and the stage's DEF
foreach lef [kit_lef] {
    read_lef $lef
}
foreach lef [expr {[info exists ::env(PICTURE_LEFS)] ? $::env(PICTURE_LEFS) : ""}] {
    read_lef $lef
}
puts "picture: $::env(PICTURE_DEF) to $::env(PICTURE_PNG)"
read_def $::env(PICTURE_DEF)

# Draw the cells and the grid's straps above the rails
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Tracks/*" visible false
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
