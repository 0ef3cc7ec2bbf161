set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
source $flow_dir/settings.tcl
# A speed grade's settings, read after the block's and changing only what they name
if {[info exists ::env(FLOW_EXTRA_SETTINGS)] && $::env(FLOW_EXTRA_SETTINGS) ne ""} {
    source $::env(FLOW_EXTRA_SETTINGS)
}
source $flow_dir/fixed_floorplan.tcl

set results_dir $::env(FLOW_RESULTS)
file mkdir $results_dir
set thread_count 4
if {[info exists ::env(FLOW_THREADS)]} {
    set thread_count $::env(FLOW_THREADS)
}
set_thread_count $thread_count

set sdc_file $project_dir/constraints/func.sdc
if {[info exists ::env(FLOW_SDC)]} {
    set sdc_file $::env(FLOW_SDC)
}

proc read_kit {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

proc read_timing_setup {} {
    read_sdc $::sdc_file
    source $::platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_dont_use $::dont_use_cells
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc open_stage {name} {
    read_kit
    read_db $::results_dir/$name.odb
    read_timing_setup
}

proc save_stage {name} {
    write_db $::results_dir/$name.odb
    write_def $::results_dir/$name.def
}

# Hold repair alone may use the hold cells, and it judges their slew at FF only. A hold cell that takes both SRAM
# pins of a shared address net misses the slew limit at SS, so repair_design resizes it, and a second pass with
# plain buffers makes up the delay lost there.
proc repair_hold {} {
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_margin $::hold_margin
    set_dont_use $::hold_cells
    repair_design
    repair_timing -hold -hold_margin $::hold_margin
}

# options that only the router takes, empty in plain OpenROAD
proc tool_options {name} {
    if {[llength [info commands $name]]} {
        return [$name]
    }
    return {}
}
