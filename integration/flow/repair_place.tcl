source [file join [file dirname [info script]] common.tcl]

open_stage 7_scan_stitch
set block [ord::get_db_block]
estimate_parasitics -placement

# port buffers and design rules
# buffer_ports passes over scan_en, which case analysis holds in this mode, so it gets its buffer by hand.
buffer_ports
set scan_enable [[$block findBTerm scan_en] getNet]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$scan_enable getName] -buffer_name scan_en_input -net_name scan_en_buffered

# Each input port drives its own buffer alone, held by dont_touch. Later repairs otherwise replace the port
# buffer and hang a copy's pin on the port's net, as one did with rst_n, and the port then meets a copy with no
# buffer in between.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {clk ring_clk}} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        puts "placement: [$bterm getName] gets a port buffer by hand"
        set name [regsub -all {\W} [$bterm getName] _]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -buffer_name ${name}_input -net_name ${name}_buffered
        set loads [$net getITerms]
    }
    set buffer [[lindex $loads 0] getInst]

    # An input port that reaches across the top, as the upper copy's scan inputs do from the south edge, gets the
    # strong buffer, because dont_touch keeps any later repair from sizing it.
    set reach 0.0
    lassign [$buffer getLocation] buffer_x buffer_y
    foreach iterm [[[$buffer getFirstOutput] getNet] getITerms] {
        if {[$iterm getInst] eq $buffer} {
            continue
        }
        set box [$iterm getBBox]
        set distance [microns [expr {abs([$box xMin] - $buffer_x) + abs([$box yMin] - $buffer_y)}]]
        set reach [expr {max($reach, $distance)}]
    }
    if {$reach > $long_port_reach} {
        puts "placement: [$bterm getName] reaches [format %.1f $reach] um, buffer $long_port_buffer"
        $buffer swapMaster [[ord::get_db] findMaster $long_port_buffer]
    }
    $buffer setDoNotTouch 1
}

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
