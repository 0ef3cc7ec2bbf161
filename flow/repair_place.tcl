source [file join [file dirname [info script]] common.tcl]

open_stage 8_scan_stitch
estimate_parasitics -placement

# port buffers and design rules
buffer_ports
repair_design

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

save_stage 9_placed
write_verilog $results_dir/9_placed.v
