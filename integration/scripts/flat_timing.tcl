# one mode and one corner of a trial, flat or with the copies as their Liberty views
set view $::env(FLAT_VIEW)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# top and copies, each copy with the slices in front of it and behind it
set design $::env(FLAT_DESIGN)
set block_master $::env(FLAT_BLOCK_MASTER)
set copies $::env(FLAT_COPIES)
set block_instances [lmap {name input output} $copies {set name}]
file mkdir $out_dir
set failures {}

proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

# Setup is judged at SS and hold at FF, each corner in a session of its own. With both corners loaded
# the timer takes the FF pin capacitances from the SS libraries, and every FF delay comes out fast.
set checks {SS {max setup} FF {min hold}}
if {![dict exists $checks $corner]} {
    fail "FLAT_CORNER is '$corner', not one of [dict keys $checks]"
    puts "FLAT TIMING FAIL $view $mode $corner: [llength $failures] failures"
    exit 1
}
lassign [dict get $checks $corner] path_delay check
set run ${view}_${mode}_$corner

# libraries
define_corners $corner
foreach vt {L SL} {
    foreach library [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
            OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
            SEQ_${vt}VT_${corner}_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$library
    }
}
if {$view eq "flat"} {
    read_liberty $lib_dir/fakeram7_256x256.lib
    read_liberty $lib_dir/fakeram7_256x32.lib
} else {
    read_liberty $::env(FLAT_BLOCK_LIB_$corner)
}

