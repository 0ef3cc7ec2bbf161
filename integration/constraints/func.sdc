# clocks
# The core clock's period in ps is a variable: release 1.2's 888 ps unless a speed grade's constraints set it
# before they read this file.
if {![info exists ::clk_period_ps]} {
    set ::clk_period_ps 888
}
create_clock -name clk -period $::clk_period_ps [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan shift is a mode of its own, so scan_en is held low here.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
source /opt/signoff/sdc.tcl

# video of both stripes
set core_clock [at_mean_arrival clk]
foreach stripe {s0 s1} {
    set video_in [get_ports [list ${stripe}_vin_valid ${stripe}_vin_luma[*] ${stripe}_vin_cb[*] ${stripe}_vin_cr[*] \
        ${stripe}_vin_sof ${stripe}_vin_eol ${stripe}_vout_ready]]
    set video_out [get_ports [list ${stripe}_vin_ready ${stripe}_vout_valid ${stripe}_vout_pixel[*] \
        ${stripe}_vout_sof ${stripe}_vout_eol]]
    set_input_delay {*}$core_clock -max 400 $video_in
    set_input_delay {*}$core_clock -min 0 $video_in
    set_output_delay {*}$core_clock -max 355 $video_out
    set_output_delay {*}$core_clock -min 0 $video_out
}

# configuration ring
set ring_clock [at_mean_arrival ring_clk]
set ring_in [get_ports {ring_in ring_shift ring_commit}]
set ring_out [get_ports {ring_out ring_pending}]
set_input_delay {*}$ring_clock -max 5000 $ring_in
set_input_delay {*}$ring_clock -min 0 $ring_in
set_output_delay {*}$ring_clock -max 5000 $ring_out
set_output_delay {*}$ring_clock -min 0 $ring_out

# scan ports
# They carry nothing while scan_en is low, but the chain ends are still timed paths, so they get the
# budgets of the video ports on their own chain clock. Chain 8 of each stripe is on ring_clk.
set ring_chains {8 17}
set core_scan_in {}
set core_scan_out {}
foreach port [get_ports scan_in[*]] {
    regexp {\[([0-9]+)\]} [get_name $port] -> chain
    if {$chain ni $ring_chains} {
        lappend core_scan_in $port
        lappend core_scan_out [get_ports scan_out\[$chain\]]
    }
}
set_input_delay {*}$core_clock -max 400 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 355 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set ring_scan_in [get_ports {scan_in[8] scan_in[17]}]
set ring_scan_out [get_ports {scan_out[8] scan_out[17]}]
set_input_delay {*}$ring_clock -max 5000 $ring_scan_in
set_input_delay {*}$ring_clock -min 0 $ring_scan_in
set_output_delay {*}$ring_clock -max 5000 $ring_scan_out
set_output_delay {*}$ring_clock -min 0 $ring_scan_out

# resets
# Both resets are asynchronous at the ports and enter a synchronizer in each stripe. The input delay only
# gives the path a clock, and the max delay bounds it to one period of its domain, as in the block. Their
# hold check is dropped for the same reason.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0 [get_ports rst_ring_n]
set_max_delay $::clk_period_ps -from [get_ports rst_n] -ignore_clock_latency
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -from [get_ports rst_ring_n] -ignore_clock_latency
set_false_path -hold -from [get_ports rst_ring_n]
