# Stage that names a released script

# A flow folder that takes a released stage unchanged holds a one-line file with the released script's path from
# that folder. Run that script as if it stood in the folder, so that the set-up it sources is the folder's own.
set stage $::env(STAGE_SCRIPT)
set handle [open $stage]
set target [file join [file dirname $stage] [string trim [read $handle]]]
close $handle
if {![file isfile $target]} {
    error "stage: $stage names $target, which is missing"
}
puts "stage: $stage runs $target"
set handle [open $target]
set text [read $handle]
close $handle
info script $stage
uplevel #0 $text
