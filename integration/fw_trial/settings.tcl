# top, copy and slices
set design_name cup_fw_trial
set block_master hyannis_cup_fw
set block_instances {u_cup}
set slices {u_input u_output}
set slice_copies {u_input u_cup u_output u_cup}
set video_prefixes {{}}

# block views
set block_libs [dict create SS $block_views/hyannis_cup_fw_slow.lib TT $block_views/hyannis_cup_fw_typical.lib \
    FF $block_views/hyannis_cup_fw_fast.lib]

# scan
set scan_chain 9

# clock tree
set clock_trunk_pins {}
