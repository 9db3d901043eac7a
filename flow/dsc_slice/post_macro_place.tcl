# After memory placement: the group loop region
source $::env(SLICE_FLOW)/loop_region.tcl
create_loop_region
