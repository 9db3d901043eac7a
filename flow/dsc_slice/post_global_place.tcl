# After global placement: scan stitching, then the placement gate of CI
source $::env(COMMON_FLOW)/scan_stitch.tcl

# Port buffers and the stitch add cells, so their supply pins join the grid
global_connect
source $::env(COMMON_FLOW)/check_macros.tcl
source $::env(COMMON_FLOW)/check_supplies.tcl
check_supplies -floorplanning

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
