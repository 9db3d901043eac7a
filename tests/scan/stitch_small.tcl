# Stitch the small scan netlist outside the flow, then write it out
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_liberty $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_verilog $::env(NETLIST)
link_design scan_small
initialize_floorplan -die_area {0 0 100 100} -core_area {5 5 95 95} -site CoreSite

# Cells scattered over the core, the same way in every run
set block [ord::get_db_block]
set index 0
foreach inst [$block getInsts] {
  $inst setLocation [expr {10000 + ($index * 37 % 80) * 1000}] [expr {10000 + ($index * 53 % 79) * 1000}]
  $inst setPlacementStatus PLACED
  incr index
}

# The clk_b flops in a row, with a synchronizer's first stage at the far end,
# where the path through them ends
set row {}
foreach inst [$block getInsts] {
  if {[string match u_link.data* [$inst getName]]} {
    lappend row $inst
  }
}
lappend row [$block findInst u_link_reset.stage2] [$block findInst u_link_reset.stage1]
set x 10000
foreach inst $row {
  $inst setLocation $x 50000
  incr x 8000
}

source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl
write_verilog $::env(STITCHED)
