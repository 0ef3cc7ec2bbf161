name,figure,value
hyannis_cup,bench_cycles,21328
hyannis_cup,bench_first_output_ns,2351
hyannis_cup,bench_last_output_ns,16899
hyannis_cup,bench_pixels_per_kcycle,2000
hyannis_cup,cell_area_um2,7344.06
hyannis_cup,core_area_um2,35403.9
hyannis_cup,die_area_um2,37092.6
hyannis_cup,excepted_endpoints,992
hyannis_cup,exceptions,18
hyannis_cup,hold_slack_ns,0.008122
hyannis_cup,max_delays_ns,15.888
hyannis_cup,period_ns,0.888
hyannis_cup,power_mw,66.4441
hyannis_cup,setup_slack_ns,0.028633
hyannis_cup,synth_cells,37736
hyannis_cup,timed_endpoints,41730
hyannis_cup,wire_length_um,320772
