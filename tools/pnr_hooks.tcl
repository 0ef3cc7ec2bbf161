# the router's own options, sourced before each stage so that flow/ keeps to OpenROAD's commands

# the tree builder keeps to the registers' skew target, and builds the SRAM clock lead asked by
# set_clock_latency into the tree as skew
proc clock_tree_options {} {
  return [list -max_skew $::clock_max_skew -latency_as_skew]
}

# repair_design leaves the loads of case-analysis ports alone unless told; every gate clone loads scan_en
proc repair_design_options {} {
  return [list -case_ports]
}

proc hold_nets_to_layers {layers nets} {
  set_net_routing -layers $layers $nets
}
