# Before global routing: layer room, then decap topped up where the clock
# tree and its repair have diluted it, and boundary diodes for new gates

# Layer room for the global router
# The floorplan's adjustments keep Metal2 and Metal3 free for pin access,
# and the partition's first global route ended with 122 gcells over
# capacity, all in the group loop's cluster beside the line buffer. Less
# held back here lets the router spread that cluster.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

set ::decap_only 1
source $::env(COMMON_FLOW)/insert_decap_spares.tcl
