# static drop of the flat trial, or of the block alone, fed only at the sign-off's bump points
source flow/settings.tcl
set run $::env(FLAT_IR_RUN)
set out_dir $::env(FLAT_IR_OUT)
set block_design $::env(FLAT_IR_BLOCK_DESIGN)
set top_power [expr {[info exists ::env(FLAT_IR_TOP_POWER)] ? $::env(FLAT_IR_TOP_POWER) : ""}]
set supply_volts {VDD 0.7 VSS 0.0}
set failures {}

proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

proc stop_on_failures {} {
    if {[llength $::failures]} {
        puts "FLAT IR FAIL $::run: [llength $::failures] failures"
        exit 1
    }
}

proc report {text} {
    puts "FLAT IR $text"
    puts $::summary $text
    flush $::summary
}

foreach path [list $::env(FLAT_IR_DEF) $::env(FLAT_IR_INPUTS) $::env(FLAT_IR_BLOCK_POWER) {*}$top_power] {
    if {![file readable $path]} {
        fail "$path is missing"
    }
}
stop_on_failures
source $::env(FLAT_IR_INPUTS)
file mkdir $out_dir
set summary [open $out_dir/$run.rpt w]

# layout
set start [clock seconds]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(FLAT_IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
report "$run: [llength [$block getInsts]] instances read in [expr {[clock seconds] - $start}] s"

# layer resistances
# setRC.tcl gives kohm per um at the layer's minimum width, and kohm per cut. It has nothing for M8 and M9,
# which come from the extraction rules at their minimum width. Their resistance column is in the same unit,
# and agrees with setRC.tcl within 0.2 % on M6 and M7.
set ohms {}
foreach layer [$tech getLayers] {
    if {[$layer getResistance] > 0} {
        dict set ohms [$layer getName] [list [$layer getResistance] "technology LEF"]
    }
}
set handle [open $platform_dir/setRC.tcl]
foreach line [split [read $handle] \n] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+)} $line -> name value] && ![dict exists $ohms $name]} {
        set width [expr {[[$tech findLayer $name] getWidth] / double($dbu)}]
        dict set ohms $name [list [expr {$value * 1000 * $width}] setRC.tcl]
    } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> name value] && ![dict exists $ohms $name]} {
        dict set ohms $name [list [expr {$value * 1000}] setRC.tcl]
    }
}
close $handle
set handle [open $rc_rules]
set metal ""
while {[gets $handle line] >= 0} {
    if {[regexp {^Metal (\d+) RESOVER 0$} $line -> level]} {
        set metal $level
    } elseif {$metal ne "" && [regexp {^DIST count \d+ width (\S+)} $line -> width]} {
        gets $handle line
        set layer [$tech findRoutingLayer $metal]
        if {$layer ne "NULL" && ![dict exists $ohms [$layer getName]]} {
            dict set ohms [$layer getName] [list [expr {[lindex $line 3] * 1000 * $width}] [file tail $rc_rules]]
        }
        set metal ""
    }
}
close $handle
# A sensitivity run can give some values itself, as {layer ohms ...}.
if {[info exists ::env(FLAT_IR_OHMS)]} {
    foreach {name value} $::env(FLAT_IR_OHMS) {
        dict set ohms $name [list $value given]
    }
}
foreach name {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} {
    if {![dict exists $ohms $name]} {
        fail "no resistance for $name"
        continue
    }
    lassign [dict get $ohms $name] value origin
    [$tech findLayer $name] setResistance $value
    set unit [expr {[string match V* $name] ? "ohm per cut" : "ohm per square"}]
    report [format "resistance %s %.4g %s (%s)" $name $value $unit $origin]
}
stop_on_failures

# instance powers
# Each table must name exactly the instances it stands for. The top's table also has each copy as one
# entry of the block's master, which the flat layout replaces by the copy's own cells.
proc read_powers {path} {
    set handle [open $path]
    set columns [split [gets $handle] \t]
    if {$columns ne {instance cell internal_w switching_w leakage_w total_w}} {
        fail "$path: header is '$columns'"
    }
    set powers {}
    set number 1
    while {[gets $handle line] >= 0} {
        incr number
        set fields [split $line \t]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
            fail "$path line $number is not an instance power: '$line'"
            continue
        }
        dict set powers [lindex $fields 0] [list [lindex $fields 1] [lindex $fields 5]]
    }
    close $handle
    return $powers
}

