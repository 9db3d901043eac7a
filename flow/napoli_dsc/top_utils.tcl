# Procedures used by several of the top's floorplan hooks

# The one instance whose name matches the pattern
proc find_instance {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 801 "Expected one instance matching $pattern, found [llength $found]."
  }
  return [lindex $found 0]
}

# Round up to a whole number of grid steps
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}
