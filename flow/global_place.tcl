source [file join [file dirname [info script]] common.tcl]

open_stage 6_power_grid
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The pin channels between macros get partial blockages, which leave room for the pin escapes. They are taken
# out again after global placement, because the taps and endcaps that stand in them fail the legality check.
set macros [lsort -integer -index 0 [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin]] : [continue]}
}]]
set halo [expr {round($macro_halo * $dbu)}]
set core_top [[$block getCoreArea] yMax]
set blockages {}
set east [lindex $macros 0 1]
foreach macro [lrange $macros 1 end] {
    lassign $macro west_edge east_edge bottom
    if {$west_edge - $east > 2 * $halo} {
        set blockage [odb::dbBlockage_create $block [expr {$east + $halo}] $bottom [expr {$west_edge - $halo}] $core_top]
        $blockage setMaxDensity $channel_blockage_density
        lappend blockages $blockage
    }
    set east [expr {max($east, $east_edge)}]
}
puts "global placement: [llength $blockages] channel blockages at $channel_blockage_density%"

global_placement -timing_driven -routability_driven -density $place_density

foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}

save_stage 7_global_place
