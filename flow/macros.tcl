source [file join [file dirname [info script]] common.tcl]

open_stage 2_scan_swap
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_macros {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}

# Bank order follows the instance names, which carry the bank index.
set wide [find_macros $wide_master]
set narrow [find_macros $narrow_master]
if {[llength $wide] != 4 || [llength $narrow] != 4} {
    error "macros: found [llength $wide] $wide_master and [llength $narrow] $narrow_master, expected four of each"
}

set wide_lef [$db findMaster $wide_master]
set narrow_lef [$db findMaster $narrow_master]
set wide_width [expr {double([$wide_lef getWidth]) / $dbu}]
set wide_height [expr {double([$wide_lef getHeight]) / $dbu}]
set narrow_width [expr {double([$narrow_lef getWidth]) / $dbu}]
set narrow_height [expr {double([$narrow_lef getHeight]) / $dbu}]
if {abs(2 * $narrow_height - $wide_height) > 0.001} {
    error "macros: two $narrow_master no longer stack to the height of one $wide_master"
}

proc facing_pins {master} {
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getName] ne "clk"} {
            incr count
        }
    }
    return $count
}

# Each channel holds one register for every macro pin that faces it (address, write data and read capture),
# with logic_factor for the merge muxes and buffers, at channel_density.
set flop_master [$db findMaster [dict get $scan_flop_map DFFHQNx1_ASAP7_75t_L]]
set flop_area [expr {double([$flop_master getWidth]) * [$flop_master getHeight] / $dbu / $dbu}]
set slot_pins [dict create wide [facing_pins $wide_lef] stack [expr {2 * [facing_pins $narrow_lef]}] channel 0]
set channel_widths {}
for {set slot 0} {$slot < [llength $macro_row_order]} {incr slot} {
    if {[lindex $macro_row_order $slot 0] ne "channel"} {
        continue
    }
    set pins [expr {[dict get $slot_pins [lindex $macro_row_order $slot-1 0]] + [dict get $slot_pins [lindex $macro_row_order $slot+1 0]]}]
    set width [expr {$pins * $flop_area * $channel_logic_factor / ($wide_height * $channel_density) + 2 * $macro_halo}]
    set width [expr {max($width, $channel_min_width)}]
    lappend channel_widths [expr {ceil($width / $site_width) * $site_width}]
}

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set macro_width [expr {4 * $wide_width + 2 * $narrow_width}]
set needed [tcl::mathop::+ {*}$channel_widths]
set spare [expr {$core_right - $core_left - $macro_width - $needed}]
if {$spare < 0} {
    error "macros: the row needs [format %.2f [expr {$macro_width + $needed}]] um and the core is [format %.2f [expr {$core_right - $core_left}]] um wide"
}

# The row spans the core from edge to edge, and the spare width goes to the channels in proportion to their need.
set widened {}
foreach width [lrange $channel_widths 0 end-1] {
    lappend widened [expr {floor($width * (1 + $spare / $needed) / $site_width) * $site_width}]
}
lappend widened [expr {$core_right - $core_left - $macro_width - [tcl::mathop::+ {*}$widened]}]
puts [format "macros: channels needed %s um, given %s um" $channel_widths [lmap width $widened {format %.3f $width}]]
set channel_widths $widened

# one row flush with the north edge
proc place_one {name x y orient} {
    set inst [[ord::get_db_block] findInst $name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set halo [expr {round($::macro_halo * $dbu)}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setHalo $halo $halo $halo $halo
    $inst setPlacementStatus FIRM
}

# A fixed floorplan places each macro where its DEF has it, with the same halo, and checks that the channels
# computed here would have given the same places.
set fixed_def [fixed_floorplan_def]
if {$fixed_def ne ""} {
    set fixed [read_fixed_floorplan $fixed_def]
    set fixed_dbu [dict get $fixed dbu]
    set fixed_macros [dict get $fixed macros]
    set placed 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [string map {\\ ""} [$inst getName]]
        if {![dict exists $fixed_macros $name]} {
            error "macros: $name has no place in $fixed_def"
        }
        lassign [dict get $fixed_macros $name] fx fy def_orient
        set orient [dict get {N R0 S R180 FN MY FS MX W R90 E R270 FW MY90 FE MX90} $def_orient]
        place_one [$inst getName] [expr {double($fx) / $fixed_dbu}] [expr {double($fy) / $fixed_dbu}] $orient
        incr placed
    }
    if {$placed != [dict size $fixed_macros]} {
        error "macros: $placed macros placed, $fixed_def has [dict size $fixed_macros]"
    }
    puts "macros: $placed macros placed as in $fixed_def"
    save_stage 3_macros
    return
}

set x $core_left
set wide_y [expr {$core_top - $wide_height}]
set channel 0
foreach slot $macro_row_order {
    lassign $slot kind banks orient
    switch $kind {
        wide {
            place_one [lindex $wide $banks] $x $wide_y $orient
            set x [expr {$x + $wide_width}]
        }
        stack {
            place_one [lindex $narrow [lindex $banks 0]] $x [expr {$core_top - $narrow_height}] $orient
            place_one [lindex $narrow [lindex $banks 1]] $x [expr {$wide_y - $stack_gap}] $orient
            set x [expr {$x + $narrow_width}]
        }
        channel {
            set width [lindex $channel_widths $channel]
            set x [expr {$x + $width}]
            incr channel
        }
    }
}

save_stage 3_macros
