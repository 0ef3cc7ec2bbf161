# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set lib_dir $platform_dir/lib/NLDM
set rc_rules $platform_dir/rcx_patterns.rules
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.27

# cell libraries by corner
proc cell_libs {corner} {
    set libs {}
    foreach vt {L SL} {
        lappend libs \
            $::lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
            $::lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
            $::lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz \
            $::lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
            $::lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    return $libs
}

# top, copies and slices
set design_name cup_pair
set block_master hyannis_cup
set block_instances {u_stripe0 u_stripe1}
set slices {u_input0 u_output0 u_input1 u_output1}
set slice_copies {u_input0 u_stripe0 u_output0 u_stripe0 u_input1 u_stripe1 u_output1 u_stripe1}
set video_prefixes {s0_ s1_}

# block views
set block_views $::env(FLOW_BLOCK_VIEWS)
set block_lef $::env(FLOW_BLOCK_LEF)
set block_libs [dict create SS $block_views/hyannis_cup_slow.lib TT $block_views/hyannis_cup_typical.lib \
    FF $block_views/hyannis_cup_fast.lib]

# floorplan
# The stripe pitch is four bump rows of 43.2 um, which keeps the block's bump pattern running on through
# the channel into the upper copy.
set core_margin 2.16
set west_margin 21.6
set east_margin 21.6
set south_margin 10.8
set north_margin 10.8
set stripe_pitch 172.8
set block_halo 1.08
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# input ports whose buffer drives a load farther than this, in um, get the strong buffer
set long_port_reach 100.0
set long_port_buffer BUFx12f_ASAP7_75t_SL

# pins
set pin_pitch 1.08
set clock_pin_offset 2.7
set south_pins {clk ring_clk rst_n rst_ring_n scan_en ring_in ring_shift ring_commit ring_out ring_pending}

# scan
set scan_flop_map {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
    DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
    DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
set scan_inverter INVx2_ASAP7_75t_L
set sync_first_stage_pattern {*sync.stage1*}
set scan_chain 18
set scan_band_height 2.16

# power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set via_stack_rows 8
set upper_width 1.8
set upper_pitch 10.8

# placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.45
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFASR* ICG*}

# clock tree
# The block's own tree is SLVT, so the top's is too, and both scale alike from one corner to the other.
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_max_skew 20
set clock_trunk_layers M6-M7
set clock_trunk_pins {u_stripe1/clk}
set clock_delay_buffer BUFx2_ASAP7_75t_SL
set balance_tolerance 15.0
set balance_rounds 3

# post-tree repair
set setup_margin 5
# The hold margin covers the few ps by which the port paths move when sign-off picks its own reference
# register for the port budgets.
set hold_margin 6

# routing
set route_layer_adjustment 0.25
set route_iterations 64

# fill
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# A trial of another block reads its own settings over these.
if {[info exists ::env(FLOW_TRIAL_SETTINGS)] && $::env(FLOW_TRIAL_SETTINGS) ne ""} {
    source $::env(FLOW_TRIAL_SETTINGS)
}
