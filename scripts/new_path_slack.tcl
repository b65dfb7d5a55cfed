# Slack at the registers that a change feeds, on the flat top

set root [file normalize [file dirname [info script]]/..]
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set check_name "new paths"
set corner [setting NEW_PATHS_CORNER slow]
set mode [setting NEW_PATHS_MODE func]
set block_sdc [setting NEW_PATHS_SDC $root/constraints/baraboo_125_$mode.sdc]
source $root/scripts/flat_design.tcl

# Report setup at slow and hold at fast at each named pin
set check [expr {$corner eq "fast" ? "hold" : "setup"}]
set failed 0
foreach name $::env(NEW_PATHS_PINS) {
    set pin [get_pins $name]
    set slack [get_property $pin [expr {$check eq "hold" ? "slack_min" : "slack_max"}]]
    puts [format "new paths: %-6s %-5s %-5s %8.3f  %s" $mode $corner $check $slack $name]
    if {$slack < 0} {
        incr failed
    }
}
if {$failed} {
    puts "new paths: FAIL, $failed negative"
    exit 1
}
puts "new paths: PASS in mode $mode at $corner"
