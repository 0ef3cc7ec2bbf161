set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/settings.tcl

set slvt_limit 25.0
set utilization_tolerance 1.0

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffers from repair and the clock tree carry the source type TIMING. Filler and decap cells have no function.
set planned 0.0
set placed 0.0
set cells 0
set flavors [dict create LVT 0 SLVT 0 other 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    set placed [expr {$placed + $area}]
    if {[$inst getSourceType] ne "TIMING"} {
        set planned [expr {$planned + $area}]
    }
    if {[$master isBlock] || [string match TAPCELL* $name]} {
        continue
    }
    incr cells
    switch -glob $name {
        *_ASAP7_75t_SL { dict incr flavors SLVT }
        *_ASAP7_75t_L { dict incr flavors LVT }
        default { dict incr flavors other }
    }
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $planned / $core_area}]
set slvt_share [expr {$cells ? 100.0 * [dict get $flavors SLVT] / $cells : 100.0}]

set failures 0
set lines [list "cells of [file tail $::env(CHECK_DEF)]"]
proc result {ok text} {
    lappend ::lines "[expr {$ok ? "PASS" : "FAIL"}] $text"
    if {!$ok} {
        incr ::failures
    }
}
result [expr {$cells > 0 && $slvt_share <= $slvt_limit}] [format "SLVT share %.2f%% (limit %.0f%%), %d SLVT, %d LVT, %d other of %d cells" \
    $slvt_share $slvt_limit [dict get $flavors SLVT] [dict get $flavors LVT] [dict get $flavors other] $cells]
result [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "utilization %.2f%% against %.1f%% +/- %.1f, cells, taps and macros over %.1f um2 of core" \
    $utilization $target_utilization $utilization_tolerance $core_area]
lappend lines [format "NOTE utilization with repair and clock buffers %.2f%%" [expr {100.0 * $placed / $core_area}]]

set report [open $::env(CHECK_REPORT) w]
foreach line $lines {
    puts $line
    puts $report $line
}
close $report
exit [expr {$failures ? 1 : 0}]
