source [file join [file dirname [info script]] common.tcl]

open_stage 4_taps
set block [ord::get_db_block]

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M9 supply pins of a copy, as {net left right bottom top} by x. The abstract gives each strap as its full
# length and two short end pieces, which are merged into one pin.
proc supply_pins {inst} {
    set spans [dict create]
    set transform [odb::dbTransform]
    $transform setOrient [$inst getOrient]
    $transform setOffset [$inst getOrigin]
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M9"} {
                    continue
                }
                set rect [$box getBox]
                $transform apply $rect
                set key [list [$mterm getName] [microns [$rect xMin]] [microns [$rect xMax]]]
                set bottom [microns [$rect yMin]]
                set top [microns [$rect yMax]]
                if {[dict exists $spans $key]} {
                    lassign [dict get $spans $key] low high
                    set bottom [expr {min($bottom, $low)}]
                    set top [expr {max($top, $high)}]
                }
                dict set spans $key [list $bottom $top]
            }
        }
    }
    set pins [lmap {key span} $spans {concat $key $span}]
    lsort -real -index 1 $pins
}

# The top's M9 straps continue the copies' own M9 pins, so their width, pitch and offset are read from
# the lower copy and must hold for the upper one too.
set lower [lindex [block_insts] 0]
set pins [supply_pins $lower]
lassign [lindex $pins 0] first_net first_left first_right
set strap_width [expr {$first_right - $first_left}]
if {abs($strap_width - $upper_width) > 0.001} {
    error "grid: the copies' M9 pins are [format %.3f $strap_width] um wide, the grid's straps $upper_width um"
}
set core_left [microns [[$block getCoreArea] xMin]]
foreach net {VDD VSS} {
    set lefts [lmap pin $pins {expr {[lindex $pin 0] eq $net ? [lindex $pin 1] : [continue]}}]
    foreach left [lrange $lefts 0 end-1] next [lrange $lefts 1 end] {
        if {abs($next - $left - $upper_pitch) > 0.001} {
            error "grid: $net pins of [$lower getName] at $left and $next um are not $upper_pitch um apart"
        }
    }
}
foreach upper [lrange [block_insts] 1 end] {
    if {[lsort [lmap pin [supply_pins $upper] {lrange $pin 0 2}]] ne [lsort [lmap pin $pins {lrange $pin 0 2}]]} {
        error "grid: the M9 pins of [$upper getName] do not lie on those of [$lower getName]"
    }
}
set starts_with [expr {$first_net eq "VDD" ? "POWER" : "GROUND"}]
set m9_offset [expr {fmod(($first_left + $first_right) / 2 - $core_left, $upper_pitch)}]
puts [format "grid: M9 straps from %s at %.3f um from the core edge, every %.2f um" $first_net $m9_offset $upper_pitch]

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with $starts_with
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M8 -width $upper_width -spacing $upper_width -pitch $upper_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $upper_width -spacing $upper_width -pitch $upper_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# cut pitches and short M5 to M8 stacks as in the block, for the kit's cut spacing and M6 pad height
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $via_stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

# The core grid stops short of the copies, so each of its M9 straps is carried across a copy exactly on
# the copy's own pin of that net, up to the next piece of the strap beyond it.
proc strap_pieces {net layer left right} {
    set pieces {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer && [$box xMin] == $left && [$box xMax] == $right} {
                lappend pieces [list [$box yMin] [$box yMax]]
            }
        }
    }
    return $pieces
}

set dbu [$block getDbUnitsPerMicron]
set m9 [[[ord::get_db] getTech] findLayer M9]
set bridges 0
foreach inst [block_insts] {
    foreach pin [supply_pins $inst] {
        lassign [lmap value [lrange $pin 1 end] {expr {round($value * $dbu)}}] left right bottom top
        set net [$block findNet [lindex $pin 0]]
        set pieces [strap_pieces [lindex $pin 0] M9 $left $right]
        set below [lmap piece $pieces {expr {[lindex $piece 1] <= $bottom ? [lindex $piece 1] : [continue]}}]
        set above [lmap piece $pieces {expr {[lindex $piece 0] >= $top ? [lindex $piece 0] : [continue]}}]
        if {![llength $below] && ![llength $above]} {
            error "grid: no core strap of [lindex $pin 0] meets the pin of [$inst getName] at [lindex $pin 1] um"
        }
        set low [expr {[llength $below] ? [tcl::mathfunc::max {*}$below] : $bottom}]
        set high [expr {[llength $above] ? [tcl::mathfunc::min {*}$above] : $top}]
        odb::dbSBox_create [odb::dbSWire_create $net ROUTED] $m9 $left $low $right $high STRIPE
        incr bridges
    }
}
puts "grid: $bridges M9 straps carried across the copies"

# Over a copy the top may hold only its M9 straps, and each of them on a pin of its own net.
set intruders {}
foreach inst [block_insts] {
    set outline [$inst getBBox]
    set pins [supply_pins $inst]
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box xMax] <= [$outline xMin] || [$box xMin] >= [$outline xMax] ||
                    [$box yMax] <= [$outline yMin] || [$box yMin] >= [$outline yMax]} {
                    continue
                }
                set layer [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}]
                set on_pin 0
                foreach pin $pins {
                    if {$layer eq "M9" && [lindex $pin 0] eq $net &&
                        abs([microns [$box xMin]] - [lindex $pin 1]) < 0.001 && abs([microns [$box xMax]] - [lindex $pin 2]) < 0.001} {
                        set on_pin 1
                    }
                }
                if {!$on_pin} {
                    lappend intruders [format "%s %s (%.3f %.3f %.3f %.3f)" $net $layer \
                        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
                }
            }
        }
    }
}
if {[llength $intruders]} {
    error "grid: [llength $intruders] supply shapes of the top lie over a copy: [join [lrange $intruders 0 9] {, }]"
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 5_power_grid
