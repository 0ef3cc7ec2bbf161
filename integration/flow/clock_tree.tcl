source [file join [file dirname [info script]] common.tcl]
source $flow_dir/clock_report.tcl

open_stage 8_placed {SS FF} 0
estimate_parasitics -placement
set block [ord::get_db_block]

# One tree for each clock. The copies' clk pins are sinks with the insertion delay of their views, so the
# slices are balanced to the copies' registers, and ring_clk reaches only the two copies.
clock_tree_synthesis \
    -clk_nets [list [[$block findBTerm clk] getNet] [[$block findBTerm ring_clk] getNet]] \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    {*}[tool_options clock_tree_options]

# A trunk that runs a whole margin, as the one to cup_pair's upper copy, keeps to the two upper signal layers
# at double width and spacing.
if {[llength $clock_trunk_pins]} {
    set trunk {}
    foreach pin $clock_trunk_pins {
        foreach net [clock_path_nets [get_pins $pin]] {
            if {$net ni $trunk} {
                lappend trunk $net
            }
        }
    }
    create_ndr -name clock_trunk -width {M1:M5 *1 M6:M7 *2 M8:M9 *1} -spacing {M1:M5 *1 M6:M7 *2 M8:M9 *1}
    foreach net $trunk {
        assign_ndr -ndr clock_trunk -net $net
    }
    if {[llength [info commands hold_nets_to_layers]]} {
        hold_nets_to_layers $clock_trunk_layers [get_nets $trunk]
    }
    puts "clock tree: trunk to [join $clock_trunk_pins {, }] of [llength $trunk] nets, [join $trunk {, }]"
}

# Port budgets follow the tree, so the constraints are read again with the clocks propagated.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_clock_arrivals 9_clock_tree_first

# post-tree repair
repair_design {*}[tool_options repair_design_options]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}[tool_options hold_repair_options]

detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_corners 9_clock_tree
report_clock_arrivals 9_clock_tree

save_stage 9_clock_tree
