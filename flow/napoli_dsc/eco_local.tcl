# The top's own edits in the ECO's local step (ECO_LOCAL_TCL), after the
# common ones of flow/common/eco_local.tcl
#
# The spare trees' root buffers belong on the clock port's net. The tree
# stage puts them back there (memory_clocks.tcl); the fourth top's tree was
# built before that, and four of its five roots had an open input at
# sign-off. Here any root that is not on the port's net goes back on it,
# and the port's net is routed again.
source $::env(TOP_FLOW_DIR)/memory_clocks.tcl
set spare_roots [reattach_spare_clock_roots clk_core spare_clock_root_*]
if {$spare_roots > 0} {
  lappend ::eco_rewire_nets [[[$block findBTerm clk_core] getNet] getName]
}
utl::info FLW 970 "ECO local: $spare_roots spare clock roots put back on the clock port's net."

# The second round times on the first round's extraction of its own result
set round_spef ""
if {[env_var_exists_and_non_empty ECO_ROUND]} {
  set round_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
}

# Registers on port paths that the tree clocks too late against their
# clock's mean arrival move up their own branch (port_clocks.tcl).
source $::env(TOP_FLOW_DIR)/port_clocks.tcl
set port_clocks [eco_port_register_clocks 0.5 0.2 8 $round_spef]
utl::info FLW 971 "ECO local: $port_clocks port register clock pins moved up their branches."

# The partitions' inputs get hold margin through the view for what the
# view leaves out (boundary_hold.tcl), in the second round, on the first
# round's extraction of its own result: 0.30 ns at the scan inputs and
# 0.25 ns at the others, each as long as 0.3 ns of setup slack stays.
if {[env_var_exists_and_non_empty ECO_ROUND]} {
  source $::env(TOP_FLOW_DIR)/boundary_hold.tcl
  set hold_cells [eco_partition_input_hold dsc_slice \
    {{scan_in* 0.30 sg13g2_dlygate4sd1_1 3 0.3} {* 0.25 sg13g2_dlygate4sd1_1 2 0.3}} \
    $round_spef clk_core fast slow]
  utl::info FLW 989 "ECO local: $hold_cells delay cells at the partitions' inputs."
} else {
  utl::info FLW 989 "ECO local: the partitions' inputs wait for the second round's extraction."
}
