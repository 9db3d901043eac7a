# Before the tree: decap, spares and boundary diodes, then the memory clocks off
source $::env(COMMON_FLOW)/insert_decap_spares.tcl
source $::env(TOP_FLOW_DIR)/memory_clocks.tcl
detach_memory_clocks RM_IHPSG13_*
