source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

open_corners 12_detailed_route 1

filler_placement $filler_cells
global_connect
check_placement

save_stage 13_fill
