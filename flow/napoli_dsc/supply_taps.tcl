# Supply taps on TopMetal2

source $::env(COMMON_FLOW)/floorplan_helpers.tcl

set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal2]
lassign [core_edges] core_llx core_lly core_urx core_ury
set tap_count 5

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]

  # Ring segments, the full-width TopMetal2 wires nearest each edge
  set north {}
  set south {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne $layer || [$wire isVia]} continue
      set length [expr {[$wire xMax] - [$wire xMin]}]
      if {$length < [ord::microns_to_dbu [expr {$core_urx - $core_llx}]]} continue
      if {$north eq "" || [$wire yMin] > [$north yMin]} { set north $wire }
      if {$south eq "" || [$wire yMin] < [$south yMin]} { set south $wire }
    }
  }
  if {$north eq "" || $south eq ""} {
    utl::error FLW 811 "No TopMetal2 ring segment found for $net_name."
  }

  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial

  # Five taps at each edge, evenly spaced, one ring width square
  foreach wire [list $north $south] {
    set width [expr {[$wire yMax] - [$wire yMin]}]
    for {set k 0} {$k < $tap_count} {incr k} {
      # On the 5 nm manufacturing grid, since the deck checks pin shapes too
      set x [ord::microns_to_dbu [expr {$core_llx + ($k + 0.5) * ($core_urx - $core_llx) / $tap_count}]]
      set x [expr {$x / 10 * 10}]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer [expr {$x - $width / 2}] [$wire yMin] [expr {$x + $width / 2}] [$wire yMax]
      $pin setPlacementStatus FIRM
      utl::info FLW 812 "$net_name tap at ([ord::dbu_to_microns $x], [ord::dbu_to_microns [expr {([$wire yMin] + [$wire yMax]) / 2}]]) um."
    }
  }
}