set tables [dict create block [read_powers $::env(FLAT_IR_BLOCK_POWER)]]
set copies {}
if {$top_power ne ""} {
    set top_table {}
    dict for {name entry} [read_powers $top_power] {
        if {[lindex $entry 0] eq $block_design} {
            lappend copies $name
        } else {
            dict set top_table $name $entry
        }
    }
    dict set tables top $top_table
    if {![llength $copies]} {
        fail "$top_power has no entry of $block_design"
    }
    report "entries of $block_design in $top_power, replaced by each copy's own cells: [join $copies {, }]"
}
stop_on_failures

set regions [expr {[llength $copies] ? [concat $copies top] : {block}}]
foreach region $regions {
    set carried($region) 0.0
    set matched($region) 0
    set estimated($region) 0.0
}
set loads {}
set signals {}
set missing {}
set mismatched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set plain [string map {\\ {}} $name]
    set region block
    set key $plain
    if {[llength $copies]} {
        set region top
        set slash [string first / $plain]
        if {$slash > 0 && [lsearch -exact $copies [string range $plain 0 $slash-1]] >= 0} {
            set region [string range $plain 0 $slash-1]
            set key [string range $plain $slash+1 end]
            set box [$inst getBBox]
            if {![info exists outline($region)]} {
                set outline($region) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            lassign $outline($region) left bottom right top
            set outline($region) [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
                [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
        }
    }
    set table [expr {$region eq "top" ? "top" : "block"}]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $signals $master_name]} {
        set has_signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set has_signals 1
            }
        }
        dict set signals $master_name $has_signals
    }
    if {[dict get $signals $master_name]} {
        dict set loads $name $region
    }
    if {![dict exists $tables $table $key]} {
        lappend missing $plain
        continue
    }
    lassign [dict get $tables $table $key] cell watts
    if {$cell ne $master_name} {
        lappend mismatched "$plain ($cell in the table, $master_name in the layout)"
    }
    incr matched($region)
    if {$table eq "block" && [dict exists $macro_mw $master_name]} {
        set extra [expr {[dict get $macro_mw $master_name] / 1000.0}]
        set watts [expr {$watts + $extra}]
        set estimated($region) [expr {$estimated($region) + $extra}]
    }
    set carried($region) [expr {$carried($region) + $watts}]
    if {$watts > 0} {
        set_pdnsim_inst_power -inst $name -power $watts
    }
}
if {[llength $missing]} {
    fail "[llength $missing] instances have no power entry: [join [lrange $missing 0 9] {, }]"
}
if {[llength $mismatched]} {
    fail "[llength $mismatched] instances are of another cell in the power table: [join [lrange $mismatched 0 4] {, }]"
}
foreach region $regions {
    set table [expr {$region eq "top" ? "top" : "block"}]
    set unmatched [expr {[dict size [dict get $tables $table]] - $matched($region)}]
    if {$unmatched} {
        fail "$unmatched entries of the $table power table match no instance of $region"
    }
}

# power carried
set total 0.0
foreach region $regions {
    set total [expr {$total + $carried($region)}]
    set text [format "power %s %.3f mW" $region [expr {$carried($region) * 1e3}]]
    if {$estimated($region) > 0} {
        append text [format " (SRAM estimates %.3f mW of power.macro_mw included)" [expr {$estimated($region) * 1e3}]]
    }
    report $text
}
report [format "power carried %.3f mW, sign-off total %.3f mW" [expr {$total * 1e3}] $recorded_mw]
if {abs($total * 1e3 - $recorded_mw) > 1e-3 * $recorded_mw} {
    fail [format "the layout carries %.3f mW, the sign-off total is %.3f mW" [expr {$total * 1e3}] $recorded_mw]
}
stop_on_failures

