source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

open_corners 13_fill 1
check_placement
save_stage 14_final
write_verilog $results_dir/14_final.v

# Extraction drops the router's patches, so the database is written before it.
extract_parasitics -ext_model_file $rc_rules
write_spef $results_dir/14_final.spef
read_spef $results_dir/14_final.spef
report_corners 14_final
