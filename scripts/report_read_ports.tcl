set ports {}
for {set lane 0} {$lane < 2} {incr lane} {
    for {set row 0} {$row < 4} {incr row} {
        lappend ports "lane $lane row $row"
    }
}
set corner_analysis {SS setup FF hold}

# With three arguments the script runs in tclsh and joins the setup and hold sections into the report.
if {$argc} {
    lassign $argv setup_file hold_file report_file
    set failures {}
    proc fail {text} {
        lappend ::failures "FAIL $text"
    }

    proc read_section {corner analysis file} {
        set found [dict create]
        if {![file readable $file]} {
            fail "$analysis section missing: $file"
            return $found
        }
        set source [open $file]
        set lines [split [string trimright [read $source] \n] \n]
        close $source
        set header [lindex $lines 0]
        if {![regexp "^read-port section, $analysis, mode (\\S+), corner $corner, (.+)\$" $header -> mode layout]} {
            fail "$analysis section: unexpected first line: $header"
            return $found
        }
        dict set found layout "mode $mode, $layout"
        foreach line [lrange $lines 1 end] {
            if {[regexp {^(lane [01] row [0-3]) none$} $line -> port]} {
                set fields {}
            } elseif {$analysis eq "setup" &&
                    [regexp {^(lane [01] row [0-3]) slack (-?[0-9.]+) depth ([0-9]+) from (\S+) to (\S+)$} $line -> port slack depth start end]} {
                set fields [list slack $slack depth $depth start $start end $end]
            } elseif {$analysis eq "hold" &&
                    [regexp {^(lane [01] row [0-3]) slack (-?[0-9.]+) from (\S+) to (\S+)$} $line -> port slack start end]} {
                set fields [list slack $slack start $start end $end]
            } else {
                fail "$analysis section: unparsed line: $line"
                continue
            }
            if {[dict exists $found ports $port]} {
                fail "$analysis section: $port given twice"
            }
            dict set found ports $port $fields
        }
        return $found
    }

    set setup [read_section SS setup $setup_file]
    set hold [read_section FF hold $hold_file]

    set lines [list "read ports of the tap file, setup at SS and hold at FF"]
    foreach analysis {setup hold} {
        if {[dict exists [set $analysis] layout]} {
            lappend lines "$analysis: [dict get [set $analysis] layout]"
        }
    }
    lappend lines "depth: cells on the data path between the two registers" ""
    set row_format "%-13s %9s %6s  %-62s %-34s %9s  %s"
    lappend lines [format $row_format port "setup SS" depth "start point" "end point" "hold FF" "hold end point"]

    set worst_setup {}
    set worst_hold {}
    foreach port $ports {
        set cells [list $port - - - - - -]
        foreach analysis {setup hold} {
            set section [set $analysis]
            if {![dict exists $section layout]} {
                continue
            }
            if {![dict exists $section ports $port]} {
                fail "$port: no $analysis line"
                continue
            }
            set fields [dict get $section ports $port]
            if {![llength $fields]} {
                fail "$port: no timed $analysis path"
                continue
            }
            set slack [dict get $fields slack]
            if {$slack < 0} {
                fail [format "%s: %s slack %.1f ps at %s" $port $analysis $slack [dict get $fields end]]
            }
            set worst worst_$analysis
            if {![llength [set $worst]] || $slack < [lindex [set $worst] 0]} {
                set $worst [list $slack $port]
            }
            if {$analysis eq "setup"} {
                lset cells 1 [format "%+.1f ps" $slack]
                lset cells 2 [dict get $fields depth]
                lset cells 3 [dict get $fields start]
                lset cells 4 [dict get $fields end]
            } else {
                lset cells 5 [format "%+.1f ps" $slack]
                lset cells 6 [dict get $fields end]
            }
        }
        lappend lines [format $row_format {*}$cells]
    }

    lappend lines ""
    if {[llength $failures]} {
        lappend lines {*}$failures
    } else {
        lappend lines [format "PASS 8 of 8 read ports timed, worst setup %+.1f ps (%s), worst hold %+.1f ps (%s)" \
            {*}$worst_setup {*}$worst_hold]
    }
    set report [open $report_file w]
    foreach line $lines {
        puts $line
        puts $report $line
    }
    close $report
    exit [expr {[llength $failures] ? 1 : 0}]
}

source [file join [file dirname [info script]] open_layout.tcl]

if {![dict exists $corner_analysis $corner]} {
    error "read-port report: setup is taken at SS and hold at FF, not at $corner"
}
set analysis [dict get $corner_analysis $corner]

proc plain_name {object} {
    string map {\\ {}} [get_full_name $object]
}

# Names read from DEF keep their escaped brackets, so the bit is taken from the name with or without them.
proc port_ends {lane row} {
    set ends {}
    foreach pin [get_pins -quiet u_lane$lane.tap_sample*/D] {
        if {[regexp {tap_sample\\?\[([0-9]+)\\?\]} [get_full_name $pin] -> bit] && $bit / 30 == $row} {
            lappend ends $pin
        }
    }
    if {[llength $ends] != 30} {
        error "read-port report: [llength $ends] of 30 ends found for lane $lane row $row"
    }
    return $ends
}

set file_registers [get_cells u_tapfile.*]
set lines [list "read-port section, $analysis, mode $mode, corner $corner,\
    [expr {[info exists clock_tree_built] ? "propagated clocks" : "ideal clocks"}],\
    layout [file tail $layout_def], [expr {$spef_file eq "" ? "parasitics estimated from placement" : "parasitics from [file tail $spef_file]"}]"]
foreach port $ports {
    lassign $port - lane - row
    set ends [port_ends $lane $row]
    if {$analysis eq "setup"} {
        set paths [find_timing_paths -from $file_registers -to $ends -path_delay max]
    } else {
        set paths [find_timing_paths -to $ends -path_delay min]
    }
    set path [lindex $paths 0]
    if {![llength $paths] || ![string is double -strict [get_property $path slack]]} {
        lappend lines "$port none"
        continue
    }
    set slack [get_property $path slack]
    set start_pin [get_property $path startpoint]
    if {[catch {plain_name [get_cells -of_objects $start_pin]} start] || $start eq ""} {
        set start [plain_name $start_pin]
    }
    set end [plain_name [get_property $path endpoint]]
    if {$analysis eq "setup"} {
        # the start and end registers are on the path too
        set cells [lsort -unique [lmap point [get_property $path points] {
            plain_name [get_cells -of_objects [get_property $point pin]]
        }]]
        lappend lines [format "%s slack %.2f depth %d from %s to %s" $port $slack [expr {[llength $cells] - 2}] $start $end]
    } else {
        lappend lines [format "%s slack %.2f from %s to %s" $port $slack $start $end]
    }
}

set section [open $::env(CHECK_REPORT) w]
foreach line $lines {
    puts $line
    puts $section $line
}
close $section
