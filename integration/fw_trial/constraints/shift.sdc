# clocks
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift mode holds scan_en high, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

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

# core clock ports
# Chain 8 of the copy is on ring_clk, every other chain on clk.
set core_clock [at_mean_arrival clk]
set core_in [get_ports {vin_valid vin_luma[*] vin_cb[*] vin_cr[*] vin_sof vin_eol vout_ready scan_en}]
set core_out [get_ports {vin_ready vout_valid vout_pixel[*] vout_sof vout_eol}]
foreach port [get_ports scan_in[*]] {
    regexp {\[([0-9]+)\]} [get_name $port] -> chain
    if {$chain != 8} {
        lappend core_in $port
        lappend core_out [get_ports scan_out\[$chain\]]
    }
}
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

# resets
# The resets stay asynchronous in shift, so they keep the bound of one period and no hold check.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0 [get_ports rst_ring_n]
set_max_delay 5000 -from [get_ports rst_n] -ignore_clock_latency
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -from [get_ports rst_ring_n] -ignore_clock_latency
set_false_path -hold -from [get_ports rst_ring_n]
