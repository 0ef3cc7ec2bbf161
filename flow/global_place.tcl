source [file join [file dirname [info script]] common.tcl]

open_stage 6_power_grid
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The pin channels between macros get partial blockages, which leave room for the pin escapes. They are taken
# out again after global placement, because the taps and endcaps that stand in them fail the legality check.
# A row on the north edge has its channels from the lower macro edge up to the core's edge, and one on the
# south edge from the core's edge up to the upper macro edge.
set core_area [$block getCoreArea]
set core_top [$core_area yMax]
set core_bottom [$core_area yMin]
set core_middle [expr {($core_top + $core_bottom) / 2}]
set halo [expr {round($macro_halo * $dbu)}]
set blockages {}
foreach edge {north south} {
    set macros [lsort -integer -index 0 [lmap inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {([$box yMin] + [$box yMax] > 2 * $core_middle) != ($edge eq "north")} {
            continue
        }
        list [$box xMin] [$box xMax] [$box yMin] [$box yMax]
    }]]
    if {![llength $macros]} {
        continue
    }
    set east [lindex $macros 0 1]
    foreach macro [lrange $macros 1 end] {
        lassign $macro west_edge east_edge bottom top
        if {$west_edge - $east > 2 * $halo} {
            if {$edge eq "north"} {
                set blockage [odb::dbBlockage_create $block [expr {$east + $halo}] $bottom [expr {$west_edge - $halo}] $core_top]
            } else {
                set blockage [odb::dbBlockage_create $block [expr {$east + $halo}] $core_bottom [expr {$west_edge - $halo}] $top]
            }
            $blockage setMaxDensity $channel_blockage_density
            lappend blockages $blockage
        }
        set east [expr {max($east, $east_edge)}]
    }
}
puts "global placement: [llength $blockages] channel blockages at $channel_blockage_density%"

global_placement -timing_driven -routability_driven -density $place_density

foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}

save_stage 7_global_place
