source [file join [file dirname [info script]] open_layout.tcl]

if {$mode ne "func" || $corner ne "SS"} {
    error "path classes: setup is reported in func mode at SS, not $mode at $corner"
}

proc plain_name {object} {
    string map {\\ {}} [get_full_name $object]
}

set failures {}
proc fail {text} {
    lappend ::failures "FAIL $text"
}

set lines [list "path classes, setup, mode $mode, corner $corner,\
    clk [format %.0f [get_property [get_clocks clk] period]] ps,\
    [expr {[info exists clock_tree_built] ? "propagated clocks" : "ideal clocks"}],\
    layout [file tail $layout_def], [expr {$spef_file eq "" ? "parasitics estimated from placement" : "parasitics from [file tail $spef_file]"}]"]

# registers and SRAM macros
set registers [all_registers -cells]
proc registers_named {args} {
    set found {}
    foreach cell $::registers {
        set name [plain_name $cell]
        foreach pattern $args {
            if {[string match $pattern $name]} {
                lappend found $cell
                break
            }
        }
    }
    return $found
}

set srams [concat [get_cells -quiet -filter "ref_name == $wide_master" *] [get_cells -quiet -filter "ref_name == $narrow_master" *]]
if {[llength $srams] != $sram_count} {
    fail "[llength $srams] of $sram_count SRAM macros found"
}

# worst setup path and failing endpoints by class
set class_format "%-20s %9s %8s  %-64s %s"
lappend lines "" [format $class_format "path class" "slack ps" failing "start point" "end point"]

# An empty -from or -to list would time the whole design, so a class that matches nothing fails instead.
proc class_row {label args} {
    foreach {option objects} $args {
        if {![llength $objects]} {
            fail "$label: nothing matches $option"
            return [format $::class_format $label - - - -]
        }
    }
    # The timer frees the paths of one search at the next, so the worst path is read out first.
    set worst [lindex [find_timing_paths {*}$args -path_delay max -sort_by_slack] 0]
    if {$worst eq "" || ![string is double -strict [get_property $worst slack]]} {
        fail "$label: no timed path"
        return [format $::class_format $label - - - -]
    }
    set slack [get_property $worst slack]
    set start [plain_name [get_property $worst startpoint]]
    set end [plain_name [get_property $worst endpoint]]
    set failing [dict create]
    foreach path [find_timing_paths {*}$args -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        if {[get_property $path slack] < 0} {
            dict set failing [plain_name [get_property $path endpoint]] 1
        }
    }
    format $::class_format $label [format %.1f $slack] [dict size $failing] $start $end
}

# The self-test points the first class at a unit that does not exist, so the report must fail.
set window_pattern u_window.*
if {[info exists ::env(PATH_CLASS_SELFTEST)] && $::env(PATH_CLASS_SELFTEST)} {
    set window_pattern u_windows.*
}

lappend lines [class_row "window to tensor" -from [registers_named $window_pattern] -to [registers_named u_tensor.*]]
lappend lines [class_row "classifier to lanes" -from [registers_named u_classifier.* u_tapfile.*] -to [registers_named u_lane*]]
lappend lines [class_row "SRAM read data" -from $srams]
lappend lines [class_row "inputs to registers" -from [all_inputs -no_clocks] -to $registers]
lappend lines [class_row "registers to outputs" -from $registers -to [all_outputs]]
lappend lines [class_row "whole design"]

# SLVT share by unit
set cells [dict create]
set slvt_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [string match FILLER* $master_name] || [string match DECAP* $master_name] ||
            [string match TAPCELL* $master_name]} {
        continue
    }
    if {![regexp {^([^.]+)\.} [$inst getName] -> unit]} {
        set unit top/other
    }
    dict incr cells $unit
    dict incr slvt_cells $unit [string match *_ASAP7_75t_SL $master_name]
}
if {![dict size $cells]} {
    fail "no standard cells in [file tail $layout_def]"
}

set share_format "%-20s %8s %8s %8s"
lappend lines "" [format $share_format unit cells SLVT "share %"]
set units [lsort [dict keys [dict remove $cells top/other]]]
if {[dict exists $cells top/other]} {
    lappend units top/other
}
foreach unit $units {
    set count [dict get $cells $unit]
    set slvt [dict get $slvt_cells $unit]
    lappend lines [format $share_format $unit $count $slvt [format %.1f [expr {100.0 * $slvt / $count}]]]
}
set count [tcl::mathop::+ 0 {*}[dict values $cells]]
set slvt [tcl::mathop::+ 0 {*}[dict values $slvt_cells]]
lappend lines [format $share_format all $count $slvt [expr {$count ? [format %.1f [expr {100.0 * $slvt / $count}]] : "-"}]]

# clock insertion delay, once the tree is built
if {[info exists clock_tree_built]} {
    # The setup table keeps the SDC's derates. The arrivals are taken without them, as in the clock report.
    unset_timing_derate

    proc arrival {pin property} {
        set time [get_property $pin $property]
        if {![string is double -strict $time] || abs($time) > 1e6} {
            return ""
        }
        return $time
    }

    set sinks [dict create "u_lane* registers" {}]
    foreach name [lsort [lmap sram $srams {plain_name $sram}]] {
        dict set sinks "SRAM $name" {}
    }
    dict set sinks "registers on clk" {}
    dict set sinks "registers on ring_clk" {}
    set unclocked {}
    foreach pin [all_registers -clock_pins] {
        set name [plain_name $pin]
        set early [arrival $pin arrival_min_rise]
        set late [arrival $pin arrival_max_rise]
        set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
        if {$early eq "" || $late eq "" || ![llength $clocks]} {
            lappend unclocked $name
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in [list $wide_master $narrow_master]} {
            dict lappend sinks "SRAM [plain_name $cell]" [list $early $late]
            continue
        }
        foreach clock $clocks {
            dict lappend sinks "registers on $clock" [list $early $late]
        }
        if {[string match u_lane* $name]} {
            dict lappend sinks "u_lane* registers" [list $early $late]
        }
    }

    set insertion_format "%-40s %6s %12s %12s"
    lappend lines "" [format $insertion_format "clock insertion delay, rise" sinks "earliest ps" "latest ps"]
    dict for {label times} $sinks {
        if {![llength $times]} {
            fail "$label: no clock arrival"
            lappend lines [format $insertion_format $label 0 - -]
            continue
        }
        lappend lines [format $insertion_format $label [llength $times] \
            [format %.1f [tcl::mathfunc::min {*}[lmap time $times {lindex $time 0}]]] \
            [format %.1f [tcl::mathfunc::max {*}[lmap time $times {lindex $time 1}]]]]
    }
    foreach name [lrange $unclocked 0 9] {
        fail "$name without a clock arrival"
    }
    if {[llength $unclocked] > 10} {
        fail "[expr {[llength $unclocked] - 10}] more clock pins without a clock arrival"
    }
}

if {[llength $failures]} {
    lappend lines "" {*}$failures
}
set report [open $::env(CHECK_REPORT) w]
foreach line $lines {
    puts $line
    puts $report $line
}
close $report
exit [expr {[llength $failures] ? 1 : 0}]
