source [file join [file dirname [info script]] common.tcl]

open_stage 7_scan_stitch
set block [ord::get_db_block]
estimate_parasitics -placement

# port buffers and design rules
# buffer_ports passes over scan_en, which case analysis holds in this mode, so it gets its buffer by hand.
buffer_ports
set scan_enable [[$block findBTerm scan_en] getNet]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$scan_enable getName] -buffer_name scan_en_input -net_name scan_en_buffered
repair_design {*}[tool_options repair_design_options]

# setup
repair_timing -setup

# legal placement
detailed_placement
improve_placement
check_placement -verbose
global_connect

# constraints cover every endpoint
with_output_to_variable unconstrained {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -generated_clocks -loops
}
if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    error "placement: the constraints leave endpoints or clocks open"
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 8_placed
write_verilog $results_dir/8_placed.v
