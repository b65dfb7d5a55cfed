# Clock insertion and skew of the top

# Inputs
set root [file normalize [file dirname [info script]]/..]
source $root/flow/kit.tcl
foreach script [lsort [glob $root/flow/lib/*.tcl]] {
    source $script
}
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set layout [setting CLOCK_DEF $root/build/baraboo/6_final.def]
set lane_dir [file normalize [setting LANE_DIR $root/build/lane]]
set corner [setting CLOCK_CORNER slow]
set insertion_budget [setting CLOCK_INSERTION_BUDGET 5.1]
set skew_budget [setting CLOCK_SKEW_BUDGET 0.6]
set partitions [list lane $lane_dir]
set block_sdc $root/constraints/baraboo_func.sdc
foreach file [list $layout $lane_dir/lane.lef] {
    if {![file exists $file]} {
        error "clock report: $file is missing"
    }
}

# Read the routed top with the lanes' views
puts "clock report: $layout at the $corner corner, lane views from $lane_dir"
foreach lef [concat [kit_lef] [list $lane_dir/lane.lef]] {
    read_lef $lef
}
read_corner_libraries $corner
read_def $layout
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $kit_extraction_rules

# Read a clock-tree table of the lane's clock pin from its view: {slews delays}
# The patterns spell the braces of Liberty as \x7b and \x7d, which keeps the braces of the script even.
proc lane_clock_table {liberty kind} {
    set handle [open $liberty]
    set text [read $handle]
    close $handle
    if {![regexp {pin\("clk"\)\s*\x7b(.*?)\n    \x7d} $text -> pin_text]} {
        error "clock report: $liberty has no pin clk"
    }
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\)\s*\x7b\s*values\("([^"]*)"\)} $kind]
    if {![regexp $pattern $pin_text -> template values]} {
        error "clock report: $liberty gives clk no ${kind}_clock_tree_path"
    }
    set pattern [format {lu_table_template\(%s\)\s*\x7b\s*variable_1 : input_net_transition;\s*index_1\("([^"]*)"\)} $template]
    if {![regexp $pattern $text -> slews]} {
        error "clock report: $liberty has no slew index for template $template"
    }
    set slews [split [string map {" " ""} $slews] ,]
    set values [split [string map {" " ""} $values] ,]
    if {[llength $slews] != [llength $values] || [llength $slews] < 2} {
        error "clock report: the ${kind}_clock_tree_path table of $liberty does not match its index"
    }
    return [list $slews $values]
}

# Interpolate a table at a slew, holding its end values beyond the index
proc table_at {table slew} {
    lassign $table slews values
    if {$slew <= [lindex $slews 0]} {
        return [lindex $values 0]
    }
    for {set index 1} {$index < [llength $slews]} {incr index} {
        set high [lindex $slews $index]
        if {$slew <= $high} {
            set low [lindex $slews [expr {$index - 1}]]
            set share [expr {($slew - $low) / ($high - $low)}]
            set first [lindex $values [expr {$index - 1}]]
            return [expr {$first + $share * ([lindex $values $index] - $first)}]
        }
    }
    return [lindex $values end]
}

# Collect the core domain's arrivals: registers, the banks' clock pins and the lanes' registers
set liberty $lane_dir/lane_$corner.lib
set late_table [lane_clock_table $liberty max]
set early_table [lane_clock_table $liberty min]
set late {}
set early {}
set registers 0
foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_sequential] || [get_property $cell is_clock_gate]} {
        continue
    }
    if {"clk" ni [lmap clock [get_property $pin clocks] { get_full_name $clock }]} {
        continue
    }
    lappend late [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    lappend early [list [get_property $pin arrival_min_rise] [get_full_name $pin]]
    incr registers
}
set banks 0
foreach pin [get_pins -quiet g_bank*/A_CLK] {
    lappend late [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    lappend early [list [get_property $pin arrival_min_rise] [get_full_name $pin]]
    incr banks
}
set lanes 0
foreach pin [get_pins -quiet u_lane*/clk] {
    set slew [get_property $pin slew_max]
    set inside_late [table_at $late_table $slew]
    set inside_early [table_at $early_table $slew]
    set at_pin [get_property $pin arrival_max_rise]
    puts [format "clock report: %s at %.3f ns, slew %.3f ns, registers inside %.3f to %.3f ns later" \
        [get_full_name $pin] $at_pin $slew $inside_early $inside_late]
    lappend late [list [expr {$at_pin + $inside_late}] "[get_full_name $pin] inside"]
    lappend early [list [expr {[get_property $pin arrival_min_rise] + $inside_early}] "[get_full_name $pin] inside"]
    incr lanes
}
if {$registers == 0 || $banks != 8 || $lanes != 4} {
    error "clock report: $registers registers, $banks banks and $lanes lanes on clk, where 8 banks and 4 lanes are expected"
}

# Find the tap at the trunk's end, where every path of the core domain still runs together
set tap {}
foreach pin [get_pins -quiet clk_trunk*/X] {
    if {$tap eq "" || [get_property $pin arrival_max_rise] > [get_property $tap arrival_max_rise]} {
        set tap $pin
    }
}
if {$tap eq ""} {
    error "clock report: no trunk buffer clk_trunk*"
}
set shared [expr {[get_property $tap arrival_max_rise] - [get_property $tap arrival_min_rise]}]

# Report against the budgets
# Skew counts late against early arrivals, so the derates count in it as they do on a path, less their
# share on the trunk, which every path of the domain shares.
set late [lsort -real -index 0 $late]
set latest [lindex $late end]
set earliest [lindex [lsort -real -index 0 $early] 0]
set insertion [lindex $latest 0]
set spread [expr {$insertion - [lindex $late 0 0]}]
set skew [expr {$insertion - [lindex $earliest 0] - $shared}]
puts [format "clock report: %d registers, %d banks and %d lanes on clk" $registers $banks $lanes]
puts [format "clock report: tap %s at %.3f ns late, %.3f ns early" [get_full_name $tap] \
    [get_property $tap arrival_max_rise] [get_property $tap arrival_min_rise]]
puts [format "clock report: insertion %.3f ns at %s, budget %.2f ns" $insertion [lindex $latest 1] $insertion_budget]
puts [format "clock report: late arrivals %.3f to %.3f ns, %.3f ns apart" [lindex $late 0 0] $insertion $spread]
puts [format "clock report: skew %.3f ns with derates, from %s at %.3f ns early, budget %.2f ns" $skew \
    [lindex $earliest 1] [lindex $earliest 0] $skew_budget]
set faults {}
if {$insertion > $insertion_budget} {
    lappend faults "insertion over its budget"
}
if {$skew > $skew_budget} {
    lappend faults "skew over its budget"
}
if {[llength $faults]} {
    error "clock report: [join $faults {, }]"
}
puts "clock report: within the budgets"
