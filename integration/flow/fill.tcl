source [file join [file dirname [info script]] common.tcl]

open_stage 11_detailed_route {SS FF} 1

filler_placement $filler_cells
global_connect
check_placement

save_stage 12_fill
