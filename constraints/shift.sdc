# clocks
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift mode holds scan_en high, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
source /opt/signoff/sdc.tcl

# core clock ports
set core_clock [at_mean_arrival clk]
set core_in [get_ports {vin_valid vin_luma[*] vin_cb[*] vin_cr[*] vin_sof vin_eol vout_ready scan_en
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_out [get_ports {vin_ready vout_valid vout_pixel[*] vout_sof vout_eol
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 2000 $core_in
set_input_delay {*}$core_clock -min 0 $core_in
set_output_delay {*}$core_clock -max 2000 $core_out
set_output_delay {*}$core_clock -min 0 $core_out

# ring clock ports
set ring_clock [at_mean_arrival ring_clk]
set ring_in [get_ports {ring_in ring_shift ring_commit scan_in[8]}]
set ring_out [get_ports {ring_out ring_pending scan_out[8]}]
set_input_delay {*}$ring_clock -max 2000 $ring_in
set_input_delay {*}$ring_clock -min 0 $ring_in
set_output_delay {*}$ring_clock -max 2000 $ring_out
set_output_delay {*}$ring_clock -min 0 $ring_out

# clock domain crossings
# Chains never mix the clocks, so the only paths between them are the handshake and its data, as in
# functional mode. They keep a bound of one destination period, and hold has no meaning between them.
set_max_delay 5000 -from [get_clocks ring_clk] -to [get_clocks clk] -ignore_clock_latency
set_max_delay 5000 -from [get_clocks clk] -to [get_clocks ring_clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# resets
# The resets stay asynchronous in shift, so they keep the bound of the crossings and no hold check.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0 [get_ports rst_ring_n]
set_max_delay 5000 -from [get_ports rst_n] -ignore_clock_latency
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -from [get_ports rst_ring_n] -ignore_clock_latency
set_false_path -hold -from [get_ports rst_ring_n]
