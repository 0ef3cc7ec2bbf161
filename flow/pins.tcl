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

# The video pins stay clear of the macro rows, below a row on the north edge and above one on the south edge,
# where the input and output logic is placed.
set band_top [expr {double([[$block getCoreArea] yMax]) / $dbu}]
set band_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set core_middle [expr {($band_top + $band_bottom) / 2}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box yMin] + [$box yMax] > 2 * $core_middle * $dbu} {
            set band_top [expr {min($band_top, double([$box yMin]) / $dbu - $macro_halo)}]
        } else {
            set band_bottom [expr {max($band_bottom, double([$box yMax]) / $dbu + $macro_halo)}]
        }
    }
}
set_io_pin_constraint -pin_names [port_names $west_pin_pattern] -region left:$band_bottom-$band_top -group -order
set_io_pin_constraint -pin_names [port_names $east_pin_pattern] -region right:$band_bottom-$band_top -group -order
place_pins -hor_layers M4 -ver_layers M5

# Rows end at clock_reach from the clock pin by Manhattan distance, each at the distance of its top edge, so that
# every clock sink lies within it. A placement blockage would leave the rows' end and tap cells under it.
if {[info exists clock_reach]} {
    set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
    set clock_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
    set reach [expr {round($clock_reach * $dbu)}]
    set cut 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set limit [expr {$clock_x + $reach - ([$box yMax] - $clock_y)}]
        if {$limit >= [$box xMax]} {
            continue
        }
        set name [$row getName]
        set site [$row getSite]
        lassign [$row getOrigin] x y
        set orient [$row getOrient]
        set step [$row getSpacing]
        set sites [expr {($limit - $x) / $step}]
        odb::dbRow_destroy $row
        if {$sites > 0} {
            odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $step
        }
        incr cut
    }
    puts [format "pins: %d rows end within %.1f um of the clock pin" $cut $clock_reach]
}

save_stage 4_pins
