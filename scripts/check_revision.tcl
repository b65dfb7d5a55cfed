# Check of the revision cells' switches on a routed database
#
# Runs the change order's own checks of the drawn switches (flow/baraboo_13/revision.tcl) on CHECK_DB: each
# bit's wire reaches its selected cell by one Metal2 channel with no Via2 or Metal3 over the pair, the other
# cell has its Via1 and Metal2 arm ending a gap short of the channel, and no other net has Metal2 or Metal3
# over the pairs. CHECK_REVISION gives the value that the cells must read; CHECK_TABLE, if set, is where the
# table of changes is written. The independent check of what a change does to the masks is
# scripts/revision_change.py, on the GDS.

set root [file normalize [file join [file dirname [info script]] ..]]
foreach name {CHECK_DB CHECK_REVISION} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "revision check: FAIL: $name is not set"
        exit 1
    }
}
read_db $::env(CHECK_DB)
source $root/flow/lib13/spares.tcl
source $root/flow/baraboo_13/revision.tcl
if {[catch {check_revision_switches} result]} {
    puts "revision check: FAIL: $result"
    exit 1
}
lassign $result value lines
if {$value != $::env(CHECK_REVISION)} {
    puts [format "revision check: FAIL: the cells read 0x%02X, where the revision is 0x%02X" $value \
        $::env(CHECK_REVISION)]
    exit 1
}
if {[info exists ::env(CHECK_TABLE)] && $::env(CHECK_TABLE) ne ""} {
    file mkdir [file dirname $::env(CHECK_TABLE)]
    write_revision_table $::env(CHECK_TABLE) $lines
}
puts [format "revision check: PASS: 8 switches of Metal2 alone in %s, reading 0x%02X" $::env(CHECK_DB) $value]
