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

# video in
set core_clock [at_mean_arrival clk]
set video_in [get_ports {vin_valid vin_luma[*] vin_cb[*] vin_cr[*] vin_sof vin_eol}]
set_input_delay {*}$core_clock -max 400 $video_in
set_input_delay {*}$core_clock -min 0 $video_in
set_output_delay {*}$core_clock -max 355 [get_ports vin_ready]
set_output_delay {*}$core_clock -min 0 [get_ports vin_ready]

# video out
set video_out [get_ports {vout_valid vout_pixel[*] vout_sof vout_eol}]
set_output_delay {*}$core_clock -max 355 $video_out
set_output_delay {*}$core_clock -min 0 $video_out
set_input_delay {*}$core_clock -max 400 [get_ports vout_ready]
set_input_delay {*}$core_clock -min 0 [get_ports vout_ready]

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
# budgets of the video ports on their own chain clock.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 400 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 355 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$ring_clock -max 5000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clock -max 5000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[8]}]

# clock domain crossings
# The ring hands its configuration over by a level handshake through two-flop synchronizers, and the holding
# register is stable from the request until the acknowledge returns. One destination period bounds the skew
# between the bits of a crossing, so every bit has settled before the synchronized request is seen.
set_max_delay $::clk_period_ps -from [get_clocks ring_clk] -to [get_clocks clk] -ignore_clock_latency
set_max_delay 10000 -from [get_clocks clk] -to [get_clocks ring_clk] -ignore_clock_latency

# Hold is not checked between the asynchronous clocks. The max delays above keep the bound.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# resets
# Both resets are asynchronous at the ports and enter their own synchronizer. The input delay only gives the
# path a clock, and the max delay bounds it to one period of its domain like the other crossings. Their hold
# check is dropped for the same reason.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0 [get_ports rst_ring_n]
set_max_delay $::clk_period_ps -from [get_ports rst_n] -ignore_clock_latency
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -from [get_ports rst_ring_n] -ignore_clock_latency
set_false_path -hold -from [get_ports rst_ring_n]
