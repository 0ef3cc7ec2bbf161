source [file join [file dirname [info script]] common.tcl]

open_stage 7_spares
set db [ord::get_db]
set block [ord::get_db_block]

# clock port behind a clock pin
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
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [clock_port [$inst findITerm CLK]]
        }
        set inputs [lmap input [$inst getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}]
        if {[llength $inputs] == 1} {
            return [clock_port [lindex $inputs 0]]
        }
    }
    return ""
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Up the west half of a group in bands, serpentine, and down the east half, so both ends lie to the south.
proc chain_order {flops} {
    set band [expr {round($::scan_band_height * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set xs [lsort -integer [lmap flop $flops {lindex [location $flop] 0}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set up {}
    set down {}
    foreach flop $flops {
        lassign [location $flop] x y
        set row [expr {$y / $band}]
        if {$x < $middle} {
            lappend up [list $row [expr {$row % 2 ? -$x : $x}] $flop]
        } else {
            lappend down [list [expr {-$row}] [expr {$row % 2 ? $x : -$x}] $flop]
        }
    }
    set order {}
    foreach half [list $up $down] {
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $half]] {
            lappend order [lindex $entry 2]
        }
    }
    return $order
}

# scan flops by clock
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    switch [clock_port [$inst findITerm CLK]] {
        clk { lappend core_flops $inst }
        ring_clk { lappend ring_flops $inst }
        default { error "scan: [$inst getName] is clocked by neither clk nor ring_clk" }
    }
}

# eight core chains in stripes from west to east
set by_x [lsort -integer -index 0 [lmap flop $core_flops {list [lindex [location $flop] 0] $flop}]]
set chains {}
set count [llength $by_x]
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
    set first [expr {$chain * $count / $core_chain_count}]
    set last [expr {($chain + 1) * $count / $core_chain_count - 1}]
    lappend chains [chain_order [lmap entry [lrange $by_x $first $last] {lindex $entry 1}]]
}
lappend chains [chain_order $ring_flops]

# The RTL ties scan_out low. Its driver is cut off and removed with whatever then drives nothing.
proc remove_dead_drivers {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}]
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_dead_drivers $input
        }
    }
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# SDFH has only QN, so every link inverts. A chain with an odd number of flops gets an inverter at its end,
# so a pattern reads back at scan_out as it was shifted in.
set inverter_master [$db findMaster $scan_inverter]
set report [open $results_dir/scan_chains.txt w]
puts $report "# chain clock scan_in scan_out length inverter_at_end"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]
    set clock [expr {$chain == $ring_chain_index ? "ring_clk" : "clk"}]
    set out_bterm [$block findBTerm scan_out\[$chain\]]
    set old [$out_bterm getNet]
    $out_bterm disconnect
    remove_dead_drivers $old

    set previous [port_net scan_in\[$chain\]]
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_[$flop getName]]
            [$flop findITerm QN] connect $previous
        }
    }
    set inverted [expr {[llength $flops] % 2}]
    if {$inverted} {
        set inverter [odb::dbInst_create $block $inverter_master scan_out_inverter_$chain]
        [$inverter findITerm A] connect $previous
        set previous [odb::dbNet_create $block scan_out_inverted_$chain]
        [$inverter findITerm Y] connect $previous
        $inverter setLocation {*}[location [lindex $flops end]]
        $inverter setPlacementStatus PLACED
    }
    $out_bterm connect $previous
    if {[string match $sync_first_stage_pattern [[lindex $flops end] getName]]} {
        error "scan: chain $chain ends on a synchronizer first stage"
    }
    puts $report "$chain $clock scan_in\[$chain\] scan_out\[$chain\] [llength $flops] $inverted"
    puts "scan: chain $chain on $clock, [llength $flops] flops[expr {$inverted ? ", inverter at the end" : ""}]"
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
global_connect

save_stage 8_scan_stitch
