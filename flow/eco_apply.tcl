source [file join [file dirname [info script]] common.tcl]

read_kit
read_db $::env(ECO_BASE)
read_timing_setup
set block [ord::get_db_block]

proc fail {message} {
    error "eco: $message"
}

proc spare {inst} {
    string match ${::spare_prefix}* [$inst getName]
}

# Names may come as the database holds them or as the netlist writes them, with a leading backslash or
# escaped brackets, so each form is tried in turn.
proc name_forms {name} {
    set plain [string map {\\[ [ \\] ]} [regsub {^\\} $name {}]]
    list $name [regsub {^\\} $name {}] $plain [string map {[ \\[ ] \\]} $plain]
}

proc find_inst {name} {
    foreach form [name_forms $name] {
        set inst [$::block findInst $form]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    fail "no instance $name"
}

proc find_net {name} {
    foreach form [name_forms $name] {
        set net [$::block findNet $form]
        if {$net ne "NULL"} {
            return $net
        }
    }
    return NULL
}

proc find_pin {inst_name pin_name} {
    set inst [find_inst $inst_name]
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        fail "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin_name"
    }
    if {[$iterm getSigType] in {POWER GROUND}} {
        fail "[$inst getName]/$pin_name is a supply pin"
    }
    return $iterm
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_name {net} {
    expr {$net eq "NULL" ? "-" : [$net getName]}
}

# patch
set patch_file $::env(ECO_PATCH)
set channel [open $patch_file]
set edits {}
set line_number 0
foreach line [split [read $channel] \n] {
    incr line_number
    set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
    if {![llength $words]} {
        continue
    }
    set where "$patch_file:$line_number"
    switch -- [lindex $words 0] {
        connect {
            if {[llength $words] != 4} {
                fail "$where: connect takes INST PIN NET"
            }
        }
        disconnect {
            if {[llength $words] != 3} {
                fail "$where: disconnect takes INST PIN"
            }
        }
        default {
            fail "$where: unknown edit [lindex $words 0]"
        }
    }
    lappend edits [list $where {*}$words]
}
close $channel
if {![llength $edits]} {
    fail "$patch_file holds no edit"
}

# Every target is resolved on the base database before the first edit, so @INST/PIN always means the net of
# the pin before the patch.
set resolved {}
set new_nets {}
foreach edit $edits {
    lassign $edit where command inst_name pin_name target
    set iterm [find_pin $inst_name $pin_name]
    set net NULL
    if {$command eq "connect"} {
        if {[string index $target 0] eq "@"} {
            if {![regexp {^@(.+)/([^/]+)$} $target -> ref_inst ref_pin]} {
                fail "$where: $target is not @INST/PIN"
            }
            set net [[find_pin $ref_inst $ref_pin] getNet]
            if {$net eq "NULL"} {
                fail "$where: $target is on no net"
            }
        } else {
            set net [find_net $target]
            if {$net eq "NULL"} {
                if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $target]} {
                    fail "$where: a new net needs a plain name, not $target"
                }
                if {$target ni $new_nets} {
                    lappend new_nets $target
                }
            }
        }
        if {$net ne "NULL" && ([$net isSpecial] || [$net getSigType] in {POWER GROUND})} {
            fail "$where: [$net getName] is a supply or special net"
        }
    }
    lappend resolved [list $where $command $iterm $net $target]
}

foreach name $new_nets {
    odb::dbNet_create $block $name
    puts "eco: new net $name"
}

# edits
# Spare cells and their tie nets are dont_touch, which refuses a new connection, so the flag is lifted for each
# edit and set again after it.
set changed_nets {}
set base_nets [dict create]
foreach edit $resolved {
    lassign $edit where command iterm net target
    if {$command eq "connect" && $net eq "NULL"} {
        set net [$block findNet $target]
    }
    set inst [$iterm getInst]
    set old_net [$iterm getNet]
    if {![dict exists $base_nets $iterm]} {
        dict set base_nets $iterm [net_name $old_net]
    }
    set held {}
    foreach object [list $inst $old_net $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old_net ne "NULL"} {
        $iterm disconnect
        lappend changed_nets [$old_net getName]
    }
    if {$command eq "connect"} {
        $iterm connect $net
        lappend changed_nets [$net getName]
    }
    foreach object $held {
        $object setDoNotTouch 1
    }
}
set changed_nets [lsort -unique $changed_nets]

# checks
set faults {}
set pin_changes {}
dict for {iterm base_net} $base_nets {
    if {[$iterm getNet] eq "NULL" && ![spare [$iterm getInst]]} {
        lappend faults "[pin_name $iterm] of a cell that is no spare is left on no net"
    }
    lappend pin_changes [format "%-60s %-30s -> %s" [pin_name $iterm] $base_net [net_name [$iterm getNet]]]
}
foreach name $changed_nets {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers > 1} {
        lappend faults "net $name has $drivers drivers"
    }
    if {$drivers == 0 && $loads > 0} {
        lappend faults "net $name has loads but no driver"
    }
}
if {[llength $faults]} {
    puts [join [lmap fault $faults {string cat "eco: FAIL " $fault}] \n]
    fail "the patch leaves [llength $faults] faults"
}

# wires of the changed nets
foreach name $changed_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# dont_touch does not pass through DEF, so the held cells and nets are listed for the final session.
set channel [open $results_dir/dont_touch.txt w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $channel "inst [$inst getName]"
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        puts $channel "net [$net getName]"
    }
}
close $channel

set channel [open $results_dir/changed_nets.txt w]
puts $channel [join $changed_nets \n]
close $channel
set channel [open $results_dir/changed_pins.txt w]
puts $channel [join $pin_changes \n]
close $channel
puts "eco: [llength $pin_changes] pins changed"
puts [join $pin_changes \n]
puts "eco: [llength $changed_nets] nets changed"
puts [join $changed_nets \n]

write_db $results_dir/patched.odb
write_def $results_dir/patched.def
write_verilog $results_dir/patched.v