# bumps
# Any pin of a supply net would feed it, so the block's and the top's own supply pins are kept as strap metal
# only, and each bump point gets a square pin as wide as the strap under it.
foreach {net volts} $supply_volts {
    set_pdnsim_net_voltage -net $net -voltage $volts
    set supply [$block findNet $net]
    if {$supply eq "NULL"} {
        fail "no net $net"
        continue
    }
    set wire [odb::dbSWire_create $supply ROUTED]
    foreach port [$supply getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set straps {}
    foreach swire [$supply getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict lappend straps [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set port [lindex [$supply getBTerms] 0]
    if {$port eq ""} {
        set port [odb::dbBTerm_create $supply ${net}_source]
    }
    set pin [odb::dbBPin_create $port]
    set count 0
    foreach source $sources {
        lassign $source source_net layer x y
        if {$source_net ne $net} {
            continue
        }
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        set under {}
        foreach strap [expr {[dict exists $straps $layer] ? [dict get $straps $layer] : {}}] {
            lassign $strap left bottom right top
            if {$left <= $x && $x <= $right && $bottom <= $y && $y <= $top} {
                set under $strap
                break
            }
        }
        if {![llength $under]} {
            fail "$net source ($layer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]) lies on no wire of $net"
            continue
        }
        lassign $under left bottom right top
        set width [expr {min($right - $left, $top - $bottom)}]
        set low_x [expr {min(max($x - $width / 2, $left), $right - $width)}]
        set low_y [expr {min(max($y - $width / 2, $bottom), $top - $width)}]
        odb::dbBox_create $pin [$tech findLayer $layer] $low_x $low_y [expr {$low_x + $width}] [expr {$low_y + $width}]
        incr count
    }
    $pin setPlacementStatus FIRM
    report "sources $net: $count points"
}
stop_on_failures

# places
# Top cells inside the span of the copies lie in the channel, the others in the margins.
set span {}
foreach copy $copies {
    if {![llength $span]} {
        set span $outline($copy)
    }
    lassign $outline($copy) left bottom right top
    lassign $span span_left span_bottom span_right span_top
    set span [list [expr {min($left, $span_left)}] [expr {min($bottom, $span_bottom)}] \
        [expr {max($right, $span_right)}] [expr {max($top, $span_top)}]]
}

proc place_of {region x y} {
    if {$region ne "top"} {
        return $region
    }
    lassign $::span left bottom right top
    set x [expr {$x * $::dbu}]
    set y [expr {$y * $::dbu}]
    if {$left < $x && $x < $right && $bottom < $y && $y < $top} {
        return "top, channel"
    }
    return "top, margin"
}

# drop of each rail
foreach {net volts} $supply_volts {
    set start [clock seconds]
    set voltage_file $out_dir/${run}_$net.voltage.csv
    set error_file $out_dir/${run}_$net.errors.rpt
    file delete $voltage_file $error_file
    if {[catch {analyze_power_grid -net $net -voltage_file $voltage_file -error_file $error_file} message]} {
        fail "$net does not analyse: $message"
        continue
    }
    set seconds [expr {[clock seconds] - $start}]

    if {[catch {open $voltage_file} handle]} {
        fail "$net: no voltage file"
        continue
    }
    set columns [split [gets $handle] ,]
    if {$columns ne {Instance Terminal Layer {X location} {Y location} Voltage}} {
        fail "$voltage_file: header is '$columns'"
        close $handle
        continue
    }
    array unset worst
    set seen {}
    set number 1
    while {[gets $handle line] >= 0} {
        incr number
        lassign [split $line ,] instance terminal layer x y voltage
        if {![string is double -strict $voltage] || ![string is double -strict $x] || ![string is double -strict $y]} {
            fail "$voltage_file line $number is not a voltage: '$line'"
            break
        }
        if {![dict exists $loads $instance]} {
            continue
        }
        set region [dict get $loads $instance]
        dict set seen $instance 1
        set drop [expr {abs($voltage - $volts)}]
        if {![info exists worst($region)] || $drop > [lindex $worst($region) 0]} {
            set worst($region) [list $drop [string map {\\ {}} $instance] $x $y]
        }
    }
    close $handle
    if {[dict size $seen] != [dict size $loads]} {
        fail "$net: [expr {[dict size $loads] - [dict size $seen]}] of [dict size $loads] cells have no voltage"
    }
    if {![array size worst]} {
        fail "$net: no cell voltage in $voltage_file"
        continue
    }

    set peak {}
    foreach region $regions {
        if {![info exists worst($region)]} {
            fail "$net: no cell voltage in $region"
            continue
        }
        if {![llength $peak] || [lindex $worst($region) 0] > [lindex $worst($peak) 0]} {
            set peak $region
        }
    }
    if {![llength $peak]} {
        continue
    }
    set rail_volts [dict get $supply_volts VDD]
    foreach region [concat worst $regions] {
        set key [expr {$region eq "worst" ? $peak : $region}]
        if {![info exists worst($key)]} {
            continue
        }
        lassign $worst($key) drop instance x y
        report [format "%s %s %.2f mV %.3f %% at (%.3f, %.3f) in %s, %s" $net $region [expr {$drop * 1e3}] \
            [expr {100 * $drop / $rail_volts}] $x $y [place_of $key $x $y] $instance]
    }
    report "$net sign-off, one level: [dict get $signoff_pct $net] %"
    report "$net analysed in $seconds s"
}
close $summary
stop_on_failures
puts "FLAT IR PASS $run"
