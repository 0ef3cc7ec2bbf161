# the router's own steps for the trial, beside the block's hooks

# The tree is balanced on estimates, and routing left the east slices some 30 ps early against the
# copies, so it is evened out once more on the routed and extracted clock nets.
proc balance_routed_clocks {rules max_skew} {
  repair_clock_tree -max_skew $max_skew -rounds 4 -judge_by skew -extract_args [list -ext_model_file $rules]
}

# Hold is mended once more on extracted wires. The margin stays just under zero, because at zero and above
# the router pads every end that meets hold narrowly against crosstalk, which took some 1,500 buffers on
# this top.
proc repair_extracted_timing {rules margin} {
  repair_routed_timing -hold_margin $margin -extract_args [list -ext_model_file $rules]
}
