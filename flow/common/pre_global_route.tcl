# Before global routing: decap topped up where the clock tree and its
# repair have diluted it, and boundary diodes for new gates
set ::decap_only 1
source $::env(COMMON_FLOW)/insert_decap_spares.tcl
