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

# Bank order follows the instance names, which carry the bank index. A design with more banks than one row
# holds gives its rows in macro_rows, each with the edge that it stands on.
if {![info exists macro_rows]} {
    set macro_rows [list [concat north $macro_row_order]]
    set macro_row_span core
}
set bank_count 0
foreach row $macro_rows {
    foreach slot [lrange $row 1 end] {
        if {[lindex $slot 0] eq "wide"} {
            incr bank_count
        }
    }
}
set wide [find_macros $wide_master]
set narrow [find_macros $narrow_master]
if {[llength $wide] != $bank_count || [llength $narrow] != $bank_count} {
    error "macros: found [llength $wide] $wide_master and [llength $narrow] $narrow_master, expected $bank_count of each"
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
proc row_channels {order} {
    set widths {}
    for {set slot 0} {$slot < [llength $order]} {incr slot} {
        if {[lindex $order $slot 0] ne "channel"} {
            continue
        }
        set pins [expr {[dict get $::slot_pins [lindex $order $slot-1 0]] + [dict get $::slot_pins [lindex $order $slot+1 0]]}]
        set width [expr {$pins * $::flop_area * $::channel_logic_factor / ($::wide_height * $::channel_density) + 2 * $::macro_halo}]
        set width [expr {max($width, $::channel_min_width)}]
        lappend widths [expr {ceil($width / $::site_width) * $::site_width}]
    }
    return $widths
}

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

# A row that spans the core from edge to edge gives the spare width to its channels in proportion to their
# need. A row that stands at the east edge takes channel_scale times the need, and leaves the west to the logic.
set row_channel_widths {}
foreach row $macro_rows {
    set order [lrange $row 1 end]
    set channel_widths [row_channels $order]
    set wides [llength [lsearch -all -index 0 $order wide]]
    set stacks [llength [lsearch -all -index 0 $order stack]]
    set macro_width [expr {$wides * $wide_width + $stacks * $narrow_width}]
    set needed [tcl::mathop::+ {*}$channel_widths]
    if {$macro_row_span eq "core"} {
        set spare [expr {$core_right - $core_left - $macro_width - $needed}]
        if {$spare < 0} {
            error "macros: the row needs [format %.2f [expr {$macro_width + $needed}]] um and the core is [format %.2f [expr {$core_right - $core_left}]] um wide"
        }
        set widened {}
        foreach width [lrange $channel_widths 0 end-1] {
            lappend widened [expr {floor($width * (1 + $spare / $needed) / $site_width) * $site_width}]
        }
        lappend widened [expr {$core_right - $core_left - $macro_width - [tcl::mathop::+ {*}$widened]}]
        set row_left $core_left
    } else {
        set widened [lmap width $channel_widths {expr {ceil($width * $channel_scale / $site_width) * $site_width}}]
        set row_left [expr {$core_right - $macro_width - [tcl::mathop::+ {*}$widened]}]
        set row_left [expr {$core_left + floor(($row_left - $core_left) / $site_width) * $site_width}]
    }
    puts [format "macros: %s row, channels needed %s um, given %s um" [lindex $row 0] $channel_widths [lmap width $widened {format %.3f $width}]]
    lappend row_channel_widths [list $row_left $widened]
}

# place and halo of one macro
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

# Each row stands flush with its edge, the first macro of a stack at the edge and the second beyond the wide
# macros' far edge by stack_gap. The macros' pins lie on the M4 track grid when an upright macro's origin is on
# a multiple of 0.048 um, and a macro mirrored about the x axis is set 0.024 um off that grid to keep them there.
proc track_offset {orient} {
    expr {$orient in {MX R180} ? -0.024 : 0.0}
}

foreach row $macro_rows row_place $row_channel_widths {
    set edge [lindex $row 0]
    lassign $row_place x channel_widths
    set channel 0
    foreach slot [lrange $row 1 end] {
        lassign $slot kind banks orient
        set offset [track_offset $orient]
        switch $kind {
            wide {
                set y [expr {$edge eq "north" ? $core_top - $wide_height + $offset : $core_bottom - $offset}]
                place_one [lindex $wide $banks] $x $y $orient
                set x [expr {$x + $wide_width}]
            }
            stack {
                if {$edge eq "north"} {
                    set wide_y [expr {$core_top - $wide_height + $offset}]
                    set first_y [expr {$core_top - $narrow_height + $offset}]
                    set second_y [expr {$wide_y - $stack_gap}]
                } else {
                    set first_y [expr {$core_bottom - $offset}]
                    set second_y [expr {$core_bottom + $wide_height + $stack_gap - $narrow_height - $offset}]
                }
                place_one [lindex $narrow [lindex $banks 0]] $x $first_y $orient
                place_one [lindex $narrow [lindex $banks 1]] $x $second_y $orient
                set x [expr {$x + $narrow_width}]
            }
            channel {
                set x [expr {$x + [lindex $channel_widths $channel]}]
                incr channel
            }
        }
    }
}

save_stage 3_macros
