lassign $argv top sdc out_dir
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir
set started [clock seconds]

set_thread_count 8

# slow corner libraries
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# the first library sets the units (ps, fF), so a cell library comes before the macros, which are in ns
foreach family {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_LVT_SS_nldm_*.lib*]
}

# flops and clock gates stay LVT, so the SLVT sequential library is never read
foreach family {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_SLVT_SS_nldm_*.lib*]
}

foreach macro {fakeram7_256x256 fakeram7_256x32} {
    read_liberty $lib_dir/$macro.lib
}

# wires
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [list \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram7_256x256.lef \
    $platform/lef/fakeram7_256x32.lef]
source $platform/setRC.tcl

# cell choice
# DFFHQx4, the falling-edge flops and the set/reset flop have no scan twin that the layout flow can swap in,
# so every flop must come out as DFFHQN. ICG cells are barred from new logic but the wrappers' own instances stay.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG*
    DFFHQx4* DFFLQ* DFFASRHQN*
    DHL* DLL*
}

# register handling
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top -ignore_assertions $rtl_files
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

# results
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_checks -path_count 50 > $out_dir/timing.rpt

# counts by flavor
set total 0
set flops 0
set clock_gates 0
set macros 0
set area 0.0
set macro_area 0.0
array set flavor_count {}
array set flavor_area {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    incr total
    set area [expr {$area + $cell_area}]
    if {[string match fakeram7_* $master]} {
        incr macros
        set macro_area [expr {$macro_area + $cell_area}]
        continue
    }
    if {[string match {DFF*} $master] || [string match {SDF*} $master]} {
        incr flops
    }
    if {[string match ICG* $master]} {
        incr clock_gates
    }
    switch -glob -- $master {
        *_ASAP7_75t_SL { set flavor SLVT }
        *_ASAP7_75t_L  { set flavor LVT }
        *_ASAP7_75t_R  { set flavor RVT }
        default        { set flavor other }
    }
    if {![info exists flavor_count($flavor)]} {
        set flavor_count($flavor) 0
        set flavor_area($flavor) 0.0
    }
    incr flavor_count($flavor)
    set flavor_area($flavor) [expr {$flavor_area($flavor) + $cell_area}]
}

set standard_cells [expr {$total - $macros}]
set report [open $out_dir/counts.rpt w]
puts $report [format "%-16s %10d" cells $total]
puts $report [format "%-16s %10d" standard_cells $standard_cells]
puts $report [format "%-16s %10d" macros $macros]
puts $report [format "%-16s %10d" flops $flops]
puts $report [format "%-16s %10d" clock_gates $clock_gates]
puts $report [format "%-16s %10.1f" area_um2 $area]
puts $report [format "%-16s %10.1f" cell_area_um2 [expr {$area - $macro_area}]]
puts $report [format "%-16s %10.1f" macro_area_um2 $macro_area]
foreach flavor [lsort [array names flavor_count]] {
    set share [expr {100.0 * $flavor_count($flavor) / max($standard_cells, 1)}]
    puts $report [format "%-16s %10d %6.1f%% %10.1f um2" $flavor $flavor_count($flavor) $share $flavor_area($flavor)]
}
puts $report [format "%-16s %10d" runtime_s [expr {[clock seconds] - $started}]]
close $report
