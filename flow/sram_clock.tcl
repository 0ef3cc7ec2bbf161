# registers whose outputs reach an SRAM's inputs, through logic only
proc sequential {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]}
}

proc driving_registers {sram} {
    set seen [dict create]
    set found {}
    set nets [lmap iterm [$sram getITerms] {
        expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" ? [$iterm getNet] : [continue]}
    }]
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
                lappend found $driver
                continue
            }
            foreach input [$driver getITerms] {
                if {[$input isInputSignal]} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    return $found
}

proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    error "sram clock: no rising clk arrival at [get_full_name $pin]"
}

# Another master can move the buffer's output pin out of the route's first gcell, and a net whose pins have left
# their global route is timed on the stale route, up to 18 ps late at FF on a BUFx3. The incremental session is
# closed and opened again, which routes that net anew before it is timed.
proc reroute_moved_pins {} {
    global_route -end_incremental
    global_route -start_incremental
    estimate_parasitics -global_routing
}

# Each SRAM's clock buffer is swapped through the list, and the one that leaves the most margin to both the
# lead target at the fast corner and the skew target at the slow one stays. The tree is judged by its own
# delays, so the derates are off while it is sized and the constraints are read again after.
proc size_sram_clocks {} {
    set block [ord::get_db_block]
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    estimate_parasitics -global_routing
    set latest 0.0
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        if {[string match */clk [get_full_name $pin]]} {
            continue
        }
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    puts [format "sram clock: latest register clock at the slow corner %.1f ps" $latest]
    foreach sram [$block getInsts] {
        if {![[$sram getMaster] isBlock]} {
            continue
        }
        set clock_pin [get_pins [$sram getName]/clk]
        set buffer NULL
        foreach iterm [[[$sram findITerm clk] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer eq "NULL" || ![string match clock_sram_buffer_* [$buffer getName]]} {
            error "sram clock: [$sram getName] has no clock buffer of its own"
        }
        set earliest [tcl::mathfunc::min {*}[lmap register [driving_registers $sram] {
            clock_arrival [get_pins [$register getName]/CLK] fast
        }]]
        set best {}
        foreach master $::sram_clock_buffers {
            $buffer swapMaster [[ord::get_db] findMaster $master]
            reroute_moved_pins
            set lead [expr {$earliest - [clock_arrival $clock_pin fast]}]
            set skew [expr {$latest - [clock_arrival $clock_pin slow]}]
            set margin [expr {min($lead - $::sram_lead_target, $::clock_skew_target - $skew)}]
            if {![llength $best] || $margin > [lindex $best 0]} {
                set best [list $margin $master $lead $skew]
            }
        }
        lassign $best margin master lead skew
        $buffer swapMaster [[ord::get_db] findMaster $master]
        reroute_moved_pins
        puts [format "sram clock: %s through %s, lead %.1f ps at the fast corner, skew %.1f ps at the slow one" \
            [$sram getName] $master $lead $skew]
        if {$margin < $::sram_clock_margin} {
            puts [format "sram clock: %s keeps %.1f ps to the nearer target, less than the margin" [$sram getName] $margin]
        }
    }
    read_sdc $::sdc_file
    estimate_parasitics -global_routing
}

proc leaf_cell {register} {
    foreach iterm [[[$register findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "clock tree: [$register getName] has no clock driver"
}

proc leaf_sinks {leaf} {
    set output [$leaf findITerm [expr {[string match ICG* [[$leaf getMaster] getName]] ? "GCLK" : "Y"}]]
    lmap iterm [[$output getNet] getITerms] {
        expr {[$iterm isInputSignal] ? [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] : [continue]}
    }
}

proc latest_register {} {
    set latest 0.0
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        if {![string match */clk [get_full_name $pin]]} {
            set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
        }
    }
    return $latest
}

# The leaf cells of the SRAMs' interface registers are resized towards the latest register, so that each
# SRAM's lead at the fast corner costs as little skew at the slow one as it can. Every candidate size is timed
# on all such leaves at once, and each leaf takes the size that brings its earliest sink nearest the gap
# before the latest register of the plain tree without its latest sink passing that register. A gate's delay
# does not fall with its size on a light load, so the candidates are tried, not stepped through.
proc leaf_times {leaf} {
    set times [lmap pin [leaf_sinks $leaf] {get_property $pin arrival_max_rise}]
    list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# A smaller leaf can slow its sinks' clock edge past the kit's limit, so where leaf_resize_max_slew is set a
# candidate must keep every sink's rising slew at the slow corner within it.
proc leaf_slew_allowed {leaf} {
    if {![info exists ::leaf_resize_max_slew]} {
        return 1
    }
    set slews [lmap pin [leaf_sinks $leaf] {get_property $pin slew_max_rise}]
    expr {[tcl::mathfunc::max {*}$slews] <= $::leaf_resize_max_slew}
}

proc resize_interface_leaves {} {
    set block [ord::get_db_block]
    set leaves [dict create]
    foreach sram [$block getInsts] {
        if {[[$sram getMaster] isBlock]} {
            foreach register [driving_registers $sram] {
                set leaf [leaf_cell $register]
                dict set leaves [$leaf getName] $leaf
            }
        }
    }
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    estimate_parasitics -placement
    set latest [latest_register]
    set target [expr {$latest - $::leaf_resize_gap}]

    set original [dict create]
    set best [dict create]
    foreach {name leaf} $leaves {
        set master [[$leaf getMaster] getName]
        dict set original $name $master
        lassign [leaf_times $leaf] earliest last
        dict set best $name [list [expr {abs($target - $earliest)}] $master]
    }
    foreach kind {gates buffers} {
        foreach candidate [set ::leaf_resize_$kind] {
            set tried 0
            foreach {name leaf} $leaves {
                set gate [string match ICG* [dict get $original $name]]
                if {$gate == ($kind eq "gates")} {
                    $leaf swapMaster [[ord::get_db] findMaster $candidate]
                    incr tried
                }
            }
            if {!$tried} {
                continue
            }
            estimate_parasitics -placement
            foreach {name leaf} $leaves {
                if {[[$leaf getMaster] getName] ne $candidate} {
                    continue
                }
                lassign [leaf_times $leaf] earliest last
                if {$last <= $latest && abs($target - $earliest) < [lindex [dict get $best $name] 0]
                        && [leaf_slew_allowed $leaf]} {
                    dict set best $name [list [expr {abs($target - $earliest)}] $candidate]
                }
            }
        }
    }

    set resized 0
    foreach {name leaf} $leaves {
        set master [lindex [dict get $best $name] 1]
        $leaf swapMaster [[ord::get_db] findMaster $master]
        if {$master ne [dict get $original $name]} {
            incr resized
        }
    }
    estimate_parasitics -placement
    puts [format "clock tree: %d of %d interface leaves resized, latest register %.1f ps at the slow corner (%.1f before)" \
        $resized [dict size $leaves] [latest_register] $latest]
    read_sdc $::sdc_file
}
