source [file join [file dirname [info script]] common.tcl]

open_stage 6_global_place
set db [ord::get_db]
set block [ord::get_db_block]

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Up the west margin in bands, serpentine, and down the east one, so both ends lie to the south.
proc chain_order {flops} {
    set band [expr {round($::scan_band_height * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set die [[ord::get_db_block] getDieArea]
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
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

# every scan flop of the top, each straight on clk before the tree
set clock_net [[$block findBTerm clk] getNet]
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[[$inst findITerm CLK] getNet] ne $clock_net} {
        error "scan: [$inst getName] is not clocked by clk"
    }
    lappend flops $inst
}
if {![llength $flops]} {
    error "scan: the top has no scan flop"
}
set flops [chain_order $flops]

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

# SDFH has only QN, so every link inverts. With an odd number of flops an inverter ends the chain, so a
# pattern reads back at scan_out as it was shifted in.
set out_bterm [$block findBTerm scan_out\[$scan_chain\]]
set old [$out_bterm getNet]
$out_bterm disconnect
remove_dead_drivers $old

set previous [port_net scan_in\[$scan_chain\]]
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
    set inverter [odb::dbInst_create $block [$db findMaster $scan_inverter] scan_out_inverter_$scan_chain]
    [$inverter findITerm A] connect $previous
    set previous [odb::dbNet_create $block scan_out_inverted_$scan_chain]
    [$inverter findITerm Y] connect $previous
    $inverter setLocation {*}[location [lindex $flops end]]
    $inverter setPlacementStatus PLACED
}
$out_bterm connect $previous
if {[string match $sync_first_stage_pattern [[lindex $flops end] getName]]} {
    error "scan: chain $scan_chain ends on a synchronizer first stage"
}

set report [open $results_dir/scan_chains.txt w]
puts $report "# chain clock scan_in scan_out length inverter_at_end"
puts $report "$scan_chain clk scan_in\[$scan_chain\] scan_out\[$scan_chain\] [llength $flops] $inverted"
puts $report "\n# chain $scan_chain, from scan_in: position, polarity against scan_in, flop"
set position 0
foreach flop $flops {
    puts $report "$scan_chain $position [expr {$position % 2 ? "inverted" : "true"}] [$flop getName]"
    incr position
}
close $report
puts "scan: chain $scan_chain on clk, [llength $flops] flops[expr {$inverted ? ", inverter at the end" : ""}]"
global_connect

save_stage 7_scan_stitch
