# the router's own options and steps for the trial, beside the block's hooks

# Hold repair mends only the ends that miss the margin. Without -hold_missed_only the router also pads
# every end that meets hold narrowly against crosstalk (RSZ-9495), which no limit asks for and which put
# some 1,500 buffers into this top.
proc hold_repair_options {} {
  return [list -hold_missed_only]
}

# The tree is balanced on estimates, and routing left the east slices some 30 ps early against the
# copies, so it is evened out once more on the routed and extracted clock nets.
proc balance_routed_clocks {rules max_skew} {
  repair_clock_tree -max_skew $max_skew -rounds 4 -judge_by skew -extract_args [list -ext_model_file $rules]
}

# hold once more on extracted wires, routed and extracted again
proc repair_extracted_timing {rules margin} {
  repair_routed_timing -hold_margin $margin -hold_args [hold_repair_options] -extract_args [list -ext_model_file $rules]
}
