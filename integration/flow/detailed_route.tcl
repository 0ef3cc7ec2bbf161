source [file join [file dirname [info script]] common.tcl]

open_stage 10_global_route {SS FF} 1

detailed_route \
    -output_drc $results_dir/11_route_drc.rpt \
    -droute_end_iter $route_iterations \
    -verbose 1

# clock balance and hold on extracted wires, where the router offers them
if {[llength [info commands balance_routed_clocks]]} {
    balance_routed_clocks $rc_rules $clock_max_skew
}
if {[llength [info commands repair_extracted_timing]]} {
    repair_extracted_timing $rc_rules $route_hold_margin
}
check_antennas -report_file $results_dir/11_antennas.rpt

save_stage 11_detailed_route
