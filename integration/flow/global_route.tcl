source [file join [file dirname [info script]] common.tcl]
source $flow_dir/clock_report.tcl

open_stage 9_clock_tree {SS FF} 1

set_global_routing_layer_adjustment M2-M7 $route_layer_adjustment
global_route -congestion_report_file $results_dir/10_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners 10_global_route_first

# repair on routed estimates
global_route -start_incremental
repair_design {*}[tool_options repair_design_options]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}[tool_options hold_repair_options]
detailed_placement
global_route -end_incremental
check_placement
global_connect

estimate_parasitics -global_routing
report_corners 10_global_route
report_clock_arrivals 10_global_route

save_stage 10_global_route
