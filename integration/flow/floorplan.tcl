source [file join [file dirname [info script]] common.tcl]

read_lefs
read_corner_libs SS
read_verilog $::env(FLOW_NETLIST)
link_design $design_name

set db [ord::get_db]
set block [ord::get_db_block]

# block outline from its abstract
set master [$db findMaster $block_master]
set block_width [microns [$master getWidth]]
set block_height [microns [$master getHeight]]
set copies [llength $block_instances]
set channel [expr {$stripe_pitch - $block_height}]
if {$copies > 1 && $channel < 10.0} {
    error "floorplan: a stripe pitch of $stripe_pitch um leaves a channel of [format %.2f $channel] um under the upper copy"
}

# Copies go on a grid of 0.432 um in x and 2.16 um in y, common to the sites, rows and the M4 and M5
# tracks, so that the pins of both copies stay on the top's tracks.
proc on_grid {value step} {
    expr {round($value / $step) * $step}
}
set core_left $core_margin
set core_bottom $core_margin
set block_x [on_grid [expr {$core_left + $west_margin}] 0.432]
set block_y [on_grid [expr {$core_bottom + $south_margin}] 2.16]
set core_width [expr {round(($block_x - $core_left + $block_width + $east_margin) / $site_width) * $site_width}]
set core_height [expr {round(($block_y - $core_bottom + ($copies - 1) * $stripe_pitch + $block_height + $north_margin) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom [expr {$core_left + $core_width}] [expr {$core_bottom + $core_height}]] \
    -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# copies R0 at one x, the first to the south
set halo [expr {round($block_halo * [$block getDbUnitsPerMicron])}]
set y $block_y
foreach inst [block_insts] {
    place_macro -macro_name [$inst getName] -location [list $block_x $y] -orientation R0 -exact
    $inst setHalo $halo $halo $halo $halo
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s at (%.3f, %.3f)" [$inst getName] $block_x $y]
    set y [expr {$y + $stripe_pitch}]
}
puts [format "floorplan: die %.3f x %.3f um, copies %.3f x %.3f um" $die_width $die_height $block_width $block_height]
if {$copies > 1} {
    puts [format "floorplan: channel %.2f um" $channel]
}

read_timing_setup
save_stage 1_floorplan
