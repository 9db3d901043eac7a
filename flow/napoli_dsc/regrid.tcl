# Supply grid of a placed top rebuilt from pdn.tcl and supply_taps.tcl
# Only the grid and the supply pins change, so a placed database gets the
# grid that the floorplan stage would now build.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REGRID_INPUT) 3_place.sdc
set block [ord::get_db_block]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    odb::dbBPin_destroy $bpin
  }
}

source $::env(PDN_TCL)
pdngen
source $::env(POST_PDN_TCL)
orfs_write_db $::env(RESULTS_DIR)/$::env(REGRID_OUTPUT)
