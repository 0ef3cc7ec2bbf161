# clock figures of the trial: arrivals at the copies' clk pins and at each slice's flops

proc clock_path_nets {pin} {
    set nets {}
    set net [get_nets -of_objects $pin]
    while {1} {
        set net_name [get_full_name $net]
        set nets [linsert $nets 0 $net_name]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} {
            break
        }
        set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
        if {[llength $inputs] != 1} {
            break
        }
        set net [get_nets -of_objects $inputs]
    }
    return $nets
}

# The copy's own insertion delay, min and max clock tree path of its view, at the slew on its clk pin.
proc liberty_insertion {lib_file slew} {
    set handle [open $lib_file]
    set text [read $handle]
    close $handle
    if {![regexp {pin\("clk"\) \{(.*?)\n    \}} $text -> clock_pin]} {
        error "clock report: $lib_file has no clk pin"
    }
    set found {}
    foreach side {min max} {
        set pattern [string map [list @SIDE@ $side] {timing_type : @SIDE@_clock_tree_path;\s+cell_rise\((\w+)\) \{\s+values\("([^"]+)"\)}]
        if {![regexp $pattern $clock_pin -> template values]} {
            error "clock report: $lib_file gives no ${side}_clock_tree_path"
        }
        set pattern [string map [list @TEMPLATE@ $template] {lu_table_template\(@TEMPLATE@\) \{[^\}]*index_1\("([^"]+)"\)}]
        regexp $pattern $text -> index
        set xs [split $index ,]
        set ys [split $values ,]
        set value [lindex $ys end]
        for {set i 1} {$i < [llength $xs]} {incr i} {
            set x0 [lindex $xs $i-1]
            set x1 [lindex $xs $i]
            if {$slew <= $x1} {
                set y0 [lindex $ys $i-1]
                set y1 [lindex $ys $i]
                set value [expr {$y0 + ($y1 - $y0) * (max($slew, $x0) - $x0) / ($x1 - $x0)}]
                break
            }
        }
        lappend found $value
    }
    return $found
}

proc rise_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    error "clock report: no rising clk arrival at [get_full_name $pin]"
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Arrivals at one corner: each copy's clk pin, its registers, taken at the pin plus the middle of the
# insertion range of its view, and each slice's mean and spread, as {sink {arrival insertion low high}}.
proc clock_arrivals {corner} {
    set found {}
    foreach inst $::block_instances {
        set pin [get_pins $inst/clk]
        lassign [liberty_insertion [dict get $::block_libs $corner] [get_property $pin slew_max_rise]] early late
        set arrival [rise_arrival $pin $corner]
        dict set found $inst [list $arrival [expr {($early + $late) / 2.0}] $arrival $arrival]
    }
    foreach slice $::slices {
        set clocks [get_pins -quiet $slice.*/CLK]
        if {![llength $clocks]} {
            error "clock report: no flop of $slice"
        }
        set arrivals [lmap pin $clocks {rise_arrival $pin $corner}]
        dict set found $slice [list [mean $arrivals] {} [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
    return $found
}

# a slice against the registers of the copy it serves
proc slice_offset {arrivals slice} {
    lassign [dict get $arrivals [slice_copy $slice]] arrival insertion
    expr {[lindex [dict get $arrivals $slice] 0] - $arrival - $insertion}
}

proc slice_copy {slice} {
    dict get $::slice_copies $slice
}

proc report_clock_arrivals {name {corners {SS FF}}} {
    set report [open $::results_dir/$name.clock.txt w]
    puts $report [format "%-4s %-10s %9s %9s %9s %9s" corner sink arrival insertion registers offset]
    foreach corner $corners {
        set arrivals [clock_arrivals $corner]
        foreach inst $::block_instances {
            lassign [dict get $arrivals $inst] arrival insertion
            puts $report [format "%-4s %-10s %9.1f %9.1f %9.1f" $corner $inst $arrival $insertion [expr {$arrival + $insertion}]]
        }
        if {[llength $::block_instances] > 1} {
            lassign [lmap inst $::block_instances {lindex [dict get $arrivals $inst] 0}] lower upper
            puts $report [format "%-4s copies' clk pins apart by %.1f ps" $corner [expr {abs($lower - $upper)}]]
        }
        foreach slice $::slices {
            lassign [dict get $arrivals $slice] arrival - low high
            set flops [llength [get_pins -quiet $slice.*/CLK]]
            puts $report [format "%-4s %-10s %9.1f %9s %9s %+9.1f  (%d flops, %.1f to %.1f)" $corner $slice $arrival "" "" \
                [slice_offset $arrivals $slice] $flops $low $high]
        }
    }
    close $report
    puts [exec cat $::results_dir/$name.clock.txt]
}
