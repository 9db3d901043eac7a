# Before the tree: decap, spares and boundary diodes, memory and spare clocks
source $::env(COMMON_FLOW)/insert_decap_spares.tcl
source $::env(TOP_FLOW_DIR)/memory_clocks.tcl
detach_memory_clocks RM_IHPSG13_*
build_spare_clock_net clk_core spare_*_sdfrbpq
