source [file join [file dirname [info script]] open_layout.tcl]

# Setup and hold slack at every register or output reached from the pins of a fix, and through each input pin
# that the fix connects, on the layout that is open. The same endpoint list, read from ECO_ENDPOINTS when it is given, lets the base be timed at the fix's
# endpoints before the fix.
set report [open $::env(CHECK_REPORT) w]
if {[info exists ::env(ECO_ENDPOINTS)] && $::env(ECO_ENDPOINTS) ne ""} {
    set channel [open $::env(ECO_ENDPOINTS)]
    set names [split [string trim [read $channel]] \n]
    close $channel
} else {
    # forward through combinational cells to register data pins, macro inputs and output ports
    set block [ord::get_db_block]
    set queue {}
    set starts {}
    set channel [open $::env(ECO_CHANGED_PINS)]
    foreach line [split [string trim [read $channel]] \n] {
        set pin [lindex $line 0]
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "eco endpoints: no instance for $pin"
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {[$iterm isInputSignal]} {
            lappend starts $iterm
        }
        lappend queue $iterm
    }
    close $channel
    set seen [dict create]
    set names {}
    while {[llength $queue]} {
        set iterm [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        if {[$master isSequential] || [$master isBlock]} {
            if {[[$iterm getMTerm] getName] ni {SI SE CLK}} {
                lappend names $name
            }
            continue
        }
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            set net [$output getNet]
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    lappend queue $load
                }
            }
            foreach bterm [$net getBTerms] {
                lappend names [$bterm getName]
            }
        }
    }
    set names [concat [lsort -unique $names] [lmap iterm $starts {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]]
}

proc slack_of {pin kind} {
    set found [get_pins -quiet $pin]
    if {![llength $found]} {
        set found [get_ports -quiet $pin]
    }
    if {![llength $found]} {
        return "absent"
    }
    set value [get_property $found [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
    if {$value eq "INF" || $value > 1e20} {
        return "unconstrained"
    }
    format %.1f $value
}

foreach name $names {
    puts $report [format "%-64s %12s %12s" $name [slack_of $name max] [slack_of $name min]]
}
close $report
puts "eco endpoints: [llength $names]"
