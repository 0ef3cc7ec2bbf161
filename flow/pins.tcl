source [file join [file dirname [info script]] common.tcl]

open_stage 3_macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_names {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    lsort -dictionary $names
}

# A fixed floorplan gives every signal pin the shape, layer and place of its DEF.
set fixed_def [fixed_floorplan_def]
if {$fixed_def ne ""} {
    set fixed [read_fixed_floorplan $fixed_def]
    set scale [expr {double($dbu) / [dict get $fixed dbu]}]
    set fixed_pins [dict get $fixed pins]
    set tech [[ord::get_db] getTech]
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {![dict exists $fixed_pins $name]} {
            error "pins: $name has no pin in $fixed_def"
        }
        lassign [dict get $fixed_pins $name] layer x1 y1 x2 y2 x y orient status
        if {$orient ne "N"} {
            error "pins: $name is turned $orient in $fixed_def"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] \
            [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}] \
            [expr {round(($x + $x2) * $scale)}] [expr {round(($y + $y2) * $scale)}]
        $bpin setPlacementStatus [dict get {FIXED FIRM PLACED PLACED COVER COVER} $status]
        incr count
    }
    if {$count != [dict size $fixed_pins]} {
        error "pins: $count pins placed, $fixed_def has [dict size $fixed_pins]"
    }
    puts "pins: $count pins placed as in $fixed_def"
    save_stage 4_pins
    return
}

# south edge, from the southwest corner eastwards
set south $south_pins
foreach pattern {scan_in* scan_out*} {
    set south [concat $south [port_names $pattern]]
}
set x $clock_pin_offset
foreach name $south {
    place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
}

# The video pins stay below the macro row, where the input and output logic is placed.
set band_top [expr {double([[$block getCoreArea] yMax]) / $dbu}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set band_top [expr {min($band_top, double([[$inst getBBox] yMin]) / $dbu - $macro_halo)}]
    }
}
set band_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set_io_pin_constraint -pin_names [port_names $west_pin_pattern] -region left:$band_bottom-$band_top -group -order
set_io_pin_constraint -pin_names [port_names $east_pin_pattern] -region right:$band_bottom-$band_top -group -order
place_pins -hor_layers M4 -ver_layers M5

save_stage 4_pins
