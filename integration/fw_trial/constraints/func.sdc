# clocks
create_clock -name clk -period 888 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan shift is a mode of its own, so scan_en is held low here.
set_case_analysis 0 [get_ports scan_en]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [get_ports *]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# clock tree state
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source /opt/signoff/sdc.tcl

# video
set core_clock [at_mean_arrival clk]
set video_in [get_ports {vin_valid vin_luma[*] vin_cb[*] vin_cr[*] vin_sof vin_eol vout_ready}]
set video_out [get_ports {vin_ready vout_valid vout_pixel[*] vout_sof vout_eol}]
set_input_delay {*}$core_clock -max 400 $video_in
set_input_delay {*}$core_clock -min 0 $video_in
set_output_delay {*}$core_clock -max 355 $video_out
set_output_delay {*}$core_clock -min 0 $video_out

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
# budgets of the video ports on their own chain clock. Chain 8 of the copy is on ring_clk.
set core_scan_in {}
set core_scan_out {}
foreach port [get_ports scan_in[*]] {
    regexp {\[([0-9]+)\]} [get_name $port] -> chain
    if {$chain != 8} {
        lappend core_scan_in $port
        lappend core_scan_out [get_ports scan_out\[$chain\]]
    }
}
set_input_delay {*}$core_clock -max 400 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 355 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$ring_clock -max 5000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clock -max 5000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[8]}]

# resets
# Both resets are asynchronous at the ports and enter a synchronizer in the copy and in each slice. The
# input delay only gives the path a clock, and the max delay bounds it to one period of its domain, as in
# the block. Their hold check is dropped for the same reason.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0 [get_ports rst_ring_n]
set_max_delay 888 -from [get_ports rst_n] -ignore_clock_latency
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -from [get_ports rst_ring_n] -ignore_clock_latency
set_false_path -hold -from [get_ports rst_ring_n]
