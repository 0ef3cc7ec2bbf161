lassign $argv top sdc out_dir block_lib
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir
set started [clock seconds]

# block and copies, those of cup_pair unless the environment names others
set block_master hyannis_cup
set block_copies 2
if {[info exists ::env(PAIR_BLOCK_MASTER)] && $::env(PAIR_BLOCK_MASTER) ne ""} {
    set block_master $::env(PAIR_BLOCK_MASTER)
}
if {[info exists ::env(PAIR_BLOCK_COPIES)] && $::env(PAIR_BLOCK_COPIES) ne ""} {
    set block_copies $::env(PAIR_BLOCK_COPIES)
}

set_thread_count 4

# slow corner libraries
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# cells first for the units, then the block's timing view, which stands for every copy
foreach family {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_LVT_SS_nldm_*.lib*]
}
foreach family {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_SLVT_SS_nldm_*.lib*]
}
read_liberty $block_lib

# wires
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [list \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
source $platform/setRC.tcl

# cell choice, as in the block: every flop a DFFHQN that the layout can swap for its scan twin
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG*
    DFFHQx4* DFFLQ* DFFASRHQN*
    DHL* DLL*
}

# register handling
# Every register stays with its name and polarity, so the sign-off checks pair it with the RTL. The block's
# register policy keep is left out here: it added no register and took the netlist to 1,510 cells, over
# the 1,500 that the planned size allows, against 1,361 without it.
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_rtl -top $top -ignore_assertions $rtl_files
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

# results
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_checks -path_count 50 > $out_dir/timing.rpt

# counts
set total 0
set flops 0
set blocks 0
set area 0.0
set block_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    incr total
    set area [expr {$area + $cell_area}]
    if {$master eq $block_master} {
        incr blocks
        set block_area [expr {$block_area + $cell_area}]
    } elseif {[string match {DFF*} $master]} {
        incr flops
    }
}

set report [open $out_dir/counts.rpt w]
puts $report [format "%-16s %10d" cells $total]
puts $report [format "%-16s %10d" standard_cells [expr {$total - $blocks}]]
puts $report [format "%-16s %10d" blocks $blocks]
puts $report [format "%-16s %10d" flops $flops]
puts $report [format "%-16s %10.1f" cell_area_um2 [expr {$area - $block_area}]]
puts $report [format "%-16s %10d" runtime_s [expr {[clock seconds] - $started}]]
close $report

if {$blocks != $block_copies} {
    error "synthesis: the netlist holds $blocks $block_master instances, not $block_copies"
}
