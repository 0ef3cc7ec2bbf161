# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set wide_master fakeram7_256x256
set narrow_master fakeram7_256x32
set macro_lefs [list \
    $platform_dir/lef/$wide_master.lef \
    $platform_dir/lef/$narrow_master.lef]

set lib_dir $platform_dir/lib/NLDM
set slow_libs {}
foreach vt {L SL} {
    lappend slow_libs \
        $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
lappend slow_libs $lib_dir/$wide_master.lib $lib_dir/$narrow_master.lib

set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.27

# floorplan
set target_utilization 54.0
set aspect_ratio 1.6
set core_margin 2.16
set core_step 2.16
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# macros
set macro_halo 2.0
# The two 256x32 macros of a stack must not abut, because rd_out[0] of the upper one then lies 0.048 um from
# the M4 obstruction of the lower one. The gap is 2.16 um so that the lower macro keeps its pins on the M4
# tracks (0.048 um) while it stays on the row grid (0.27 um).
set stack_gap 2.16
set channel_density 0.5
set channel_logic_factor 1.6
set channel_min_width 10.0
set channel_blockage_density 60
set macro_row_order {
    {wide 0 MY} {channel} {wide 1 R0}
    {stack {0 1} MY} {channel} {stack {2 3} R0}
    {wide 2 MY} {channel} {wide 3 R0}
}

# pins
set pin_pitch 1.08
set clock_pin_offset 2.7
set south_pins {clk rst_n ring_clk rst_ring_n ring_in ring_shift ring_commit ring_out ring_pending scan_en}
set west_pin_pattern {vin_*}
set east_pin_pattern {vout_*}

# scan
set scan_flop_map {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
    DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
    DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
set sync_first_stage_pattern {*sync.stage1*}
set core_chain_count 8
set ring_chain_index 8
set scan_inverter INVx2_ASAP7_75t_L
set scan_band_height 2.16

# power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_macro_pitch 2.7
set via_stack_rows 8
set upper_width 1.8
set upper_pitch 10.8

# placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFASR* ICG*}

# spare cells
# One cluster stands on each point of a square grid over the standard-cell rows, and a second grid offset by
# half a pitch covers the lanes and the output stage. The cluster holds what a fix of a few gates uses, and six
# clusters, the number around any unit within one pitch, hold about 100 gates and 12 flops.
set spare_prefix spare_
set spare_pitch 22.0
set spare_cluster_reach 3.0
set spare_dense_units {u_lane* u_output*}
set spare_ring_unit u_ring*
set spare_gates {
    INVx1_ASAP7_75t_L 2 INVx3_ASAP7_75t_L 1 BUFx2_ASAP7_75t_L 1 BUFx4_ASAP7_75t_L 1
    NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 1 AND2x2_ASAP7_75t_L 1 OR2x2_ASAP7_75t_L 1
    AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 2 OA22x2_ASAP7_75t_L 1
    XOR2x1_ASAP7_75t_L 1 XNOR2x1_ASAP7_75t_L 1
}
# A fix that reaches an SRAM input must meet its 50 ps of hold, so clusters in the bank channels add hold cells.
set spare_channel_gates {HB1xp67_ASAP7_75t_L 1 HB2xp67_ASAP7_75t_L 1}
set spare_flop_master SDFHx1_ASAP7_75t_L
set spare_flops 2
set spare_ring_flops 2
set spare_tie_master TIELOx1_ASAP7_75t_L

# fast corner, for hold
set fast_libs {}
foreach vt {L SL} {
    lappend fast_libs \
        $lib_dir/asap7sc7p5t_AO_${vt}VT_FF_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_FF_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}VT_FF_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_FF_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}VT_FF_nldm_220123.lib
}
lappend fast_libs $lib_dir/$wide_master.lib $lib_dir/$narrow_master.lib

# typical corner, for the hand-off views only
set typical_libs [lmap lib $slow_libs {string map {_SS_ _TT_} $lib}]
set rc_rules $platform_dir/rcx_patterns.rules

# clock tree
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
# Skew bound of the tree builder at the leaf cells' inputs. The leaf cells behind them add another 20 ps of
# spread, and the SRAM lead of 25 ps at FF costs about 45 ps of the 80 ps at SS, so the bound is 15 ps and
# not the registers' own 35 ps.
set clock_max_skew 15
set clock_cluster_size 24
set clock_cluster_span 14.0
set clock_leaf_gate ICGx4_ASAP7_75t_SL
set clock_leaf_buffer BUFx6f_ASAP7_75t_SL
# Each SRAM clock hangs on its own buffer from the tree node this many levels above the leaf cells of its
# interface registers.
set sram_clock_levels 3
set sram_clock_buffer BUFx8_ASAP7_75t_L
# Gate clones with this many sinks or fewer that clock an SRAM's interface registers join a full clone of
# their gate within this distance in um.
set small_leaf_size 3
set small_leaf_distance 30.0
# A full clone takes them while it holds at most the cluster size and this many sinks more.
set small_leaf_room 3
# Each leaf cell of the SRAMs' interface registers takes the size of its list that brings its earliest sink
# nearest this gap before the latest register, in ps at the slow corner.
set leaf_resize_gates {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
set leaf_resize_buffers {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set leaf_resize_gap 3.0
# The scan chains are stitched again along the tree. A link between two leaf cells of one tree buffer takes
# no hold buffer unless its capture leaf is clocked more than about 1 ps later at FF, so branches within this
# many ps of the latest one are taken in the order of their distance.
set scan_order_tolerance 1.0
set clock_trunk_layers M6-M7

# post-tree repair
set setup_margin 5
# From global route to the extracted layout the hold slack at FF of the register ends under 30 ps moves by
# -0.1 ps on average, and falls by at most 3.9 ps at those the repair leaves within 5 ps of the margin. The
# estimates give long nets more capacitance than extraction finds, so the loss grows with wire delay, and the
# ends behind the scan and video input ports, whose buffers drive long nets to the first flops, lose up to 13 ps.
# The margin stays at 10 ps for them, and with 8 ps and no padding of narrow ends the extracted hold fell to
# -2.5 ps.
set hold_margin 10
# Hold repair alone may use the LVT hold cells, which give 15 to 36 ps at FF and drive at most 23 fF, where a
# BUFx2 gives 14 ps. Every other step keeps them barred, because port buffering and rebuffering otherwise take HB1
# as the smallest buffer. The SLVT ones stay barred, because they give 12 to 15 % less delay than the LVT ones
# for the same area, leak more and count against the SLVT share of the cell check.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# routing
set route_layer_adjustment 0.25
# After global routing each SRAM's clock buffer is the one of this list that leaves the most margin to both
# targets, the lead at the fast corner and the skew at the slow one, in ps. The aim is 28 ps of lead and 75 ps
# of skew on the extracted layout. The routing estimates put the skew 3 to 5 ps above the extracted figure and
# the leads within 2 ps of it either way, so the targets are 30 and 78 ps.
# The SLVT sizes fall between the LVT ones, where one LVT step moves the lead by 2 ps and the skew by 4 ps.
set sram_clock_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
    BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
    BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL}
set sram_lead_target 30
set clock_skew_target 78
set sram_clock_margin 2
set route_iterations 64

# fill
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
