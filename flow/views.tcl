source [file join [file dirname [info script]] common.tcl]

# One corner a session, because with both loaded the fast model takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set libs [dict get [dict create slow $slow_libs fast $fast_libs] $corner]
set views_dir $results_dir/views
file mkdir $views_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $libs {
    read_liberty $lib
}
read_db $results_dir/14_final.odb
set ::clock_tree_built 1

# The model must not carry the constraints' port driver, which would enter every arc, so the
# constraints are read here with set_driving_cell ignored.
rename set_driving_cell constraint_driving_cell
proc set_driving_cell {args} {}
read_timing_setup
rename set_driving_cell {}
rename constraint_driving_cell set_driving_cell
read_spef $results_dir/14_final.spef

write_timing_model -library_name hyannis_cup_$corner -cell_name hyannis_cup $views_dir/hyannis_cup_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/hyannis_cup.lef
    write_sdc $views_dir/hyannis_cup.sdc
    file copy -force $results_dir/14_final.v $views_dir/hyannis_cup.v
    file copy -force $results_dir/14_final.spef $views_dir/hyannis_cup.spef
    file copy -force $results_dir/14_final.gds $views_dir/hyannis_cup.gds
}
