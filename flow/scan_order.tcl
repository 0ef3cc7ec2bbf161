set block [ord::get_db_block]

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_location {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_sinks {net} {
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    concat $sinks [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" ? $bterm : [continue]}}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# clock tree above the scan flops, from each flop's leaf cell up to its clock port
set scan_flops {}
set tree_children [dict create]
set tree_sinks [dict create]
set flop_root [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lappend scan_flops $inst
    set net [[$inst findITerm CLK] getNet]
    set node ""
    while {[llength [set parent [clock_parent $net]]]} {
        lassign $parent net driver
        if {$node eq ""} {
            dict lappend tree_sinks [$driver getName] $inst
        } else {
            dict set tree_children [$driver getName] $node 1
        }
        set node [$driver getName]
    }
    set ports [$net getBTerms]
    if {![llength $ports]} {
        error "scan order: the clock of [$inst getName] starts at no port"
    }
    set root [[lindex $ports 0] getName]
    if {$node eq ""} {
        dict lappend tree_sinks $root $inst
    } else {
        dict set tree_children $root $node 1
    }
    dict set flop_root $inst $root
    set arrival($inst) [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
}

# mean fast arrival and centre of the scan flops below each node
proc summarize {node} {
    global tree_children tree_sinks arrival node_arrival node_centre
    set count 0
    set arrivals 0.0
    set xs 0
    set ys 0
    if {[dict exists $tree_sinks $node]} {
        foreach flop [dict get $tree_sinks $node] {
            lassign [location $flop] x y
            incr count
            set arrivals [expr {$arrivals + $arrival($flop)}]
            incr xs $x
            incr ys $y
        }
    }
    if {[dict exists $tree_children $node]} {
        foreach child [dict keys [dict get $tree_children $node]] {
            lassign [summarize $child] child_count child_arrivals child_xs child_ys
            incr count $child_count
            set arrivals [expr {$arrivals + $child_arrivals}]
            incr xs $child_xs
            incr ys $child_ys
        }
    }
    set node_arrival($node) [expr {$arrivals / $count}]
    set node_centre($node) [list [expr {$xs / $count}] [expr {$ys / $count}]]
    list $count $arrivals $xs $ys
}

# The flops of one leaf cell are joined nearest first from the end of the chain so far, and crossed links
# are then untangled.
proc leaf_path {flops} {
    global last_x last_y
    set points [lmap flop $flops {concat [location $flop] [list $flop]}]
    set path [list [list $last_x $last_y {}]]
    set x $last_x
    set y $last_y
    while {[llength $points]} {
        set best 0
        set best_distance {}
        for {set index 0} {$index < [llength $points]} {incr index} {
            lassign [lindex $points $index] point_x point_y
            set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        lappend path [lindex $points $best]
        lassign [lindex $points $best] x y
        set points [lreplace $points $best $best]
    }

    set count [llength $path]
    set improved 1
    while {$improved} {
        set improved 0
        for {set first 1} {$first < $count - 1} {incr first} {
            for {set last [expr {$first + 1}]} {$last < $count} {incr last} {
                lassign [lindex $path $first-1] ax ay
                lassign [lindex $path $first] bx by
                lassign [lindex $path $last] cx cy
                set before [expr {abs($ax - $bx) + abs($ay - $by)}]
                set after [expr {abs($ax - $cx) + abs($ay - $cy)}]
                if {$last + 1 < $count} {
                    lassign [lindex $path $last+1] dx dy
                    set before [expr {$before + abs($cx - $dx) + abs($cy - $dy)}]
                    set after [expr {$after + abs($bx - $dx) + abs($by - $dy)}]
                }
                if {$after < $before} {
                    set path [lreplace $path $first $last {*}[lreverse [lrange $path $first $last]]]
                    set improved 1
                }
            }
        }
    }
    lassign [lindex $path end] last_x last_y
    lmap point [lrange $path 1 end] {lindex $point 2}
}

# The tree is walked from the latest branch to the earliest, so most links run from a later clock to an
# earlier one and take no hold buffer. Branches within the tolerance of the latest one are taken nearest first.
proc visit {node} {
    global tree_children tree_sinks node_arrival node_centre last_x last_y scan_order scan_order_tolerance
    if {[dict exists $tree_sinks $node]} {
        lappend scan_order {*}[leaf_path [dict get $tree_sinks $node]]
    }
    if {![dict exists $tree_children $node]} {
        return
    }
    set children [dict keys [dict get $tree_children $node]]
    while {[llength $children]} {
        set latest [tcl::mathfunc::max {*}[lmap child $children {set node_arrival($child)}]]
        set next {}
        foreach child $children {
            if {$node_arrival($child) < $latest - $scan_order_tolerance} {
                continue
            }
            lassign $node_centre($child) x y
            set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
            if {![llength $next] || $distance < [lindex $next 0]} {
                set next [list $distance $child]
            }
        }
        set child [lindex $next 1]
        set children [lsearch -all -inline -not -exact $children $child]
        visit $child
    }
}

foreach root {clk ring_clk} {
    summarize $root
    lassign [pin_location scan_in\[[expr {$root eq "clk" ? 0 : $ring_chain_index}]\]] last_x last_y
    set scan_order {}
    visit $root
    set tree_order($root) $scan_order
}
if {[llength $tree_order(clk)] + [llength $tree_order(ring_clk)] != [llength $scan_flops]} {
    error "scan order: [llength $scan_flops] scan flops, but only [expr {[llength $tree_order(clk)] + [llength $tree_order(ring_clk)]}] lie below clk and ring_clk"
}

# eight core chains cut from the walk of clk
set chains {}
set count [llength $tree_order(clk)]
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
    set first [expr {$chain * $count / $core_chain_count}]
    set last [expr {($chain + 1) * $count / $core_chain_count - 1}]
    lappend chains [lrange $tree_order(clk) $first $last]
}
lappend chains $tree_order(ring_clk)

# A chain must not end on a synchronizer first stage, so the last other flop is moved to the end.
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]
    set position [expr {[llength $flops] - 1}]
    while {$position >= 0 && [string match $sync_first_stage_pattern [[lindex $flops $position] getName]]} {
        incr position -1
    }
    if {$position < 0} {
        error "scan order: chain $chain holds only synchronizer first stages"
    }
    lset chains $chain [concat [lreplace $flops $position $position] [list [lindex $flops $position]]]
}

# Chain ends as stitched before, found before any link is cut. The head is the net behind the scan_in
# buffers, and the tail is the first pin back from scan_out whose net drives anything else or is not driven by
# a buffer. Inverter pairs from the placement repair lie beyond these ends and are removed with the old links,
# so the polarity is kept.
set heads {}
set tails {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    while {[llength [set sinks [net_sinks $net]]] == 1 && [string match BUF* [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $sinks 0] getInst] findITerm Y] getNet]
    }
    lappend heads $net

    set pin [$block findBTerm scan_out\[$chain\]]
    set net [$pin getNet]
    while {[llength [net_sinks $net]] == 1 && [set driver [net_driver $net]] ne "NULL"
            && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set pin [[$driver getInst] findITerm A]
        set net [$pin getNet]
    }
    lappend tails [list $pin $net]
}

