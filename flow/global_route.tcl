source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/sram_clock.tcl

open_corners 10_clock_tree 1

set_global_routing_layer_adjustment M2-M7 $route_layer_adjustment
global_route -congestion_report_file $results_dir/11_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners 11_global_route_first

# SRAM clock buffers on routed estimates
global_route -start_incremental
size_sram_clocks

# repair on routed estimates
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
global_route -end_incremental
check_placement
global_connect

estimate_parasitics -global_routing
report_corners 11_global_route

save_stage 11_global_route
