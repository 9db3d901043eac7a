# Walks of a built clock tree, shared by the top's memory clock placement
# (flow/napoli_dsc/memory_clocks.tcl) and the ECO (flow/common/eco_skew.tcl)

# Nets of the buffer tree below a root net, each with its driving pin. The
# walk passes through the kit's buffers only, so it stops at clock gates,
# and skips buffers whose names match skip_pattern.
proc clock_buffer_tree_nets { root {skip_pattern ""} } {
  set found {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      if {$skip_pattern ne "" && [string match $skip_pattern [$inst getName]]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
          lappend found [list [$out getNet] $out]
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $found
}

# Pins on a net other than its driver
proc clock_sink_count { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
      incr count
    }
  }
  return $count
}
