# Before legalization, the loop region has done its work in global placement
source $::env(SLICE_FLOW)/loop_region.tcl
remove_loop_region