# netlists
if {$view eq "flat"} {
    read_verilog $::env(FLAT_BLOCK_NETLIST)
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $design

# Each copy must be linked to its netlist in the flat run, and be the Liberty cell in the other.
foreach name $block_instances {
    set inst [get_cells -quiet $name]
    if {![llength $inst]} {
        fail "$name: no such instance"
    } elseif {$view eq "flat" && (![get_property $inst is_hierarchical] || ![llength [get_cells -quiet $name/*]])} {
        fail "$name: not linked to the block's netlist"
    } elseif {$view ne "flat" && [get_property $inst ref_name] ne $block_master} {
        fail "$name: not the block's Liberty cell"
    }
}

# Cells without a library are the fill and taps, which have no timing. Any other fails.
set unlinked {}
foreach inst [get_cells -hierarchical -quiet *] {
    if {![get_property $inst is_hierarchical] && [get_property $inst liberty_cell] eq ""} {
        set master [get_property $inst ref_name]
        if {![string match FILLER* $master] && ![string match TAPCELL* $master] && ![string match DECAP* $master]} {
            lappend unlinked [get_full_name $inst]
        }
    }
}
if {[llength $unlinked]} {
    fail "[llength $unlinked] cells have no library: [join [lrange $unlinked 0 9] {, }]"
}

# parasitics, the top's and each copy's under its instance
# The kit has one set of extraction rules, so each file serves both corners.
read_spef $::env(FLAT_TOP_SPEF)
if {$view eq "flat"} {
    foreach name $block_instances {
        set spef $::env(FLAT_SPEF_$name)
        if {$spef eq "" || ![file exists $spef]} {
            puts "flat: $name is read without parasitics"
            continue
        }
        read_spef -path $name $spef
    }
}

# constraints of the mode, with the block's own for what lies inside the copies
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
if {$view eq "flat"} {
    # The SRAMs have a typical view only, so they carry twice the derate of the cells, as in the block.
    foreach master {fakeram7_256x256 fakeram7_256x32} {
        set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$master]
        set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$master]
    }
    # The ring hands its configuration to the core by a level handshake, bounded by one destination
    # period and without hold between the clocks, as in the block's constraints.
    set core_period [get_property [get_clocks clk] period]
    set ring_period [get_property [get_clocks ring_clk] period]
    set_max_delay $core_period -from [get_clocks ring_clk] -to [get_clocks clk] -ignore_clock_latency
    set_max_delay $ring_period -from [get_clocks clk] -to [get_clocks ring_clk] -ignore_clock_latency
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
}

# Every net must have parasitics; a copy without its file shows here.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set handle [open $out_dir/parasitics_$run.txt w]
puts $handle $annotation
close $handle
set missing [dict create top 0]
foreach name $block_instances {
    dict set missing $name 0
}
# Outputs that drive no load have no net in the files, and are not counted.
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
        fail "the parasitics report names $name, which is no pin"
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
            [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
        continue
    }
    set owner top
    foreach block $block_instances {
        if {[string match $block/* $name]} {
            set owner $block
        }
    }
    dict incr missing $owner
}
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
if {![info exists unannotated]} {
    fail "the parasitics report has no count of unannotated drivers"
    set unannotated -1
}
dict for {owner count} $missing {
    if {$count > 0} {
        fail "$owner: $count drivers without parasitics"
    }
}

# boundaries: paths between each copy and the slices in front of it and behind it
proc slice_registers {slice} {
    set found {}
    foreach cell [all_registers -cells] {
        if {[string match $slice.* [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    return $found
}

proc rise_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc worst {delay corner args} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $paths]} {
        return ""
    }
    tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]
}

set boundaries {}
foreach {block input output} $copies {
    foreach {slice side} [list $input vin $output vout] {
        set registers [slice_registers $slice]
        set into [get_pins -quiet $block/${side}_* -filter "direction == input"]
        set out_of [get_pins -quiet $block/${side}_* -filter "direction == output"]
        lappend boundaries [list "$slice -> $block" [list -from $registers -through $into]]
        lappend boundaries [list "$block -> $slice" [list -through $out_of -to $registers]]
    }
}

set table [open $out_dir/$run.tsv w]
foreach boundary $boundaries {
    lassign $boundary label selection
    set slack [worst $path_delay $corner {*}$selection]
    if {$slack eq ""} {
        fail "$label: no timed path"
        continue
    }
    puts $table [join [list $label [format %.1f $slack]] \t]
}
close $table

# whole design
set slack [worst $path_delay $corner]
if {$slack eq ""} {
    fail "no timed path at $corner"
} else {
    puts [format "%s %s: worst %s %.1f ps at %s" $view $mode $check $slack $corner]
    if {$slack < 0} {
        fail "$check slack $slack ps at $corner"
    }
}
report_checks -path_delay $path_delay -corner $corner -group_path_count 5 -digits 1 > $out_dir/${view}_${mode}_$check.rpt

# clock balance: each slice against its copy's registers, which the block's constraints stand for by
# the register nearest their mean arrival. It is read in the functional mode alone, because with scan_en
# high the timer passes no edge through the block's clock gates, and the reference register is gated.
if {$view eq "flat" && $mode eq "func"} {
    set handle [open $::env(FLAT_BLOCK_SDC)]
    set block_sdc [read $handle]
    close $handle
    if {![regexp {clock \[get_clocks \{clk\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $block_sdc -> reference]} {
        fail "the block's constraints name no reference register of clk"
    } else {
        set rows {}
        foreach {block input output} $copies {
            set registers [rise_arrival [get_pins $block/$reference] $corner]
            lappend rows [format "%-4s %-10s %9.1f %9s  (%s)" $corner $block $registers "" $reference]
            foreach slice [list $input $output] {
                set arrivals [lmap cell [slice_registers $slice] {rise_arrival [get_pins [get_full_name $cell]/CLK] $corner}]
                set slice_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
                lappend rows [format "%-4s %-10s %9.1f %+9.1f" $corner $slice $slice_mean [expr {$slice_mean - $registers}]]
            }
        }
        set handle [open $out_dir/${run}_clock.txt w]
        puts $handle [join $rows \n]
        close $handle
        puts [join $rows \n]
    }
}

# both corners against the Liberty runs, written by the FF session, which runs after the SS one
if {$view eq "flat" && $corner eq "FF"} {
    set slacks {}
    foreach table_view {liberty flat} {
        foreach table_corner {SS FF} {
            set table_file $out_dir/${table_view}_${mode}_$table_corner.tsv
            if {![file exists $table_file]} {
                fail "no $table_view run of $mode at $table_corner to compare with ($table_file)"
                continue
            }
            set handle [open $table_file]
            foreach line [split [string trim [read $handle]] \n] {
                lassign [split $line \t] label table_slack
                dict set slacks $table_view $table_corner $label $table_slack
            }
            close $handle
        }
    }
    set report [open $out_dir/boundaries_$mode.txt w]
    puts $report [format "%-24s %10s %10s %7s %10s %10s %7s" "$mode boundary" "setup SS" "Liberty" "diff" "hold FF" "Liberty" "diff"]
    foreach boundary $boundaries {
        set label [lindex $boundary 0]
        set columns {}
        foreach table_corner {SS FF} {
            if {![dict exists $slacks flat $table_corner $label]} {
                break
            }
            if {![dict exists $slacks liberty $table_corner $label]} {
                fail "$label: not in the Liberty run at $table_corner"
                break
            }
            set flat_slack [dict get $slacks flat $table_corner $label]
            set liberty_slack [dict get $slacks liberty $table_corner $label]
            lappend columns $flat_slack $liberty_slack [expr {$flat_slack - $liberty_slack}]
        }
        if {[llength $columns] == 6} {
            puts $report [format "%-24s %10.1f %10.1f %+7.1f %10.1f %10.1f %+7.1f" $label {*}$columns]
        }
    }
    close $report
    puts [exec cat $out_dir/boundaries_$mode.txt]

    if {[info exists rows]} {
        set report [open $out_dir/clock_$mode.txt w]
        puts $report [format "%-4s %-10s %9s %9s" corner sink arrival offset]
        foreach table_corner {SS FF} {
            set rows_file $out_dir/flat_${mode}_${table_corner}_clock.txt
            if {![file exists $rows_file]} {
                fail "no clock balance of $mode at $table_corner ($rows_file)"
                continue
            }
            puts -nonewline $report [read [set handle [open $rows_file]]]
            close $handle
        }
        close $report
        puts [exec cat $out_dir/clock_$mode.txt]
    }
}

if {[llength $failures]} {
    puts "FLAT TIMING FAIL $view $mode $corner: [llength $failures] failures"
    exit 1
}
puts "FLAT TIMING PASS $view $mode $corner"
