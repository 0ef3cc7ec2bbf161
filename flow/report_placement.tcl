set tapfile_registers {u_tapfile.*}
set lane_input_registers {u_lane%d.tap_sample\[%d\]*}
set port_bits 30

source [file join [file dirname [info script]] common.tcl]

open_stage 9_placed
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read port (lane, row) ends in bits row * 30 to row * 30 + 29 of that lane's input register.
proc read_port_slack {lane row} {
    set ends {}
    for {set bit [expr {$row * $::port_bits}]} {$bit < ($row + 1) * $::port_bits} {incr bit} {
        lappend ends {*}[get_pins -quiet [format $::lane_input_registers $lane $bit]/D]
    }
    if {![llength $ends]} {
        error "report: no register matches [format $::lane_input_registers $lane $row]"
    }
    set paths [find_timing_paths -from [get_cells $::tapfile_registers] -to $ends -path_delay max]
    if {![llength $paths]} {
        error "report: no timed path reaches read port $lane.$row"
    }
    get_property [lindex $paths 0] slack
}

set lines {}
lappend lines [format "%-32s %10.1f ps" "worst setup slack (func, SS)" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
lappend lines [format "%-32s %10.1f ps" "total negative slack" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
for {set lane 0} {$lane < 2} {incr lane} {
    for {set row 0} {$row < 4} {incr row} {
        lappend lines [format "%-32s %10.1f ps" "read port lane $lane row $row" [read_port_slack $lane $row]]
    }
}

# areas by kind; placement buffers carry the source type TIMING
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells 0.0
set buffers 0.0
set taps 0.0
set macros 0.0
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
    } elseif {[$inst getSourceType] eq "DIST"} {
        set taps [expr {$taps + $area}]
    } else {
        incr cell_count
        if {[string match *_SL [$master getName]]} {
            incr slvt_count
        }
        if {[$inst getSourceType] eq "TIMING"} {
            set buffers [expr {$buffers + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
}
lappend lines [format "%-32s %10.2f %%" "utilization as planned" [expr {100.0 * ($cells + $taps + $macros) / $core_area}]]
lappend lines [format "%-32s %10.2f %%" "utilization with repairs" [expr {100.0 * ($cells + $buffers + $taps + $macros) / $core_area}]]
lappend lines [format "%-32s %10.2f %%" "SLVT share of cells" [expr {100.0 * $slvt_count / $cell_count}]]
lappend lines [format "%-32s %10d" "standard cells" $cell_count]

set report [open $results_dir/placement_report.txt w]
foreach line $lines {
    puts $line
    puts $report $line
}
close $report
