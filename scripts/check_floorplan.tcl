set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/settings.tcl
if {[info exists ::env(FLOW_EXTRA_SETTINGS)] && $::env(FLOW_EXTRA_SETTINGS) ne ""} {
    source $::env(FLOW_EXTRA_SETTINGS)
}

set corner_limit 5.0
set utilization_tolerance 1.0
set aspect_tolerance 0.02

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(FLOORPLAN_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set failures 0
proc result {ok name detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} {
        incr ::failures
    }
}

proc um {value} {
    expr {double($value) / $::dbu}
}

# utilization: cells, taps and macros, without the buffers that placement adds
set core [$block getCoreArea]
set area 0.0
foreach inst [$block getInsts] {
    if {[$inst getSourceType] ne "TIMING"} {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
result [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] utilization \
    [format "%.2f%% against %.1f%% +/- %.1f" $utilization $target_utilization $utilization_tolerance]

# aspect, long side east-west
set aspect [expr {double([$core dx]) / [$core dy]}]
result [expr {abs($aspect - $aspect_ratio) <= $aspect_tolerance}] aspect \
    [format "%.3f x %.3f um, %.3f against %.2f +/- %.2f" [um [$core dx]] [um [$core dy]] $aspect $aspect_ratio $aspect_tolerance]

# macro rows: order, orientation and flush with their edge
proc bank_names {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}
if {![info exists macro_rows]} {
    set macro_rows [list [concat north $macro_row_order]]
}
set wide [bank_names $wide_master]
set narrow [bank_names $narrow_master]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set gap [expr {round($stack_gap * $dbu)}]
# A macro mirrored about the x axis stands 0.024 um inside its edge, which keeps its pins on the M4 tracks.
set track_tolerance [expr {round(0.024 * $dbu)}]
set row_ok 1
set problems {}
set planned 0
set placed_count 0
foreach row $macro_rows {
    set edge [lindex $row 0]
    set expected {}
    foreach slot [lrange $row 1 end] {
        lassign $slot kind banks orient
        switch $kind {
            wide { lappend expected [list [lindex $wide $banks] $orient] }
            stack {
                lappend expected [list [lindex $narrow [lindex $banks 0]] $orient]
                lappend expected [list [lindex $narrow [lindex $banks 1]] $orient]
            }
        }
    }
    incr planned [llength $expected]
    set placed {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            if {([$box yMin] + [$box yMax] > 2 * $core_middle) == ($edge eq "north")} {
                set outer [expr {$edge eq "north" ? -[$box yMax] : [$box yMin]}]
                lappend placed [list [$box xMin] $outer $inst]
            }
        }
    }
    set placed [lsort -integer -index 0 [lsort -integer -index 1 $placed]]
    incr placed_count [llength $placed]
    if {[llength $placed] != [llength $expected]} {
        set row_ok 0
        lappend problems "[llength $placed] macros placed on the $edge row, [llength $expected] planned"
    }
    foreach entry $placed want $expected {
        set inst [lindex $entry 2]
        lassign $want name orient
        if {$inst eq "" || $name eq ""} {
            continue
        }
        if {[$inst getName] ne $name || [$inst getOrient] ne $orient} {
            set row_ok 0
            lappend problems "[$inst getName] [$inst getOrient] where $name $orient is planned"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            set row_ok 0
            lappend problems "[$inst getName] is not fixed"
        }
    }
    foreach entry $placed {
        set inst [lindex $entry 2]
        set box [$inst getBBox]
        set narrow_macro [string match *$narrow_master* [[$inst getMaster] getName]]
        if {$edge eq "north"} {
            set flush [expr {[$core yMax] - [$box yMax]}]
            set stacked [expr {[$core yMax] - [$box getDY] - $gap - [$box yMax]}]
        } else {
            set flush [expr {[$box yMin] - [$core yMin]}]
            set stacked [expr {[$box yMin] - [$core yMin] - [$box getDY] - $gap}]
        }
        set at_edge [expr {$flush >= 0 && $flush <= $track_tolerance}]
        set stacked_beyond [expr {$narrow_macro && $stacked >= 0 && $stacked <= $track_tolerance}]
        if {!$at_edge && !$stacked_beyond} {
            set row_ok 0
            lappend problems "[$inst getName] is not flush with the $edge edge"
        }
    }
}
if {$placed_count != 2 * [llength $wide] || $planned != $placed_count} {
    set row_ok 0
    lappend problems "$placed_count macros placed, $planned planned"
}
set placed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend placed [list 0 0 $inst]
    }
}
result $row_ok "macro rows" [expr {$row_ok ? "$placed_count macros in [llength $macro_rows] rows as planned" : [join $problems {; }]}]

# keep-outs
set missing {}
foreach entry $placed {
    set inst [lindex $entry 2]
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [um [$halo xMin]] < $macro_halo || [um [$halo yMin]] < $macro_halo ||
            [um [$halo xMax]] < $macro_halo || [um [$halo yMax]] < $macro_halo} {
        lappend missing [$inst getName]
    }
}
result [expr {![llength $missing]}] "keep-outs" \
    [expr {[llength $missing] ? "no halo of $macro_halo um on [join $missing {, }]" : "every macro has a halo of $macro_halo um"}]

