set propagate_clocks 1
source [file join [file dirname [info script]] open_layout.tcl]

set insertion_limit 350.0
set skew_limit 80.0
set sram_offset_limit 25.0
set sram_offset_corner FF

# The limits apply to the tree as built, so the arrivals are taken without the derates of the SDC.
unset_timing_derate

set block [ord::get_db_block]
set failures 0
set lines {}
proc result {ok text} {
    lappend ::lines "[expr {$ok ? "PASS" : "FAIL"}] $text"
    if {!$ok} {
        incr ::failures
    }
}

# sinks of clk, every register and SRAM clock pin
set arrival [dict create]
set unclocked {}
set ring_sinks 0
foreach pin [all_registers -clock_pins] {
    set name [string map {\\ {}} [get_full_name $pin]]
    set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
    if {"clk" in $clocks} {
        set time [get_property $pin arrival_max_rise]
        if {![string is double -strict $time] || abs($time) > 1e6} {
            lappend unclocked $name
        } else {
            dict set arrival $name $time
        }
    } elseif {"ring_clk" in $clocks} {
        incr ring_sinks
    } else {
        lappend unclocked $name
    }
}

set srams [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [list $wide_master $narrow_master]} {
        dict set srams [string map {\\ {}} [$inst getName]] $inst
    }
}
foreach name [dict keys $srams] {
    if {![dict exists $arrival $name/clk] && "$name/clk" ni $unclocked} {
        lappend unclocked $name/clk
    }
}
result [expr {![llength $unclocked] && [dict size $srams] == $sram_count}] \
    "[dict size $arrival] sinks on clk with [dict size $srams] SRAMs, $ring_sinks on ring_clk, [llength $unclocked] without a clock arrival[expr {[llength $unclocked] ? ": [join [lrange $unclocked 0 4] {, }]" : ""}]"

# insertion delay and skew over every sink
if {[dict size $arrival]} {
    set sorted [lsort -real -stride 2 -index 1 $arrival]
    lassign [lrange $sorted 0 1] earliest_pin earliest
    lassign [lrange $sorted end-1 end] latest_pin latest
    result [expr {$latest <= $insertion_limit}] [format "insertion delay %.1f ps (limit %.0f) at %s, earliest %.1f ps at %s" \
        $latest $insertion_limit $latest_pin $earliest $earliest_pin]
    result [expr {$latest - $earliest <= $skew_limit}] [format "skew %.1f ps (limit %.0f)" [expr {$latest - $earliest}] $skew_limit]
}

# farthest sink from the clock pin by Manhattan distance, held to the settings' clock reach where they give one
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set clock_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
set dbu [$block getDbUnitsPerMicron]
set farthest -1
foreach pin [all_registers -clock_pins] {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {![dict exists $arrival $name]} {
        continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
        continue
    }
    set distance [expr {double(abs($x - $clock_x) + abs($y - $clock_y)) / $dbu}]
    if {$distance > $farthest} {
        set farthest $distance
        set farthest_pin $name
    }
}
if {$farthest < 0} {
    result 0 "farthest sink: no sink has a location"
} elseif {[info exists clock_reach]} {
    result [expr {$farthest <= $clock_reach}] [format "farthest sink %.1f um from clk (reach %.0f) at %s, arrival %.1f ps" \
        $farthest $clock_reach $farthest_pin [dict get $arrival $farthest_pin]]
} else {
    lappend lines [format "NOTE farthest sink %.1f um from clk at %s, arrival %.1f ps" $farthest $farthest_pin \
        [dict get $arrival $farthest_pin]]
}

# SRAM clock against the registers that drive its inputs
proc sequential {inst} {
    regexp {^(SDF|DFF|DHL|DLL|fakeram)} [[$inst getMaster] getName]
}

proc driving_registers {sram} {
    set seen [dict create]
    set found [dict create]
    set nets {}
    foreach iterm [$sram getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
            lappend nets [$iterm getNet]
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            if {[sequential $driver]} {
                dict set found [$driver getName] 1
                continue
            }
            foreach input [$driver getITerms] {
                if {[$input isInputSignal]} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    dict keys $found
}

foreach name [lsort -dictionary [dict keys $srams]] {
    set sram [dict get $srams $name]
    if {![dict exists $arrival $name/clk]} {
        continue
    }
    set sram_arrival [dict get $arrival $name/clk]
    set offsets {}
    foreach register [driving_registers $sram] {
        set pin [string map {\\ {}} $register]/CLK
        if {[dict exists $arrival $pin]} {
            lappend offsets [expr {[dict get $arrival $pin] - $sram_arrival}]
        }
    }
    if {![llength $offsets]} {
        result 0 "$name: no register on clk drives its inputs"
        continue
    }
    set offset [tcl::mathfunc::min {*}$offsets]
    set text [format "%s clocked at %.1f ps, %d driving registers, the earliest %.1f ps later" \
        $name $sram_arrival [llength $offsets] $offset]
    if {$corner eq $sram_offset_corner} {
        result [expr {$offset >= $sram_offset_limit}] [format "%s (at least %.0f)" $text $sram_offset_limit]
    } else {
        lappend lines "NOTE $text"
    }
}

set report [open $::env(CHECK_REPORT) w]
foreach line [linsert $lines 0 "clocks, mode $mode, corner $corner"] {
    puts $line
    puts $report $line
}
close $report
exit [expr {$failures ? 1 : 0}]
