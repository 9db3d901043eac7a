# Local repairs of the ECO stage, made ahead of the timing repair on the
# routed database. Each procedure returns the number of edits it made and
# leaves new or moved cells PLACED for the legalisation that follows.

proc eco_dbu { microns } {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc eco_output_iterm { net } {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc eco_distance { a b } {
  lassign [$a getAvgXY] ok ax ay
  lassign [$b getAvgXY] ok bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Register clock pins far from the buffer that drives them. The tree
# builder clustered a few registers of the line buffer controller with
# leaves up to 1.9 mm away, and their clock pins saw 322 ps of slew at the
# typical corner (limit 150). Each group of far sinks within
# cluster_um of one another gets its own buffer at its centre, fed by a
# second buffer beside the driver, so that the near sinks no longer see
# the long wire either.
proc eco_split_far_clock_sinks { max_um cluster_um far_cell near_cell } {
  set block [ord::get_db_block]
  set max_dbu [eco_dbu $max_um]
  set cluster_dbu [eco_dbu $cluster_um]
  set nets {}
  foreach inst [$block getInsts] {
    # Registers and latches only: a clock gate moved behind two more
    # buffers would shift its whole branch against the free registers.
    set master [$inst getMaster]
    if {!([$master isSequential] || [$master findMTerm GATE_N] ne "NULL")
        || [string match *lgcp* [$master getName]]} {
      continue
    }
    # A scan lockup latch's clock pin is GATE_N: on the fourth top four of
    # them, on long branches, reached 826 ps of clock slew at the typical
    # corner while this step looked at CLK pins only.
    set clk [$inst findITerm CLK]
    if {$clk eq "NULL"} {
      set clk [$inst findITerm GATE_N]
    }
    if {$clk eq "NULL" || [$clk getNet] eq "NULL"} {
      continue
    }
    dict lappend nets [[$clk getNet] getName] $clk
  }
  set buffers 0
  dict for {name sinks} $nets {
    set net [$block findNet $name]
    set driver [eco_output_iterm $net]
    if {$driver eq ""} {
      continue
    }
    set far {}
    foreach sink $sinks {
      if {[eco_distance $sink $driver] > $max_dbu} {
        lappend far $sink
      }
    }
    # Greedy clusters: the first far sink left and every far sink near it
    while {[llength $far]} {
      set seed [lindex $far 0]
      set group {}
      set rest {}
      foreach sink $far {
        if {[eco_distance $sink $seed] <= $cluster_dbu} {
          lappend group $sink
        } else {
          lappend rest $sink
        }
      }
      set far $rest
      set sx 0
      set sy 0
      set pins {}
      foreach sink $group {
        lassign [$sink getAvgXY] ok x y
        incr sx $x
        incr sy $y
        lappend pins [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
      }
      set n [llength $group]
      set dbu [$block getDbUnitsPerMicron]
      set cx [expr {double($sx) / $n / $dbu}]
      set cy [expr {double($sy) / $n / $dbu}]
      # insert_buffer appends a number to the names given and returns the cell
      set far_name [get_full_name [insert_buffer -buffer_cell $far_cell -net [get_nets [$net getName]] \
        -load_pins $pins -location [list $cx $cy] -buffer_name eco_clk_far -net_name eco_clk_far]]
      lassign [$driver getAvgXY] ok dx dy
      set near_name [get_full_name [insert_buffer -buffer_cell $near_cell -net [get_nets [$net getName]] \
        -load_pins [get_pins $far_name/A] \
        -location [list [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]] \
        -buffer_name eco_clk_near -net_name eco_clk_near]]
      utl::info FLW 940 "ECO: $n clock pins of [$net getName] (from [[$driver getInst] getName]) behind $near_name and $far_name at [format {%.1f %.1f} $cx $cy] um."
      incr buffers
    }
  }
  return $buffers
}

# Tie cells that drive a single pin far away. The flow places ties where
# synthesis left them, and the line buffer's BIST mask pins were tied from
# up to 2.4 mm away (0.85 ns of slew against the memory's 0.60 ns). Each
# such tie moves beside the pin it drives; antenna diodes on its net
# follow the wire and are not counted as loads.
proc eco_move_far_ties { max_um } {
  set block [ord::get_db_block]
  set max_dbu [eco_dbu $max_um]
  set moved 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_tie* $master] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out getIoType] ne "OUTPUT" || [$out getNet] eq "NULL"} {
        continue
      }
      set loads {}
      foreach iterm [[$out getNet] getITerms] {
        if {$iterm ne $out && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1 || [eco_distance [lindex $loads 0] $out] <= $max_dbu} {
        continue
      }
      lassign [[lindex $loads 0] getAvgXY] ok x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  return $moved
}

# Inputs that reach logic with no port buffer: buffer_ports leaves out an
# input whose only load the scan stitch added after it ran (scan_in[2]).
# Antenna diodes stay on the port's side.
proc eco_buffer_bare_inputs { cell } {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set bare {}
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match sg13g2_buf* $master] && ![string match sg13g2_dlygate* $master]
          && ![string match sg13g2_antenna* $master]} {
        lappend bare [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {![llength $bare]} {
      continue
    }
    set box [$bterm getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set name [get_full_name [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
      -load_pins $bare -location [list $x $y] -buffer_name eco_input -net_name eco_input]]
    utl::info FLW 941 "ECO: port [$bterm getName] buffered by $name ahead of [llength $bare] pins."
    incr count
  }
  return $count
}

# Clock inputs whose net runs far before its first buffer. The tree builder
# puts its root buffer at the tree's centre, 2.1 mm from the top's clock
# port, and the port's driver then saw 0.47 pF and 1.48 ns of slew at the
# slow corner. A buffer beside the port takes the long wire.
proc eco_buffer_far_clock_ports { max_um cell } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $port]]
      if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
        continue
      }
      set net [$bterm getNet]
      set box [$bterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set far 0
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok ix iy
        if {abs($ix - $x) + abs($iy - $y) > $max_um * $dbu} {
          set far 1
        }
      }
      if {!$far} {
        continue
      }
      set name [get_full_name [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_clock_port -net_name eco_clock_port]]
      utl::info FLW 948 "ECO: clock port [$bterm getName] buffered by $name beside the port."
      incr count
    }
  }
  return $count
}
