# Floorplan helpers shared by both levels

# The one instance of a kit memory, found by its master
proc memory_instance {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 711 "Expected one instance of $master_name, found [llength $found]."
  }
  return [lindex $found 0]
}

# Core edges in microns: llx lly urx ury
proc core_edges {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
    [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]
}

# Instance box in microns: llx lly urx ury
proc instance_box {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Port names matching each pattern in turn, bits least significant first
proc port_names {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {[llength $matched] == 0} {
      utl::error FLW 712 "No port matches $pattern."
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Place signal ports in a column on the west or east die edge, bottom up in
# the order of the patterns, from y_start and every pitch microns. Each pin
# is snapped to the layer's tracks, which start at the die origin.
proc place_edge_pins {side layer_name y_start pitch patterns} {
  set die [[ord::get_db_block] getDieArea]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set track [ord::dbu_to_microns [$layer getPitch]]
  set width [ord::dbu_to_microns [$layer getWidth]]
  set length [expr {4 * $width}]
  if {$side eq "west"} {
    set x [expr {[ord::dbu_to_microns [$die xMin]] + $length / 2}]
  } else {
    set x [expr {[ord::dbu_to_microns [$die xMax]] - $length / 2}]
  }

  set y [expr {round($y_start / $track) * $track}]
  foreach name [port_names $patterns] {
    place_pin -pin_name $name -layer $layer_name -location [list $x $y] \
      -pin_size [list $length $width]
    set y [expr {$y + $pitch}]
  }
  return $y
}
