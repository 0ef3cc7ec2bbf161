# A function-neutral patch that proves the stage. Three nets far apart each pass through the two INVx1 of a
# nearby cluster on their way to a register, and a spare flop becomes a clone of a free-running register and
# takes over two of its loads.

# lane 1, east
connect spare_x178y024_invx1_0 A @u_lane1.mix_high[1][4][10]$_DFF_P_/D
connect spare_x178y024_invx1_0 Y eco_trial_lane_inverted
connect spare_x178y024_invx1_1 A eco_trial_lane_inverted
connect spare_x178y024_invx1_1 Y eco_trial_lane_restored
connect u_lane1.mix_high[1][4][10]$_DFF_P_ D eco_trial_lane_restored

# classifier, south middle
connect spare_x101y013_invx1_0 A @u_classifier.threshold[14]$_DFFE_PP_/D
connect spare_x101y013_invx1_0 Y eco_trial_classifier_inverted
connect spare_x101y013_invx1_1 A eco_trial_classifier_inverted
connect spare_x101y013_invx1_1 Y eco_trial_classifier_restored
connect u_classifier.threshold[14]$_DFFE_PP_ D eco_trial_classifier_restored

# input unit, west
connect spare_x035y057_invx1_0 A @u_input.slot[0][4]$_DFFE_PP_/D
connect spare_x035y057_invx1_0 Y eco_trial_input_inverted
connect spare_x035y057_invx1_1 A eco_trial_input_inverted
connect spare_x035y057_invx1_1 Y eco_trial_input_restored
connect u_input.slot[0][4]$_DFFE_PP_ D eco_trial_input_restored

# The spare flop and the register both hang on free leaves of clk, so the clone loads in every cycle as the
# register does.
connect spare_x101y035_flop_clk_1 D @u_input.flush_left[0]$_DFFE_PP_/D
connect _63138_ B @spare_x101y035_flop_clk_1/QN
connect _68526_ A1 @spare_x101y035_flop_clk_1/QN
