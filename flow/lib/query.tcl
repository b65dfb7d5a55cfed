# Design queries

# The one instance of a master
proc instance_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "query: [llength $found] instances of $master"
    }
    return [lindex $found 0]
}

# Names of the ports that match any of the patterns
proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    if {![llength $names]} {
        error "query: no port matches $patterns"
    }
    return $names
}
