set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname [file dirname $flow_dir]]
source $flow_dir/settings.tcl

set results_dir $::env(FLOW_RESULTS)
file mkdir $results_dir
set thread_count 4
if {[info exists ::env(FLOW_THREADS)]} {
    set thread_count [expr {min($::env(FLOW_THREADS), 4)}]
}
set_thread_count $thread_count

set sdc_file $project_dir/integration/constraints/func.sdc
if {[info exists ::env(FLOW_SDC)]} {
    set sdc_file $::env(FLOW_SDC)
}

proc read_lefs {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs [list $::block_lef]] {
        read_lef $lef
    }
}

# Corners are SS for setup and FF for hold, each with the block's own view of that corner.
proc read_corner_libs {corners} {
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib [concat [cell_libs $corner] [list [dict get $::block_libs $corner]]] {
                read_liberty -corner $corner $lib
            }
        }
    } else {
        foreach lib [concat [cell_libs $corners] [list [dict get $::block_libs $corners]]] {
            read_liberty $lib
        }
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

proc open_stage {name {corners SS} {tree_built 0}} {
    set ::clock_tree_built $tree_built
    read_lefs
    read_corner_libs $corners
    read_db $::results_dir/$name.odb
    read_timing_setup
}

proc save_stage {name} {
    write_db $::results_dir/$name.odb
    write_def $::results_dir/$name.def
}

# options that only the router takes, empty in plain OpenROAD
proc tool_options {name} {
    if {[llength [info commands $name]]} {
        return [$name]
    }
    return {}
}

proc block_insts {} {
    set found {}
    foreach name $::block_instances {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $::block_master} {
            error "no $::block_master instance $name in the netlist"
        }
        lappend found $inst
    }
    return $found
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc worst_slack {corner delay} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack]
    if {![llength $paths]} {
        error "report: no timed path at corner $corner"
    }
    tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]
}

proc report_corners {name} {
    set report [open $::results_dir/$name.timing.txt w]
    foreach corner {SS FF} {
        puts $report [format "%-3s setup %8.1f ps  hold %8.1f ps" $corner \
            [worst_slack $corner max] [worst_slack $corner min]]
    }
    puts $report [format "total negative setup slack %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    close $report
    puts [exec cat $::results_dir/$name.timing.txt]
}