# old links cut
set old_nets [dict create]
foreach flop $scan_flops {
    set iterm [$flop findITerm SI]
    if {[$iterm getNet] ne "NULL"} {
        dict set old_nets [[$iterm getNet] getName] 1
        $iterm disconnect
    }
}

# new links, with an inverter at the end of a chain with an odd number of flops
set inverter_master [[ord::get_db] findMaster $scan_inverter]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]
    set previous [lindex $heads $chain]
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_[$flop getName]]
            [$flop findITerm QN] connect $previous
        }
    }

    lassign [lindex $tails $chain] tail_pin tail_net
    dict set old_nets [$tail_net getName] 1
    $tail_pin disconnect
    if {[llength $flops] % 2} {
        set driver [net_driver $tail_net]
        if {$driver ne "NULL" && [[$driver getInst] getName] eq "scan_out_inverter_$chain" && ![llength [net_sinks $tail_net]]} {
            set inverter [$driver getInst]
            [$inverter findITerm A] disconnect
            set end_net $tail_net
        } else {
            # The old inverter was shared with the logic during placement, so it stays there.
            set inverter [odb::dbInst_create $block $inverter_master scan_end_inverter_$chain]
            set end_net [odb::dbNet_create $block scan_end_inverted_$chain]
            [$inverter findITerm Y] connect $end_net
        }
        [$inverter findITerm A] connect $previous
        $inverter setLocation {*}[location [lindex $flops end]]
        $inverter setPlacementStatus PLACED
        set previous $end_net
    }
    $tail_pin connect $previous
}

# buffers and inverters left driving nothing
proc remove_unloaded {net} {
    if {$net eq "NULL" || [llength [net_sinks $net]] || [llength [$net getBTerms]]} {
        return
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
        return
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    remove_unloaded $input
}
set removed_before [llength [$block getInsts]]
foreach name [dict keys $old_nets] {
    remove_unloaded [$block findNet $name]
}
set removed [expr {$removed_before - [llength [$block getInsts]]}]

set report [open $results_dir/scan_chains.txt w]
puts $report "# chain clock scan_in scan_out length inverter_at_end"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]
    set clock [expr {$chain == $ring_chain_index ? "ring_clk" : "clk"}]
    set crossings 0
    set late 0
    for {set position 1} {$position < [llength $flops]} {incr position} {
        set from [lindex $flops $position-1]
        set to [lindex $flops $position]
        if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} {
            incr crossings
            if {$arrival($to) > $arrival($from) + $scan_order_tolerance} {
                incr late
            }
        }
    }
    puts $report "$chain $clock scan_in\[$chain\] scan_out\[$chain\] [llength $flops] [expr {[llength $flops] % 2}]"
    puts "scan order: chain $chain on $clock, [llength $flops] flops, $crossings leaf crossings, $late of them to a later leaf"
}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    puts $report "\n# chain $chain, from scan_in: position, polarity against scan_in, flop"
    set position 0
    foreach flop [lindex $chains $chain] {
        puts $report "$chain $position [expr {$position % 2 ? "inverted" : "true"}] [$flop getName]"
        incr position
    }
}
close $report
puts "scan order: $removed buffers and inverters of the old links removed"

global_connect
detailed_placement
estimate_parasitics -placement
