source [file join [file dirname [info script]] open_layout.tcl]

# Points for the function-neutral ECO trial. For each unit, the register data input nearest a cluster whose two
# INVx1 are free, among those with setup slack to spare; and a register on a free leaf with several loads near a
# free spare flop of the core clock, to be cloned.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(CHECK_REPORT) w]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

proc slack {pin kind} {
    set value [get_property [get_pins $pin] [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
    expr {$value eq "INF" ? 1e9 : $value}
}

set clusters {}
set spare_flops {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_(x\d+y\d+)_invx1_0$} $name -> cluster]} {
        lappend clusters [list $cluster $inst]
    }
    if {[regexp {^spare_x\d+y\d+_flop_clk_\d+$} $name] &&
        [string match clock_leaf_* [[[$inst findITerm CLK] getNet] getName]]} {
        lappend spare_flops $inst
    }
}

# inverter pairs
set units {u_lane1 u_classifier u_input}
foreach unit $units {
    set best {}
    foreach inst [$block getInsts] {
        if {![string match $unit* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set pin [$inst getName]/D
        if {[slack $pin max] < 150 || [slack $pin min] < 20} {
            continue
        }
        foreach entry $clusters {
            lassign $entry cluster inverter
            set gap [distance $inst $inverter]
            if {![llength $best] || $gap < [lindex $best 0]} {
                set best [list $gap $inst $cluster]
            }
        }
    }
    if {![llength $best]} {
        puts $report "$unit: no register with slack to spare"
        continue
    }
    lassign $best gap inst cluster
    set pin [$inst getName]/D
    puts $report [format "pair %s D of %s, cluster %s, %.1f um, setup %.1f ps, hold %.1f ps" $unit [$inst getName] $cluster \
        [expr {double($gap) / $dbu}] [slack $pin max] [slack $pin min]]
}

# clone
set best {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    if {![string match clock_leaf_* [[[$inst findITerm CLK] getNet] getName]]} {
        continue
    }
    set net [[$inst findITerm QN] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI" ? $iterm : [continue]}}]
    if {[llength $loads] < 4} {
        continue
    }
    foreach flop $spare_flops {
        set gap [distance $inst $flop]
        if {![llength $best] || $gap < [lindex $best 0]} {
            set best [list $gap $inst $flop [llength $loads]]
        }
    }
}
if {[llength $best]} {
    lassign $best gap inst flop count
    puts $report [format "clone %s by %s, %.1f um, %d loads" [$inst getName] [$flop getName] [expr {double($gap) / $dbu}] $count]
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set load [$iterm getInst]
            puts $report [format "    load %s/%s, %.1f um from the spare" [$load getName] [[$iterm getMTerm] getName] \
                [expr {double([distance $load $flop]) / $dbu}]]
        }
    }
}
close $report
puts [exec cat $::env(CHECK_REPORT)]
