# Before global routing: the common pass (layer room, decap topped up,
# boundary diodes), then decap over logic in window-edge rows

source $::env(COMMON_FLOW)/pre_global_route.tcl

# A 100 um decap window counts a cell's area where the cell overlaps it, so
# a window whose rows are all taken by a memory can still hold logic: the
# upper part of the row below the memory, where that row crosses the
# window's lower edge. The common pass puts decap into such a row only on
# free sites. Where the memory's keepout cuts the row short and the stretch
# inside the window is filled by a clock buffer and a spare flop, there is
# no free site, and the window keeps its logic without decap. Here the
# common pass's edge-row step runs once more for the windows still short,
# with each cell that finds no free site put over the movable logic of the
# row instead, and legalization moves that logic aside, as the common pass
# does in full windows.
lassign [decap_spares::worst_window] ratio tile
if {$ratio < [decap_spares::setting DECAP_FRACTION 0.05]} {
  rename decap_spares::place_near decap_spares::place_near_free
  proc decap_spares::place_near {inst x y {region {}} {map free}} {
    if {[place_near_free $inst $x $y $region $map]} {
      return 1
    }
    return [place_near_free $inst $x $y $region open]
  }
  decap_spares::map_free_sites
  set added [decap_spares::insert_straddling]
  rename decap_spares::place_near {}
  rename decap_spares::place_near_free decap_spares::place_near
  if {$added > 0} {
    decap_spares::legalize
    global_connect
    decap_spares::connect_supplies
  }
  lassign [decap_spares::worst_window] ratio tile logic decap
  utl::info FLW 1104 [format "Decap over logic in edge rows: %d cells; worst window (%s) %.2f%% (%.1f of %.1f um2)." \
    $added $tile [expr {100.0 * $ratio}] $decap $logic]
  if {$ratio < [decap_spares::setting DECAP_FRACTION 0.05]} {
    utl::warn FLW 1105 [format "Decap: window (%s) still holds %.2f%% of its logic area." $tile [expr {100.0 * $ratio}]]
  }
}
