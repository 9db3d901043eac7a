# After the tree: memory clocks on the register tree, then the common repair
# A memory goes on a branch within 300 um that runs 0.3 ns ahead of the
# flops around it, since its read takes most of the period, its write data
# needs a long hold time and its address has slack to spare.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
attach_memory_clocks 8 300 0.3

source $::env(COMMON_FLOW)/post_cts.tcl
