source [file join [file dirname [info script]] common.tcl]

open_stage 2_scan_swap
set block [ord::get_db_block]

proc port_names {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    lsort -dictionary $names
}

# south edge, from the southwest corner eastwards
set south $south_pins
foreach pattern {scan_in* scan_out*} {
    set south [concat $south [port_names $pattern]]
}
set x $clock_pin_offset
foreach name $south {
    place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
}

# The video pins of each copy's ports face that copy's own pins, on the west and east edges.
proc pin_span {inst pattern} {
    set ys {}
    foreach iterm [$inst getITerms] {
        if {[string match $pattern [[$iterm getMTerm] getName]]} {
            lappend ys [microns [[$iterm getBBox] yMin]]
        }
    }
    if {![llength $ys]} {
        error "pins: [$inst getName] has no pin $pattern"
    }
    list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]
}

foreach inst [block_insts] prefix $video_prefixes {
    foreach {side pattern} {left vin_* right vout_*} {
        lassign [pin_span $inst $pattern] low high
        set middle [expr {($low + $high) / 2}]
        set names [port_names $prefix$pattern]
        set half [expr {max($high - $low, [llength $names] * 0.192) / 2 + 2.0}]
        set_io_pin_constraint -pin_names $names -region $side:[expr {$middle - $half}]-[expr {$middle + $half}] -group -order
    }
}
place_pins -hor_layers M4 -ver_layers M5

save_stage 3_pins