# port edges
set die [$block getDieArea]
proc port_edge {bterm} {
    set die [[ord::get_db_block] getDieArea]
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] eq "NONE"} {
            continue
        }
        set box [$bpin getBBox]
        if {[$box yMin] <= [$die yMin]} { return south }
        if {[$box yMax] >= [$die yMax]} { return north }
        if {[$box xMin] <= [$die xMin]} { return west }
        if {[$box xMax] >= [$die xMax]} { return east }
        return inside
    }
    return unplaced
}
set south_order $south_pins
foreach pattern {scan_in* scan_out*} {
    set south_order [concat $south_order [lsort -dictionary [lmap bterm [$block getBTerms] {
        expr {[string match $pattern [$bterm getName]] ? [$bterm getName] : [continue]}
    }]]]
}
set wrong {}
set south {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set edge [port_edge $bterm]
    if {$name in $south_order} {
        set want south
    } elseif {[string match $west_pin_pattern $name]} {
        set want west
    } elseif {[string match $east_pin_pattern $name]} {
        set want east
    } else {
        set want "no plan"
    }
    if {$edge ne $want} {
        lappend wrong "$name on $edge, planned $want"
    }
    if {$edge eq "south"} {
        lappend south [list [[lindex [$bterm getBPins] 0] getBBox] $name]
    }
}
set south [lmap entry [lsort -integer -index 0 [lmap entry $south {list [[lindex $entry 0] xMin] [lindex $entry 1]}]] {lindex $entry 1}]
if {$south ne $south_order} {
    lappend wrong "south edge order is [join [lrange $south 0 11] { }] ..."
}
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_distance [um [expr {[$clock_box xMin] - [$die xMin]}]]
if {$clock_distance > $corner_limit} {
    lappend wrong [format "clk is %.2f um from the southwest corner, more than %.1f" $clock_distance $corner_limit]
}
result [expr {![llength $wrong]}] "port edges" [expr {[llength $wrong] ? [join [lrange $wrong 0 9] {; }] :
    [format "every signal port on its edge, clk %.2f um from the corner" $clock_distance]}]

# clock reach: the rows and the macros' clock pins within the reach of the clock pin
if {[info exists clock_reach]} {
    set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
    set clock_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
    set farthest 0
    set farthest_name ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        set distance [expr {abs([$box xMax] - $clock_x) + abs([$box yMax] - $clock_y)}]
        if {$distance > $farthest} {
            set farthest $distance
            set farthest_name "row [$row getName]"
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [[$inst findITerm clk] getBBox]
            set distance [expr {abs([$box xMax] - $clock_x) + abs([$box yMax] - $clock_y)}]
            if {$distance > $farthest} {
                set farthest $distance
                set farthest_name "[$inst getName]/clk"
            }
        }
    }
    result [expr {[um $farthest] <= $clock_reach}] "clock reach" \
        [format "farthest row end or SRAM clock pin %.1f um from clk (%s), limit %.1f" [um $farthest] $farthest_name $clock_reach]
}

# scan chains
proc clock_port {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [clock_port [$inst findITerm CLK]]
        }
        set inputs [lmap input [$inst getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}]
        if {[llength $inputs] == 1} {
            return [clock_port [lindex $inputs 0]]
        }
    }
    return ""
}

proc follow {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set output [$inst getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend found {*}[follow [$output getNet]]
            }
        }
    }
    return $found
}
set scan_flops [lmap inst [$block getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set stitched [lmap flop $scan_flops {expr {[[$flop findITerm SI] getNet] ne "NULL" ? $flop : [continue]}}]
set chain_count [expr {$core_chain_count + 1}]
if {![llength $stitched] && [info exists ::env(FLOORPLAN_UNSTITCHED)] && $::env(FLOORPLAN_UNSTITCHED)} {
    puts "NOTE scan chains: not stitched in this layout, and FLOORPLAN_UNSTITCHED is set"
} else {
    set problems {}
    set seen 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set bterm [$block findBTerm scan_in\[$chain\]]
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        set length 0
        set end ""
        while {$net ne "NULL" && $length <= [llength $scan_flops]} {
            set next [follow $net]
            if {[llength $next] != 1} {
                lappend problems "chain $chain branches or stops after $length flops"
                break
            }
            set next [lindex $next 0]
            if {[string match scan_out* $next]} {
                set end $next
                break
            }
            if {[string match $sync_first_stage_pattern [$next getName]]} {
                lappend problems "chain $chain passes a synchronizer first stage"
            }
            set clock [clock_port [$next findITerm CLK]]
            set want [expr {$chain == $::ring_chain_index ? "ring_clk" : "clk"}]
            if {$clock ne $want} {
                lappend problems "chain $chain holds [$next getName] on '$clock'"
            }
            incr length
            set net [[$next findITerm QN] getNet]
        }
        if {$end ne "scan_out\[$chain\]"} {
            lappend problems "chain $chain ends at '$end' after $length flops"
        }
        incr seen $length
    }
    if {$seen != [llength $scan_flops]} {
        lappend problems "the chains hold $seen of [llength $scan_flops] scan flops"
    }
    result [expr {![llength $problems]}] "scan chains" \
        [expr {[llength $problems] ? [join $problems {; }] : "$chain_count chains hold all $seen scan flops"}]
}

# routing layers
set tech [[ord::get_db] getTech]
lassign [split $signal_layers -] lowest highest
set highest_allowed [[$tech findLayer M7] getRoutingLevel]
set layer_ok [expr {[[$tech findLayer $highest] getRoutingLevel] <= $highest_allowed &&
    [[$tech findLayer $lowest] getRoutingLevel] >= 1}]
set high {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $highest_allowed} {
                lappend high [$bterm getName]
            }
        }
    }
}
set layer_ok [expr {$layer_ok && ![llength $high]}]
result $layer_ok "routing layers" [expr {$layer_ok ? "signals on $signal_layers, within M1 to M7" :
    "signals on $signal_layers, pins above M7: [join [lrange $high 0 9] {, }]"}]

puts "floorplan check: $failures failed"
exit [expr {$failures ? 1 : 0}]
