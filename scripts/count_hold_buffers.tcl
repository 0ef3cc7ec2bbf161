set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# Hold repair names its own buffers hold*, and it can also resize a port buffer to a hold cell. The spare hold
# cells are no hold buffers.
proc hold_buffer {inst} {
    if {[string match spare_* [$inst getName]]} {
        return 0
    }
    expr {[string match hold* [$inst getName]] || [string match HB* [[$inst getMaster] getName]]}
}

# Each chain of hold buffers is counted under the pin at its end: the scan input of a flop, its data or
# enable input, an SRAM input or another cell.
proc sink_class {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return "SRAM input"
    }
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
        return [expr {$pin eq "SI" ? "scan input of a flop" : "data input of a flop"}]
    }
    if {[string match ICG* [$master getName]]} {
        return "clock gate enable"
    }
    return "logic input"
}

set counts [dict create]
set class_chains [dict create]
set chains 0
foreach inst [$block getInsts] {
    if {![hold_buffer $inst]} {
        continue
    }
    # start at the first buffer of a chain
    set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set driver_is_hold 0
    foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal] && [hold_buffer [$iterm getInst]]} {
            set driver_is_hold 1
        }
    }
    if {$driver_is_hold} {
        continue
    }
    incr chains
    set length 0
    set frontier [list $inst]
    set classes {}
    while {[llength $frontier]} {
        set current [lindex $frontier end]
        set frontier [lrange $frontier 0 end-1]
        incr length
        foreach output [$current getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach load [[$output getNet] getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                if {[hold_buffer [$load getInst]]} {
                    lappend frontier [$load getInst]
                } else {
                    lappend classes [sink_class $load]
                }
            }
        }
    }
    set class [expr {[llength [lsort -unique $classes]] == 1 ? [lindex $classes 0] : "several sinks"}]
    dict incr counts $class $length
    dict incr class_chains $class
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts [format "hold buffers: %d in %d chains" $total $chains]
foreach {class count} [lsort -integer -decreasing -stride 2 -index 1 $counts] {
    puts [format "  %-24s %6d in %5d chains" $class $count [dict get $class_chains $class]]
}
