# Stage runner

# A flow folder that takes a released script unchanged holds a one-line file, with no line end, that gives the
# released script's path from that folder. A stage given so runs as if it stood in the folder, so that it reads
# the folder's own set-up and constraints; a file of the stage's own (the power grid) runs from where it stands,
# since the power grid step reads its script again by name.
proc linked_script {file} {
    if {![file isfile $file] || [file size $file] >= 256} {
        return ""
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    set target [file join [file dirname $file] $text]
    if {[string first \n $text] >= 0 || ![string match *.tcl $text] || ![file isfile $target]} {
        return ""
    }
    puts "stage: $file runs $target"
    return $target
}

rename ::source ::stage_source
proc ::source {args} {
    set target [expr {[llength $args] == 1 ? [linked_script [lindex $args 0]] : ""}]
    if {$target ne ""} {
        return [uplevel 1 [list ::stage_source $target]]
    }
    return [uplevel 1 [list ::stage_source {*}$args]]
}

set stage $::env(STAGE_SCRIPT)
set target [linked_script $stage]
if {$target eq ""} {
    ::stage_source $stage
} else {
    set handle [open $target]
    set body [read $handle]
    close $handle
    info script $stage
    uplevel #0 $body
}
