source [file join [file dirname [info script]] open_layout.tcl]

set tapfile_registers {u_tapfile.*}
set port_bits 30

# Names read from DEF keep their escaped brackets, so the bit is taken from the name with or without them.
proc read_port_slack {lane row} {
    set ends {}
    foreach pin [get_pins -quiet u_lane$lane.tap_sample*/D] {
        if {[regexp {tap_sample\\?\[([0-9]+)\\?\]} [get_full_name $pin] -> bit] &&
                $bit / $::port_bits == $row} {
            lappend ends $pin
        }
    }
    if {[llength $ends] != $::port_bits} {
        error "read ports: [llength $ends] of $::port_bits ends found for lane $lane row $row"
    }
    set paths [find_timing_paths -from [get_cells $::tapfile_registers] -to $ends -path_delay max]
    if {![llength $paths]} {
        error "read ports: no timed path reaches lane $lane row $row"
    }
    set path [lindex $paths 0]
    list [get_property $path slack] [string map {\\ {}} [get_full_name [get_property $path endpoint]]]
}

set failures 0
set lines [list "read ports, mode $mode, corner $corner, [expr {[info exists clock_tree_built] ? "propagated clocks" : "ideal clocks"}]"]
for {set lane 0} {$lane < 2} {incr lane} {
    for {set row 0} {$row < 4} {incr row} {
        lassign [read_port_slack $lane $row] slack endpoint
        set ok [expr {$slack >= 0}]
        if {!$ok} {
            incr failures
        }
        lappend lines [format "%s read port lane %d row %d: worst setup slack %7.1f ps at %s" \
            [expr {$ok ? "PASS" : "FAIL"}] $lane $row $slack $endpoint]
    }
}

set report [open $::env(CHECK_REPORT) w]
foreach line $lines {
    puts $line
    puts $report $line
}
close $report
exit [expr {$failures ? 1 : 0}]
