source [file join [file dirname [info script]] common.tcl]
source $flow_dir/sram_clock.tcl

open_stage 7_global_place
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc um {value} {
    expr {round($value * $::dbu)}
}

proc register_box {pattern} {
    set xs {}
    set ys {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]] && [sequential $inst] && ![[$inst getMaster] isBlock]} {
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 20} {
        error "spares: only [llength $xs] registers match $pattern"
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set low [expr {[llength $xs] / 20}]
    set high [expr {[llength $xs] * 19 / 20}]
    list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# A cluster point must leave the cluster's own width of rows free of macros on either side.
set macro_boxes {}
set keep_out [um [expr {$macro_halo + $spare_cluster_reach}]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
            [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]
    }
}
# A cluster needs a row under its east end, which a design whose rows end short of the core's edge lacks in
# places.
proc row_covers {x y} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x <= [$box xMax]} {
            return 1
        }
    }
    return 0
}
proc free_point {x y} {
    set reach [um $::spare_cluster_reach]
    if {$x - $reach < [$::core xMin] || $x + $reach > [$::core xMax] ||
        $y - $reach < [$::core yMin] || $y + $reach > [$::core yMax]} {
        return 0
    }
    foreach box $::macro_boxes {
        if {[inside $x $y $box]} {
            return 0
        }
    }
    expr {[row_covers [expr {$x + $reach}] $y] && [row_covers [expr {$x + $reach}] [expr {$y + [um $::row_height]}]]}
}

# cluster points
set pitch [um $spare_pitch]
set points {}
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
        if {[free_point $x $y]} {
            lappend points [list $x $y]
        }
    }
}
set regular [llength $points]

# The lanes and the output stage get a second grid, offset by half a pitch.
set dense_box {}
foreach pattern $spare_dense_units {
    set box [register_box $pattern]
    if {![llength $dense_box]} {
        set dense_box $box
    } else {
        set dense_box [list [expr {min([lindex $dense_box 0], [lindex $box 0])}] [expr {min([lindex $dense_box 1], [lindex $box 1])}] \
            [expr {max([lindex $dense_box 2], [lindex $box 2])}] [expr {max([lindex $dense_box 3], [lindex $box 3])}]]
    }
}
for {set x [$core xMin]} {$x < [$core xMax]} {incr x $pitch} {
    for {set y [$core yMin]} {$y < [$core yMax]} {incr y $pitch} {
        if {[inside $x $y $dense_box] && [free_point $x $y]} {
            lappend points [list $x $y]
        }
    }
}
puts "spares: [llength $points] clusters, $regular on the grid of $spare_pitch um and [expr {[llength $points] - $regular}] over the lanes and output stage"

# interface registers of the SRAMs, whose leaves take the spare flops in the bank channels
set interface_registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend interface_registers {*}[driving_registers $inst]
    }
}
# A point with macros west and east of it at its own height lies in a pin channel between them.
proc in_channel {x y} {
    set west 0
    set east 0
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {$y < [$box yMin] || $y > [$box yMax]} {
            continue
        }
        if {[$box xMax] <= $x} {
            set west 1
        } elseif {[$box xMin] >= $x} {
            set east 1
        }
    }
    expr {$west && $east}
}
proc nearest_interface_clock {x y} {
    set best {}
    foreach register $::interface_registers {
        lassign [$register getLocation] rx ry
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $register]
        }
    }
    [[lindex $best 1] findITerm CLK] getNet
}

set ring_box [register_box $spare_ring_unit]
set core_clock [[$block findBTerm clk] getNet]
set ring_clock [[$block findBTerm ring_clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]

# cells of a cluster, in two rows around its point
proc add_spare {cluster master_name kind x y} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    set name ${::spare_prefix}${cluster}_$kind
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

set counts [dict create]
set ring_flops 0
set channel_flops 0
foreach point [lsort -integer -index 1 [lsort -integer -index 0 $points]] {
    lassign $point x y
    set cluster [format "x%03dy%03d" [expr {round($x / $dbu)}] [expr {round($y / $dbu)}]]
    set channel [in_channel $x $y]
    set gates $spare_gates
    if {$channel} {
        lappend gates {*}$spare_channel_gates
    }
    set flops [list $spare_flops clk]
    if {[inside $x $y $ring_box]} {
        lappend flops $spare_ring_flops ring_clk
    }

    set cells {}
    set index 0
    foreach {master count} $gates {
        for {set copy 0} {$copy < $count} {incr copy} {
            lappend cells [list gate $master [string tolower [lindex [split $master _] 0]]_$copy]
        }
    }
    foreach {count domain} $flops {
        for {set copy 0} {$copy < $count} {incr copy} {
            lappend cells [list $domain $spare_flop_master flop_${domain}_$copy]
        }
    }

    # Every gate input and flop data input is held low by the cluster's tie cell.
    set row [um $row_height]
    set half [expr {([llength $cells] + 1) / 2}]
    set cursor [expr {$x - [um $spare_cluster_reach]}]
    set tie [add_spare $cluster $spare_tie_master tie $cursor $y]
    set tie_net [odb::dbNet_create $block ${spare_prefix}${cluster}_low]
    [$tie findITerm L] connect $tie_net
    set position 0
    set step [expr {2 * [um $spare_cluster_reach] / $half}]
    foreach cell $cells {
        lassign $cell role master kind
        set cell_x [expr {$x - [um $spare_cluster_reach] + ($position % $half) * $step}]
        set cell_y [expr {$y + ($position / $half) * $row}]
        set inst [add_spare $cluster $master $kind $cell_x $cell_y]
        incr position
        dict incr counts $master
        if {$role eq "gate"} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            continue
        }
        [$inst findITerm D] connect $tie_net
        [$inst findITerm SE] connect $scan_enable
        if {$role eq "ring_clk"} {
            [$inst findITerm CLK] connect $ring_clock
            incr ring_flops
        } elseif {$channel} {
            [$inst findITerm CLK] connect [nearest_interface_clock $x $y]
            incr channel_flops
        } else {
            [$inst findITerm CLK] connect $core_clock
        }
    }
    dict incr counts $spare_tie_master
}
global_connect

# Spare gates and their tie cells are held through every repair. The flops are left free, because the tree
# builder refuses a sink that is held.
set held 0
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]] && ![string match SDFH* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr held
    }
}
foreach net [$block getNets] {
    if {[string match ${spare_prefix}*_low [$net getName]]} {
        $net setDoNotTouch 1
    }
}

set total 0
dict for {master count} $counts {
    puts [format "spares: %-22s %5d" $master $count]
    incr total $count
}
puts "spares: $total cells, $held held, $ring_flops flops on ring_clk, $channel_flops on the SRAM interface leaves"

save_stage 7_spares
