# After global placement: the top's own scan chains, stitched by location
source $::env(COMMON_FLOW)/scan_stitch.tcl

# The stitch adds cells, so their supply pins join the grid
global_connect
