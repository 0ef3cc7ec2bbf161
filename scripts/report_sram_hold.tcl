# Hold at the SRAM inputs as the flow's hold repair finds it. The stage's database is opened as the flow opens
# it after the clock tree (slow and fast corners, parasitics estimated from placement), every hold buffer is
# taken out again, and hold is read as the worst of both corners, which is the fast one. For each SRAM: its clock arrival, the earliest arrival at
# the registers that drive it, and how many of its inputs miss hold, or miss it with the flow's hold margin,
# before any hold buffer. The worst input's path is split into launch clock, clock to output, data path and the
# capture side. Run by make sram-hold in the router's session, as a flow stage is.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
source $flow_dir/corners.tcl
if {![info exists sram_count]} {
    set sram_count 8
}

set stage $::env(SRAM_HOLD_STAGE)
set report_file $::env(SRAM_HOLD_REPORT)
open_corners $stage 1
estimate_parasitics -placement
set layout_def $stage.odb
set mode func
set corner "slow and fast"

set failures {}
proc fail {text} {
    lappend ::failures "FAIL $text"
}

proc plain_name {object} {
    string map {\\ {}} [get_full_name $object]
}

set block [ord::get_db_block]

# The hold repair names its buffers hold*; the spares are no hold buffers.
set hold_names {}
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]] && ![string match spare_* [$inst getName]]} {
        lappend hold_names [$inst getName]
    }
}
set hold_count [llength $hold_names]
# remove_buffers with no argument takes out every buffer, the clock tree too, so an empty list stops here.
if {$hold_count} {
    remove_buffers {*}$hold_names
}
set left 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]] && ![string match spare_* [$inst getName]]} {
        incr left
    }
}
if {$left} {
    fail "$left of $hold_count hold buffers could not be taken out"
}
estimate_parasitics -placement

set srams [concat [get_cells -quiet -filter "ref_name == $wide_master" *] [get_cells -quiet -filter "ref_name == $narrow_master" *]]
if {[llength $srams] != $sram_count} {
    fail "[llength $srams] of $sram_count SRAM macros found"
}

proc ps {value} {
    format %.1f $value
}

set lines [list "SRAM inputs' hold before hold repair, mode $mode, corner $corner, layout [file tail $layout_def],\
    $hold_count hold buffers taken out, parasitics estimated from placement as the flow estimates them, hold margin of the flow $hold_margin ps"]
set row_format "%-36s %7s %9s %6s %8s %8s %8s"
lappend lines "" [format $row_format SRAM "clk ps" "lead ps" inputs "< 0" "< margin" "worst ps"]
set detail {}
set total_below_zero 0
set total_below_margin 0
foreach sram $srams {
    set name [plain_name $sram]
    set clock_pin [get_pins $name/clk]
    set clock_arrival [get_property $clock_pin arrival_min_rise]
    if {![string is double -strict $clock_arrival]} {
        fail "$name: no clock arrival"
        continue
    }
    set inputs {}
    foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq "clk"} {
            continue
        }
        lappend inputs $pin
    }
    set below_zero 0
    set below_margin 0
    set worst ""
    set worst_pin ""
    set earliest ""
    foreach pin $inputs {
        set slack [get_property $pin slack_min]
        if {![string is double -strict $slack]} {
            continue
        }
        if {$slack < 0} {
            incr below_zero
        }
        if {$slack < $hold_margin} {
            incr below_margin
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_pin $pin
        }
    }
    # the earliest clock at a register that drives this SRAM
    foreach start [get_fanin -to $inputs -startpoints_only -only_cells] {
        if {[get_property $start ref_name] in [list $wide_master $narrow_master]} {
            continue
        }
        foreach start_pin [get_pins -of_objects $start] {
            if {![get_property $start_pin is_register_clock]} {
                continue
            }
            set arrival [get_property $start_pin arrival_min_rise]
            if {[string is double -strict $arrival] && ($earliest eq "" || $arrival < $earliest)} {
                set earliest $arrival
            }
        }
    }
    if {$worst eq "" || $earliest eq ""} {
        fail "$name: no timed input or no driving register"
        continue
    }
    incr total_below_zero $below_zero
    incr total_below_margin $below_margin
    lappend lines [format $row_format $name [ps $clock_arrival] [ps [expr {$earliest - $clock_arrival}]] \
        [llength $inputs] $below_zero $below_margin [ps $worst]]

    # the worst input's path, split up
    # The timer frees a search's paths at the next query, so the path is read out before anything else is asked.
    set path [lindex [find_timing_paths -to $worst_pin -path_delay min -sort_by_slack] 0]
    if {$path eq ""} {
        fail "$name: no hold path to [get_full_name $worst_pin]"
        continue
    }
    set start_pin [get_property $path startpoint]
    set start_name [get_full_name $start_pin]
    set path_slack [get_property $path slack]
    set points [get_property $path points]
    set first_name [get_full_name [get_property [lindex $points 0] pin]]
    set first_data [get_property [lindex $points 0] arrival]
    set data_arrival [get_property [lindex $points end] arrival]
    set required [get_property [lindex $points end] required]
    # The path starts at the register's output; its launch clock is the arrival at the register's clock pin.
    set launch ""
    foreach pin [get_pins -of_objects [get_cells -of_objects $start_pin]] {
        if {[get_property $pin is_register_clock]} {
            set launch [get_property $pin arrival_min_rise]
        }
    }
    if {![string is double -strict $launch] || $first_name ne $start_name} {
        fail "$name: the worst hold path does not start at a register's output with a clock arrival"
        continue
    }
    set clock_to_output [expr {$first_data - $launch}]
    lappend detail [format "  %-36s %s from %s: launch clock %s, clock to output %s, data path %s, arrival %s;\
        capture clock %s, hold requirement and uncertainty %s, required %s, slack %s" \
        $name [get_property $worst_pin lib_pin_name] $start_name \
        [ps $launch] [ps $clock_to_output] [ps [expr {$data_arrival - $first_data}]] [ps $data_arrival] \
        [ps $clock_arrival] [ps [expr {$required - $clock_arrival}]] [ps $required] [ps $path_slack]]
}
lappend lines "" "inputs below 0 ps: $total_below_zero; below the margin of $hold_margin ps: $total_below_margin" \
    "" "worst input of each SRAM:" {*}$detail

set text [join [concat $lines $failures] \n]
set report [open $report_file w]
puts $report $text
close $report
puts $text
if {[llength $failures]} {
    exit 1
}
