# After the tree: memory clocks on the register tree, then the common repair
# A memory goes on a branch within 300 um that runs 0.7 ns ahead of the
# registers that capture its read data, since its read takes most of the
# period, its write data needs a long hold time and its address has slack
# to spare. At 0.3 ns lane 2's chroma reads missed by 0.37 ns.
set ::clock_tree_built 1
reattach_spare_clock_roots clk_core spare_clock_root_*
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
attach_memory_clocks 8 300 0.7
# Moved clock pins leave the estimates stale, and insert_buffer stops on
# that (EST-0104).
estimate_parasitics -placement
buffer_spare_clocks spare_*_sdfrbpq/CLK 0.1
estimate_parasitics -placement

source $::env(COMMON_FLOW)/post_cts.tcl
