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

# Memory clock points from the memory's own slack
#
# A kit memory's clock pins are hung on the register tree at the clock tree
# stage, at a target drawn from the registers that capture its read data.
# Its write paths are not seen there: on the top's fourth pass lane 3's
# chroma buffer was clocked 1.19 ns before the register that launches its
# write data through 8 ns of logic, and missed setup by 0.59 ns at global
# route. Here each memory's clock moves along the ungated tree so that its
# input (write) and output (read) setup slacks come out equal, as far as
# hold at its inputs and at the read-data registers allows, and it stays
# where it is unless the worse of the two gains at least min_gain.

# The worst slack at a macro's data pins of one direction
proc eco_macro_slack { inst direction kind } {
  set worst ""
  foreach pin [get_pins -quiet [get_full_name $inst]/*] {
    if {[get_property $pin direction] ne $direction || [get_property $pin is_clock]} {
      continue
    }
    set slack [get_property $pin $kind]
    if {$slack eq "" || $slack eq "INF" || $slack > 1e10} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The root of the buffer tree that drives a net: up through buffers only
proc eco_tree_root { net } {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
}

# pattern       masters of the memories
# max_um        distance from the clock pin to a branch's driver at most
# max_fanout    sinks on a branch at most, the new pin included
# hold_margin   hold slack kept at the memory's pins and read registers (ns)
# min_gain      least gain in the worse setup slack for a move (ns)
# Returns the number of memories moved.
source $::env(COMMON_FLOW)/clock_tree.tcl
proc eco_balance_memory_clocks { pattern max_um max_fanout hold_margin min_gain } {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    set clock_iterms {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match *_CLK [[$iterm getMTerm] getName]]} {
        if {[$iterm getNet] ne "NULL"} {
          lappend clock_iterms $iterm
        }
      }
    }
    if {[llength $clock_iterms] == 0} {
      continue
    }
    set name [$inst getName]
    set sta_inst [get_cells $name]
    set old_net [[lindex $clock_iterms 0] getNet]
    set clock_pin [get_pins $name/[[[lindex $clock_iterms 0] getMTerm] getName]]
    set arrival [get_property $clock_pin arrival_max_rise]
    set setup_in [eco_macro_slack $sta_inst input slack_max]
    set setup_out [eco_macro_slack $sta_inst output slack_max]
    set hold_in [eco_macro_slack $sta_inst input slack_min]
    set hold_out [eco_macro_slack $sta_inst output slack_min]
    if {$setup_in eq "" || $setup_out eq "" || $arrival eq ""} {
      utl::warn FLW 953 "Memory clock: $name has no timed paths on one side; left where it is."
      continue
    }
    # Later by shift: the inputs gain and the outputs lose it.
    set shift [expr {($setup_out - $setup_in) / 2.0}]
    if {$shift > 0 && $hold_in ne ""} {
      set shift [expr {min($shift, $hold_in - $hold_margin)}]
    }
    if {$shift < 0 && $hold_out ne ""} {
      set shift [expr {max($shift, -($hold_out - $hold_margin))}]
    }
    set before [expr {min($setup_in, $setup_out)}]
    if {[expr {min($setup_in + $shift, $setup_out - $shift)}] - $before < $min_gain} {
      utl::info FLW 954 [format "Memory clock: %s stays (inputs %.3f, outputs %.3f ns)." $name $setup_in $setup_out]
      continue
    }
    set target [expr {$arrival + $shift}]
    lassign [[lindex $clock_iterms 0] getAvgXY] ok px py
    set best ""
    set best_cost 1e30
    # The spare flops' own trees (memory_clocks.tcl) time nothing: left out.
    foreach branch [clock_buffer_tree_nets [eco_tree_root $old_net] spare_clock_root*] {
      lassign $branch net driver
      if {$net eq $old_net || [clock_sink_count $net] + [llength $clock_iterms] > $max_fanout} {
        continue
      }
      lassign [$driver getAvgXY] ok dx dy
      set distance [expr {(abs($dx - $px) + abs($dy - $py)) / [ord::microns_to_dbu 1.0]}]
      if {$distance > $max_um} {
        continue
      }
      set driver_arrival [get_property [get_pins [[$driver getInst] getName]/X] arrival_max_rise]
      # A branch's wire adds about 0.5 ps per um at the slow corner.
      set cost [expr {abs($driver_arrival + $distance * 0.0005 - $target)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $net
      }
    }
    if {$best eq ""} {
      utl::info FLW 955 "Memory clock: no branch of the tree within $max_um um has room for $name."
      continue
    }
    # The moved pins are timed without wire until the extraction is read
    # again after the last move.
    foreach iterm $clock_iterms {
      $iterm disconnect
      $iterm connect $best
    }
    set new_in [eco_macro_slack $sta_inst input slack_max]
    set new_out [eco_macro_slack $sta_inst output slack_max]
    set after [expr {min($new_in, $new_out)}]
    if {$after < $before + $min_gain / 2.0} {
      foreach iterm $clock_iterms {
        $iterm disconnect
        $iterm connect $old_net
      }
      utl::info FLW 956 [format "Memory clock: %s back on %s, %s gave inputs %.3f, outputs %.3f ns." \
        $name [$old_net getName] [$best getName] $new_in $new_out]
      continue
    }
    incr moved
    utl::info FLW 957 [format "Memory clock: %s from %s to %s, inputs %.3f to %.3f, outputs %.3f to %.3f ns." \
      $name [$old_net getName] [$best getName] $setup_in $new_in $setup_out $new_out]
  }
  if {$moved > 0} {
    eco_parasitics
  }
  return $moved
}
