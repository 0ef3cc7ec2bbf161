proc open_corners {name tree_built} {
    set ::clock_tree_built $tree_built
    define_corners slow fast
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
    foreach lib $::slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $::fast_libs {
        read_liberty -corner fast $lib
    }
    read_db $::results_dir/$name.odb
    read_timing_setup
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
    foreach corner {slow fast} {
        puts $report [format "%-6s setup %8.1f ps  hold %8.1f ps" $corner \
            [worst_slack $corner max] [worst_slack $corner min]]
    }
    puts $report [format "total negative setup slack %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    close $report
    foreach corner {slow fast} {
        report_clock_latency -clock clk -corner $corner >> $::results_dir/$name.timing.txt
        report_clock_skew -clock clk -corner $corner >> $::results_dir/$name.timing.txt
    }
    puts [exec cat $::results_dir/$name.timing.txt]
}
