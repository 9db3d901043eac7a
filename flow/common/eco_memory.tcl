# Memory clock points of the ECO's timing step, from the memory's own slack
# (top only: ECO_MEMORY_PATTERN)
#
# A kit memory's clock pins are hung on the register tree at the clock tree
# stage, at a target drawn from the registers that capture its read data.
# Its write paths are not seen there: on the top's fourth pass lane 3's
# chroma buffer was clocked 1.19 ns before the register that launches its
# write data through 8 ns of logic, and missed setup by 0.59 ns at global
# route. Here each memory's clock is shifted so that its input (write) and
# output (read) setup slacks come out equal: later behind a chain of
# buffers at its clock pins, earlier by a move to an earlier branch of the
# ungated tree. Only a memory whose worse side misses the need changes,
# and only if that side gains at least min_gain.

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
# need          memories whose worse setup slack is at least this stay (ns)
# min_gain      least gain in the worse setup slack for a move (ns)
# max_levels    buffers in series at most for a later clock
# cell          the buffer cell
# step_ns       the delay that one buffer is counted to add (ns)
# Returns the number of memories whose clock changed.
source $::env(COMMON_FLOW)/clock_tree.tcl
proc eco_balance_memory_clocks { pattern max_um max_fanout need min_gain max_levels cell step_ns } {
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
    if {$setup_in eq "" || $setup_out eq "" || $arrival eq ""} {
      utl::warn FLW 953 "Memory clock: $name has no timed paths on one side; left where it is."
      continue
    }
    # Later by shift: the inputs gain and the outputs lose it. Hold at the
    # memory's inputs (or at its read registers, for an earlier clock)
    # loses it too, and the hold repair after this step closes that. On
    # the top's fourth pass a limit at the inputs' hold slack kept every
    # chroma buffer where it was.
    set shift [expr {($setup_out - $setup_in) / 2.0}]
    set before [expr {min($setup_in, $setup_out)}]
    if {$before >= $need} {
      continue
    }
    if {[expr {min($setup_in + $shift, $setup_out - $shift)}] - $before < $min_gain} {
      utl::info FLW 954 [format "Memory clock: %s stays (inputs %.3f, outputs %.3f ns)." $name $setup_in $setup_out]
      continue
    }
    lassign [[lindex $clock_iterms 0] getAvgXY] ok px py
    if {$shift > 0} {
      # A later clock: a chain of buffers beside the memory's clock pins,
      # as many as the shift asks for at step_ns each. The ungated tree has
      # no later branch near the lane memories, whose write registers hang
      # behind the lanes' clock gates.
      set count [expr {min($max_levels, int(ceil($shift / $step_ns)))}]
      set load_pins {}
      foreach iterm $clock_iterms {
        lappend load_pins [get_pins $name/[[$iterm getMTerm] getName]]
      }
      set location [list [ord::dbu_to_microns $px] [ord::dbu_to_microns $py]]
      set base "memory_clock_[regsub -all {[^A-Za-z0-9_]} $name _]"
      for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $load_pins 0]] \
          -load_pins $load_pins -location $location -buffer_name ${base}_${i}_buffer -net_name ${base}_${i}
      }
      incr moved
      utl::info FLW 957 [format "Memory clock: %s later behind %d buffers for %.3f ns (inputs %.3f, outputs %.3f ns)." \
        $name $count $shift $setup_in $setup_out]
      continue
    }

    # An earlier clock: the branch of the ungated tree within max_um whose
    # arrival comes nearest to the target, among those ahead of the
    # memory's own. The spare flops' own trees (memory_clocks.tcl) time
    # nothing and are left out.
    set target [expr {$arrival + $shift}]
    set best ""
    set best_cost 1e30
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
      # A branch's wire adds about 0.5 ps per um at the slow corner.
      set driver_arrival [get_property [get_pins [[$driver getInst] getName]/X] arrival_max_rise]
      set branch_arrival [expr {$driver_arrival + $distance * 0.0005}]
      if {$branch_arrival >= $arrival} {
        continue
      }
      set cost [expr {abs($branch_arrival - $target)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $net
      }
    }
    if {$best eq ""} {
      utl::info FLW 955 "Memory clock: no earlier branch of the tree within $max_um um has room for $name."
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
      utl::info FLW 956 [format "Memory clock: %s back on %s, %s gave inputs %.3f, outputs %.3f ns against %.3f and %.3f." \
        $name [$old_net getName] [$best getName] $new_in $new_out $setup_in $setup_out]
      continue
    }
    incr moved
    utl::info FLW 958 [format "Memory clock: %s from %s to %s, inputs %.3f to %.3f, outputs %.3f to %.3f ns." \
      $name [$old_net getName] [$best getName] $setup_in $new_in $setup_out $new_out]
  }
  if {$moved > 0} {
    eco_parasitics
  }
  return $moved
}

# Memory output pins over their load limit. Design repair leaves a kit
# memory's read data pins as they are: on the fourth top lane 1's chroma
# buffer drove 66.73 fF at the slow corner from A_DOUT[51] on its wire to
# the read register, against the memory's 64 fF. Each output pin of a
# memory whose net's capacitance, at the worst of the loaded corners, is
# over max_pf gets a buffer beside the pin that takes every load.
proc eco_buffer_memory_outputs { pattern max_pf cell } {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      set sta_net [get_nets [$net getName]]
      set cap 0.0
      foreach scene [sta::scenes] {
        set c [expr {[$sta_net capacitance $scene max] * 1e12}]
        if {$c > $cap} {
          set cap $c
        }
      }
      if {$cap <= $max_pf} {
        continue
      }
      set loads {}
      foreach other [$net getITerms] {
        if {$other ne $iterm} {
          lappend loads [get_pins [[$other getInst] getName]/[[$other getMTerm] getName]]
        }
      }
      if {![llength $loads] || [llength [$net getBTerms]]} {
        utl::warn FLW 966 "[$inst getName]/[[$iterm getMTerm] getName]: [format %.4f $cap] pF, not buffered (no cell loads, or a port)."
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      set dbu [$block getDbUnitsPerMicron]
      set name [get_full_name [insert_buffer -buffer_cell $cell -net $sta_net -load_pins $loads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_memory_out -net_name eco_memory_out]]
      utl::info FLW 967 "ECO: [$inst getName]/[[$iterm getMTerm] getName] at [format %.4f $cap] pF buffered by $name."
      incr count
    }
  }
  return $count
}
