name,figure,value
cup_fw_trial,bench_cycles,78209
cup_fw_trial,bench_first_output_ns,9192
cup_fw_trial,bench_last_output_ns,67387
cup_fw_trial,bench_pixels_per_kcycle,2000
cup_fw_trial,cell_area_um2,153.979
cup_fw_trial,core_area_um2,80409.2
cup_fw_trial,die_area_um2,82950.3
cup_fw_trial,excepted_endpoints,16
cup_fw_trial,exceptions,10
cup_fw_trial,hold_slack_ns,0.005674
cup_fw_trial,max_delays_ns,15.888
cup_fw_trial,period_ns,0.888
cup_fw_trial,power_mw,118.147
cup_fw_trial,setup_slack_ns,0.124558
cup_fw_trial,synth_cells,678
cup_fw_trial,timed_endpoints,1152
cup_fw_trial,wire_length_um,8742.49
cup_pair,bench_cycles,21317
cup_pair,cell_area_um2,310.117
cup_pair,core_area_um2,99115.8
cup_pair,die_area_um2,101868
cup_pair,excepted_endpoints,32
cup_pair,exceptions,10
cup_pair,hold_slack_ns,0.004503
cup_pair,max_delays_ns,15.888
cup_pair,period_ns,0.888
cup_pair,power_mw,134.211
cup_pair,setup_slack_ns,0.044194
cup_pair,synth_cells,1360
cup_pair,timed_endpoints,2298
cup_pair,wire_length_um,20613.8
cup_pair_1200,bench_cycles,21571
cup_pair_1200,cell_area_um2,324.026
cup_pair_1200,core_area_um2,99115.8
cup_pair_1200,die_area_um2,101868
cup_pair_1200,excepted_endpoints,32
cup_pair_1200,exceptions,10
cup_pair_1200,hold_slack_ns,0.007425
cup_pair_1200,max_delays_ns,15.833
cup_pair_1200,period_ns,0.833
cup_pair_1200,power_mw,140.973
cup_pair_1200,setup_slack_ns,0.062773
cup_pair_1200,synth_cells,1361
cup_pair_1200,timed_endpoints,2298
cup_pair_1200,wire_length_um,20378.8
hyannis_cup,bench_cycles,21328
hyannis_cup,bench_first_output_ns,2351
hyannis_cup,bench_last_output_ns,16899
hyannis_cup,bench_pixels_per_kcycle,2000
hyannis_cup,cell_area_um2,6989.93
hyannis_cup,core_area_um2,35395.8
hyannis_cup,die_area_um2,37084.3
hyannis_cup,excepted_endpoints,992
hyannis_cup,exceptions,18
hyannis_cup,hold_slack_ns,0.009029
hyannis_cup,max_delays_ns,15.888
hyannis_cup,period_ns,0.888
hyannis_cup,power_mw,66.3796
hyannis_cup,setup_slack_ns,0.037327
hyannis_cup,synth_cells,37696
hyannis_cup,timed_endpoints,41844
hyannis_cup,wire_length_um,326873
hyannis_cup_1200,bench_cycles,21582
hyannis_cup_1200,bench_first_output_ns,2321
hyannis_cup_1200,bench_last_output_ns,15984
hyannis_cup_1200,bench_pixels_per_kcycle,2000
hyannis_cup_1200,cell_area_um2,6954.54
hyannis_cup_1200,core_area_um2,35395.8
hyannis_cup_1200,die_area_um2,37084.3
hyannis_cup_1200,excepted_endpoints,992
hyannis_cup_1200,exceptions,18
hyannis_cup_1200,hold_slack_ns,0.008753
hyannis_cup_1200,max_delays_ns,15.833
hyannis_cup_1200,period_ns,0.833
hyannis_cup_1200,power_mw,69.6975
hyannis_cup_1200,setup_slack_ns,0.034153
hyannis_cup_1200,synth_cells,38015
hyannis_cup_1200,timed_endpoints,41798
hyannis_cup_1200,wire_length_um,326563
hyannis_cup_1200_eco_ring_commit,bench_cycles,21582
hyannis_cup_1200_eco_ring_commit,bench_first_output_ns,2321
hyannis_cup_1200_eco_ring_commit,bench_last_output_ns,15984
hyannis_cup_1200_eco_ring_commit,bench_pixels_per_kcycle,2000
hyannis_cup_1200_eco_ring_commit,cell_area_um2,6954.54
hyannis_cup_1200_eco_ring_commit,core_area_um2,35395.8
hyannis_cup_1200_eco_ring_commit,die_area_um2,37084.3
hyannis_cup_1200_eco_ring_commit,excepted_endpoints,992
hyannis_cup_1200_eco_ring_commit,exceptions,18
hyannis_cup_1200_eco_ring_commit,hold_slack_ns,0.008753
hyannis_cup_1200_eco_ring_commit,max_delays_ns,15.833
hyannis_cup_1200_eco_ring_commit,period_ns,0.833
hyannis_cup_1200_eco_ring_commit,power_mw,69.6976
hyannis_cup_1200_eco_ring_commit,setup_slack_ns,0.034153
hyannis_cup_1200_eco_ring_commit,synth_cells,38033
hyannis_cup_1200_eco_ring_commit,timed_endpoints,41798
hyannis_cup_1200_eco_ring_commit,wire_length_um,326617
hyannis_cup_eco_ring_commit,bench_cycles,21328
hyannis_cup_eco_ring_commit,bench_first_output_ns,2351
hyannis_cup_eco_ring_commit,bench_last_output_ns,16899
hyannis_cup_eco_ring_commit,bench_pixels_per_kcycle,2000
hyannis_cup_eco_ring_commit,cell_area_um2,6989.93
hyannis_cup_eco_ring_commit,core_area_um2,35395.8
hyannis_cup_eco_ring_commit,die_area_um2,37084.3
hyannis_cup_eco_ring_commit,excepted_endpoints,992
hyannis_cup_eco_ring_commit,exceptions,18
hyannis_cup_eco_ring_commit,hold_slack_ns,0.009029
hyannis_cup_eco_ring_commit,max_delays_ns,15.888
hyannis_cup_eco_ring_commit,period_ns,0.888
hyannis_cup_eco_ring_commit,power_mw,66.3796
hyannis_cup_eco_ring_commit,setup_slack_ns,0.037326
hyannis_cup_eco_ring_commit,synth_cells,37854
hyannis_cup_eco_ring_commit,timed_endpoints,41844
hyannis_cup_eco_ring_commit,wire_length_um,326895
hyannis_cup_eco_trial,bench_cycles,21328
hyannis_cup_eco_trial,bench_first_output_ns,2351
hyannis_cup_eco_trial,bench_last_output_ns,16899
hyannis_cup_eco_trial,bench_pixels_per_kcycle,2000
hyannis_cup_eco_trial,cell_area_um2,6989.93
hyannis_cup_eco_trial,core_area_um2,35395.8
hyannis_cup_eco_trial,die_area_um2,37084.3
hyannis_cup_eco_trial,excepted_endpoints,992
hyannis_cup_eco_trial,exceptions,18
hyannis_cup_eco_trial,hold_slack_ns,0.009029
hyannis_cup_eco_trial,max_delays_ns,15.888
hyannis_cup_eco_trial,period_ns,0.888
hyannis_cup_eco_trial,power_mw,66.3803
hyannis_cup_eco_trial,setup_slack_ns,0.037327
hyannis_cup_eco_trial,synth_cells,37696
hyannis_cup_eco_trial,timed_endpoints,41846
hyannis_cup_eco_trial,wire_length_um,326899
hyannis_cup_eco_video_range,bench_cycles,21351
hyannis_cup_eco_video_range,bench_first_output_ns,2360
hyannis_cup_eco_video_range,bench_last_output_ns,16908
hyannis_cup_eco_video_range,bench_pixels_per_kcycle,2000
hyannis_cup_eco_video_range,cell_area_um2,6989.93
hyannis_cup_eco_video_range,core_area_um2,35395.8
hyannis_cup_eco_video_range,die_area_um2,37084.3
hyannis_cup_eco_video_range,excepted_endpoints,996
hyannis_cup_eco_video_range,exceptions,18
hyannis_cup_eco_video_range,hold_slack_ns,0.009139
hyannis_cup_eco_video_range,max_delays_ns,15.888
hyannis_cup_eco_video_range,period_ns,0.888
hyannis_cup_eco_video_range,power_mw,66.3801
hyannis_cup_eco_video_range,setup_slack_ns,0.037327
hyannis_cup_eco_video_range,synth_cells,37902
hyannis_cup_eco_video_range,timed_endpoints,41854
hyannis_cup_eco_video_range,wire_length_um,328688
hyannis_cup_fw,bench_cycles,78198
hyannis_cup_fw,bench_first_output_ns,9190
hyannis_cup_fw,bench_last_output_ns,67385
hyannis_cup_fw,bench_pixels_per_kcycle,2000
hyannis_cup_fw,cell_area_um2,8794.2
hyannis_cup_fw,core_area_um2,61700.6
hyannis_cup_fw,die_area_um2,63924.4
hyannis_cup_fw,excepted_endpoints,1012
hyannis_cup_fw,exceptions,18
hyannis_cup_fw,hold_slack_ns,0.009141
hyannis_cup_fw,max_delays_ns,15.888
hyannis_cup_fw,period_ns,0.888
hyannis_cup_fw,power_mw,117.331
hyannis_cup_fw,setup_slack_ns,0.032199
hyannis_cup_fw,synth_cells,47048
hyannis_cup_fw,timed_endpoints,55168
hyannis_cup_fw,wire_length_um,568086
hyannis_cup_fw_eco_ring_commit,bench_cycles,78198
hyannis_cup_fw_eco_ring_commit,bench_first_output_ns,9190
hyannis_cup_fw_eco_ring_commit,bench_last_output_ns,67385
hyannis_cup_fw_eco_ring_commit,bench_pixels_per_kcycle,2000
hyannis_cup_fw_eco_ring_commit,cell_area_um2,8794.2
hyannis_cup_fw_eco_ring_commit,core_area_um2,61700.6
hyannis_cup_fw_eco_ring_commit,die_area_um2,63924.4
hyannis_cup_fw_eco_ring_commit,excepted_endpoints,1012
hyannis_cup_fw_eco_ring_commit,exceptions,18
hyannis_cup_fw_eco_ring_commit,hold_slack_ns,0.009139
hyannis_cup_fw_eco_ring_commit,max_delays_ns,15.888
hyannis_cup_fw_eco_ring_commit,period_ns,0.888
hyannis_cup_fw_eco_ring_commit,power_mw,117.331
hyannis_cup_fw_eco_ring_commit,setup_slack_ns,0.032199
hyannis_cup_fw_eco_ring_commit,synth_cells,47114
hyannis_cup_fw_eco_ring_commit,timed_endpoints,55168
hyannis_cup_fw_eco_ring_commit,wire_length_um,568092
