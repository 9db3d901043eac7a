# Useful skew of the ECO's timing step, on the extraction of the routed
# database and ahead of its timing repair
#
# A register that misses setup at its data input while its own outputs
# have time to spare is clocked later: the clock pins of such registers on
# one leaf net go behind a buffer of their own, and a second buffer follows
# while the endpoints still miss and their outputs can still give. On the
# partition's fourth pass the color history's entries_read registers
# missed by 0.14 ns at sign-off, with their clock 0.26 ns ahead of that of
# the index registers that launch into them and 6.7 ns to spare at their
# outputs, and a second round of timing repair made the miss worse.
#
# The tree builder ignores set_clock_latency on pins, so the delay is a
# buffer inserted after the tree. Hold at the delayed registers' inputs
# (the scan path in particular) gets worse by the same amount, and the
# timing repair that follows closes it.

# The worst setup slack over the paths that start at the register's outputs
proc eco_skew_output_slack { inst } {
  set worst ""
  foreach pin [get_pins -quiet [get_full_name $inst]/*] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# margin      the setup slack each delayed endpoint should reach (ns)
# reserve     the slack left at the delayed registers' outputs (ns)
# max_levels  buffers in series at most on one group
# cell        the buffer cell
# step_ns     the delay that one buffer is counted to add at the slow corner
# Returns the number of buffers inserted.
proc eco_useful_skew { margin reserve max_levels cell step_ns } {
  set block [ord::get_db_block]
  # Registers whose data input misses, grouped by the net on their clock pin
  set groups {}
  foreach db_inst [$block getInsts] {
    set master [[$db_inst getMaster] getName]
    if {![string match sg13g2_*df* $master]} {
      continue
    }
    set name [$db_inst getName]
    set data [get_pins -quiet $name/D]
    set clk [get_pins -quiet $name/CLK]
    if {$data eq "" || $clk eq ""} {
      continue
    }
    set slack [get_property $data slack_max]
    if {$slack eq "" || $slack eq "INF" || $slack >= $margin} {
      continue
    }
    set inst [get_cells $name]
    set out_slack [eco_skew_output_slack $inst]
    if {$out_slack eq "" || $out_slack - $reserve <= 0.0} {
      utl::info FLW 950 [format "Useful skew: %s misses by %.3f ns, its outputs have %s ns: left to the repair." \
        $name $slack $out_slack]
      continue
    }
    set net [get_full_name [get_nets -of_objects $clk]]
    dict lappend groups $net $name
  }

  # Each round puts one chain in front of each group that still misses:
  # as many buffers as the miss asks for at step_ns each, within what its
  # outputs can give and max_levels in all. The extraction is read again
  # after each round, so that the new wires are timed.
  set inserted 0
  set levels {}
  dict for {net_name names} $groups {
    dict set levels $net_name 0
  }
  for {set round 1} {$round <= 3 && [dict size $groups] > 0} {incr round} {
    set next {}
    dict for {net_name names} $groups {
      set names [lsort -unique $names]
      lassign [eco_skew_group_slack $names] worst_in least_out
      if {$worst_in eq "" || $worst_in >= $margin} {
        continue
      }
      set room [expr {$least_out eq "" ? 1e9 : $least_out - $reserve}]
      set need [expr {$margin - $worst_in}]
      set give [expr {min($need, $room)}]
      set count [expr {int(ceil($give / $step_ns))}]
      set done [dict get $levels $net_name]
      set count [expr {min($count, $max_levels - $done)}]
      if {$count <= 0} {
        utl::info FLW 951 [format "Useful skew: %d registers on %s stop at %.3f ns, outputs %s ns, %d buffers." \
          [llength $names] $net_name $worst_in $least_out $done]
        continue
      }
      # The chain goes at the centre of the group's clock pins.
      set xs 0.0
      set ys 0.0
      set load_pins {}
      foreach name $names {
        set pin [get_pins $name/CLK]
        lappend load_pins $pin
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
      }
      set location [list [ord::dbu_to_microns [expr {round($xs / [llength $names])}]] \
        [ord::dbu_to_microns [expr {round($ys / [llength $names])}]]]
      set base "skew_[regsub -all {[^A-Za-z0-9_]} $net_name _]"
      for {set i 0} {$i < $count} {incr i} {
        set net [get_nets -of_objects [lindex $load_pins 0]]
        set level [expr {$done + $i}]
        insert_buffer -buffer_cell $cell -net $net -load_pins $load_pins -location $location \
          -buffer_name ${base}_${level}_buffer -net_name ${base}_${level}
        incr inserted
      }
      dict set levels $net_name [expr {$done + $count}]
      set last [get_full_name [get_nets -of_objects [lindex $load_pins 0]]]
      dict set next $last $names
      dict set levels $last [expr {$done + $count}]
      utl::info FLW 952 [format "Useful skew: round %d, %d registers on %s behind %d more buffers (%d in all), data slack %.3f ns, outputs %s ns." \
        $round [llength $names] $net_name $count [expr {$done + $count}] $worst_in $least_out]
    }
    set groups $next
    if {[dict size $groups] > 0} {
      # New wires get placement estimates; the rest keep the extraction.
      eco_parasitics
    }
  }
  return $inserted
}

# The worst setup slack at the group's inputs (the clock pin aside) and the
# least at its outputs
proc eco_skew_group_slack { names } {
  set worst_in ""
  set least_out ""
  foreach name $names {
    foreach pin [get_pins -quiet $name/*] {
      if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack eq "" || $slack eq "INF"} {
        continue
      }
      if {$worst_in eq "" || $slack < $worst_in} {
        set worst_in $slack
      }
    }
    set out_slack [eco_skew_output_slack [get_cells $name]]
    if {$out_slack ne "" && ($least_out eq "" || $out_slack < $least_out)} {
      set least_out $out_slack
    }
  }
  return [list $worst_in $least_out]
}
