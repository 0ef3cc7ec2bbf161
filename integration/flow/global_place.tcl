source [file join [file dirname [info script]] common.tcl]

open_stage 5_power_grid

global_placement -timing_driven -routability_driven -density $place_density

save_stage 6_global_place
