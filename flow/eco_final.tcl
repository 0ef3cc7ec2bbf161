source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

set mode func
if {[info exists ::env(ECO_MODE)]} {
    set mode $::env(ECO_MODE)
}

set ::clock_tree_built 1
define_corners slow fast
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}

# The shift constraints time the layout that the functional run wrote, on its parasitics.
if {$mode eq "shift"} {
    read_def $results_dir/final.def
    read_timing_setup
    read_spef $results_dir/final.spef
    report_corners final_shift
    return
}

read_def $results_dir/spliced.def
read_timing_setup

# held cells and nets
set block [ord::get_db_block]
set channel [open $results_dir/dont_touch.txt]
foreach line [split [read $channel] \n] {
    lassign [regexp -all -inline {\S+} $line] kind name
    if {$kind eq "inst"} {
        [$block findInst $name] setDoNotTouch 1
    } elseif {$kind eq "net"} {
        [$block findNet $name] setDoNotTouch 1
    }
}
close $channel

check_placement
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog $results_dir/final.v

extract_parasitics -ext_model_file $rc_rules
write_spef $results_dir/final.spef
read_spef $results_dir/final.spef
report_corners final_func
