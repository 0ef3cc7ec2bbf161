source [file join [file dirname [info script]] common.tcl]
source $flow_dir/clock_report.tcl

open_stage 10_global_route {SS FF} 1
set block [ord::get_db_block]

detailed_route \
    -output_drc $results_dir/11_route_drc.rpt \
    -droute_end_iter $route_iterations \
    -verbose 1

# clock balance on extracted wires, where the router offers it
if {[llength [info commands balance_routed_clocks]]} {
    balance_routed_clocks $rc_rules $clock_max_skew
}

proc time_extracted {} {
    extract_parasitics -ext_model_file $::rc_rules
    write_spef $::results_dir/11_balance.spef
    read_spef $::results_dir/11_balance.spef
}

# clock nets that reach a slice's flops, each of which must reach that slice alone
proc leaf_nets {slice} {
    set nets {}
    foreach pin [get_pins $slice.*/CLK] {
        lappend nets [get_full_name [get_nets -of_objects $pin]]
    }
    set nets [lsort -unique $nets]
    foreach net $nets {
        foreach load [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
            if {![string match $slice.* [get_full_name [get_cells -of_objects $load]]]} {
                error "clock balance: $net reaches [get_full_name $load] beside $slice"
            }
        }
    }
    return $nets
}

# The tree is built on estimates, and routing can leave a slice early against its copy. Each slice that
# is early by more than the tolerance gets one delay buffer on every one of its leaf clock nets a round,
# which keeps the skew inside the slice, and the nets that this changes are routed again.
time_extracted
for {set round 1} {$round <= $balance_rounds} {incr round} {
    set arrivals [clock_arrivals SS]
    set early {}
    foreach slice $slices {
        set offset [slice_offset $arrivals $slice]
        puts [format "clock balance: round %d, %s %+.1f ps against %s" $round $slice $offset [slice_copy $slice]]
        if {$offset < -$balance_tolerance} {
            foreach net [leaf_nets $slice] {
                dict set early $net $slice
            }
        }
    }
    if {![dict size $early]} {
        break
    }

    global_route -start_incremental
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [$inst getLocation]
    }
    dict for {net slice} $early {
        set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
        set box [[$block findInst [get_full_name [get_cells -of_objects $driver]]] getBBox]
        set location [list [microns [$box xMin]] [microns [$box yMin]]]
        insert_buffer -buffer_cell $clock_delay_buffer -net $net -location $location \
            -buffer_name ${slice}_clock_delay -net_name ${slice}_clock_delayed
    }
    detailed_placement
    global_connect

    # nets of new and moved cells lose their wires and are routed again
    set touched {}
    foreach inst [$block getInsts] {
        if {![dict exists $places [$inst getName]] || [dict get $places [$inst getName]] ne [$inst getLocation]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] $net
                }
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $results_dir/11_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
    puts "clock balance: round $round, [dict size $early] leaf nets delayed, [dict size $touched] nets routed again"
    time_extracted
}

# The port budgets count from the registers' mean arrival, so the constraints are read again on
# extracted wires before hold is mended, and the parasitics after them, which the loads of the
# constraints would otherwise leave out of date.
extract_parasitics -ext_model_file $rc_rules
write_spef $results_dir/11_balance.spef
read_sdc $sdc_file
read_spef $results_dir/11_balance.spef

# hold on extracted wires, where the router offers it
if {[llength [info commands repair_extracted_timing]]} {
    repair_extracted_timing $rc_rules $hold_margin
}
check_antennas -report_file $results_dir/11_antennas.rpt

save_stage 11_detailed_route
