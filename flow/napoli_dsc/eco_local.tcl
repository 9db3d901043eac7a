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
