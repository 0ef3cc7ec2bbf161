source [file join [file dirname [info script]] common.tcl]
source $flow_dir/clock_report.tcl

open_stage 12_fill {SS TT FF} 1
check_placement
save_stage 13_final
write_verilog $results_dir/13_final.v

# Extraction drops the router's patches, so the database is written before it. The kit has one set of
# extraction rules, so each corner's file holds the same parasitics.
extract_parasitics -ext_model_file $rc_rules
foreach corner {SS TT FF} {
    write_spef $results_dir/13_final_$corner.spef
    read_spef -corner $corner $results_dir/13_final_$corner.spef
}
report_corners 13_final
report_clock_arrivals 13_final {SS TT FF}
