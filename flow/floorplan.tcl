source [file join [file dirname [info script]] common.tcl]

read_kit
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)

set db [ord::get_db]
set block [ord::get_db_block]

# cell and macro area after the scan swap
proc master_area {master} {
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

set cell_area 0.0
set macro_area 0.0
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set name [$master getName]
    if {[dict exists $scan_flop_map $name] && ![string match $sync_first_stage_pattern [$inst getName]]} {
        set master [$db findMaster [dict get $scan_flop_map $name]]
        incr swapped
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# The taps depend on the core, so their area is estimated from a first core and the core is then sized again.
set tap_area_each [master_area [$db findMaster $tap_master]]
set tap_area 0.0
for {set pass 0} {$pass < 3} {incr pass} {
    set total_area [expr {$cell_area + $macro_area + $tap_area}]
    set core_area [expr {$total_area / ($target_utilization / 100.0)}]
    set ideal_height [expr {sqrt($core_area / $aspect_ratio)}]
    set ideal_width [expr {$ideal_height * $aspect_ratio}]
    set rows [expr {round($ideal_height / $row_height)}]
    set taps_per_row [expr {ceil($ideal_width / (2.0 * $tap_distance)) + 2}]
    set tap_area [expr {$rows * $taps_per_row * $tap_area_each}]
}

# Core height is a whole multiple of core_step, which keeps the north edge on both the row grid and the M4
# track grid, so macros set flush against it land on track. The width then takes the best site count.
set best {}
foreach height [list \
        [expr {floor($ideal_height / $core_step) * $core_step}] \
        [expr {ceil($ideal_height / $core_step) * $core_step}]] {
    set low_sites [expr {int(floor($height * $aspect_ratio / $site_width)) - 20}]
    for {set sites $low_sites} {$sites < $low_sites + 200} {incr sites} {
        set width [expr {$sites * $site_width}]
        set utilization [expr {100.0 * $total_area / ($width * $height)}]
        set aspect [expr {$width / $height}]
        set miss [expr {max(abs($utilization - $target_utilization), abs($aspect - $aspect_ratio) * 50.0)}]
        if {$best eq "" || $miss < [lindex $best 0]} {
            set best [list $miss $width $height $utilization $aspect]
        }
    }
}
lassign $best miss core_width core_height utilization aspect

puts [format "floorplan: cells %.1f um2 (%d flops as scan), taps %.1f um2, macros %.1f um2" \
    $cell_area $swapped $tap_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um, utilization %.2f%%, aspect %.3f" \
    $core_width $core_height $utilization $aspect]

set die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]]
set core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# A fixed floorplan keeps the die and core of its DEF, and the utilization is that of this netlist in them.
set fixed_def [fixed_floorplan_def]
if {$fixed_def ne ""} {
    set fixed [read_fixed_floorplan $fixed_def]
    set fixed_dbu [dict get $fixed dbu]
    set die_area [lmap value [dict get $fixed die] {expr {double($value) / $fixed_dbu}}]
    set core_area [lmap value [dict get $fixed core] {expr {double($value) / $fixed_dbu}}]
    lassign $core_area x1 y1 x2 y2
    set core_width [expr {$x2 - $x1}]
    set core_height [expr {$y2 - $y1}]
    set rows [expr {round($core_height / $row_height)}]
    set taps_per_row [expr {ceil($core_width / (2.0 * $tap_distance)) + 2}]
    set tap_area [expr {$rows * $taps_per_row * $tap_area_each}]
    set total_area [expr {$cell_area + $macro_area + $tap_area}]
    set utilization [expr {100.0 * $total_area / ($core_width * $core_height)}]
    puts [format "floorplan: die and core fixed by %s" $fixed_def]
    puts [format "floorplan: cells %.1f um2 (%d flops as scan), taps %.1f um2 (estimate), macros %.1f um2" \
        $cell_area $swapped $tap_area $macro_area]
    puts [format "floorplan: core %.3f x %.3f um, utilization %.2f%%" $core_width $core_height $utilization]
}

initialize_floorplan -die_area $die_area -core_area $core_area -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
read_timing_setup

save_stage 1_floorplan
