source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

open_corners 11_global_route 1

detailed_route \
    -output_drc $results_dir/12_route_drc.rpt \
    -droute_end_iter $route_iterations \
    -verbose 1
check_antennas -report_file $results_dir/12_antennas.rpt

save_stage 12_detailed_route
