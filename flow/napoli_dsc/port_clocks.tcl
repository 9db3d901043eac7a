# Port registers' clock arrivals, for the top's ECO local step
# (flow/napoli_dsc/eco_local.tcl)
#
# The specification holds the registers on port paths within 500 ps of
# their clock's mean arrival at every corner, since the port budgets count
# from that mean (the limit with macros; the mean is over the clock's
# standard-cell registers, the partitions left out). The tree builder
# balances gated branches against the ungated tree only coarsely. In
# release 1.0 the first register of top scan chain 18,
# u_lane1.u_chroma_ctrl.g_collect[0].g_slot[2].sample[8], which takes
# scan_in[18] at its scan data pin, hangs behind a slot's clock gate and
# two levels of buffers, and was clocked 0.546 ns after the mean of clk_core
# (7.628 against 7.082 ns, slow corner).
#
# A register on a port path that comes later than the mean plus
# (limit - margin) at any corner has its clock pin moved up its own branch,
# one buffer at a time, to the input net of the buffer that drove it, until
# the arrival at that net is inside the window. The branch stays the same:
# the walk stops at the first driver that is not a kit buffer (a clock
# gate, the clock port), so the gating is kept, and a move is made only
# where the net above has room under the kit's fanout limit. Both nets of
# each move are routed again. A register that comes too early is reported,
# not moved. Hold at the moved register's fanout (its scan successor) is
# repaired by the timing step that follows, on the extraction.
#
# The arrivals and the mean come from ::clock_arrival::measure, which the
# constraints load. In the ECO's first round they are timed on placement
# estimates, since the local step has no extraction yet; these read the
# register above at +0.410 ns, against +0.546 at sign-off, hence the margin.
# The second round times them on the extraction that the first round wrote
# of its own result.

source $::env(COMMON_FLOW)/clock_tree.tcl

# The driving pin of a net, or "" for a port or an undriven net
proc port_clock_net_driver { net } {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Clock pins of the registers on port paths, as a dict of full pin names:
# the capture clock pins of the checks on paths from the data inputs, and
# the startpoints of the fanin of outputs that have an output delay.
proc port_clock_register_pins { } {
  set pins {}
  set inputs [all_inputs -no_clocks]
  if {[llength $inputs]} {
    foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000000 -from $inputs] {
      if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} {
        dict set pins [get_full_name [[$end target_clk_path] pin]] 1
      }
    }
  }
  set outputs {}
  foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000000 -to [all_outputs]] {
    if {[$end is_output_delay]} {
      lappend outputs [$end pin]
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
      dict set pins [get_full_name $pin] 1
    }
  }
  return $pins
}

# The worst offset from the mean over the corners of a {corner seconds}
# dict, in ns, signed (late positive)
proc port_clock_offset { corners means } {
  set worst 0.0
  dict for {corner time} $corners {
    if {![dict exists $means $corner]} {
      continue
    }
    set off [expr {($time - [dict get $means $corner]) * 1e9}]
    if {abs($off) > abs($worst)} {
      set worst $off
    }
  }
  return $worst
}

# limit_ns      the specification's window around the mean (ns)
# margin_ns     kept inside the window (ns)
# max_fanout    sinks on a net at most, the moved pin included
# spef          the extraction of the step's input database, or ""
# Returns the number of clock pins moved.
proc port_clock_parasitics { spef } {
  estimate_parasitics -placement
  if {$spef ne ""} {
    if {![file isfile $spef]} {
      utl::error FLW 980 "Port clocks: no extraction $spef."
    }
    eco_read_spef $spef
  }
}

proc eco_port_register_clocks { limit_ns margin_ns max_fanout spef } {
  set block [ord::get_db_block]
  port_clock_parasitics $spef
  set registers [port_clock_register_pins]
  if {[dict size $registers] == 0} {
    utl::error FLW 972 "Port clocks: no register on a port path was found."
  }
  set window [expr {$limit_ns - $margin_ns}]
  set moved 0
  foreach clock [all_clocks] {
    if {[get_property $clock is_virtual]} {
      continue
    }
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
      continue
    }
    set late {}
    set count 0
    set worst 0.0
    dict for {pin corners} $pins {
      set pin_name [get_full_name $pin]
      if {![dict exists $registers $pin_name]} {
        continue
      }
      incr count
      set off [port_clock_offset $corners $means]
      if {abs($off) > abs($worst)} {
        set worst $off
      }
      if {$off > $window} {
        lappend late [list $pin $pin_name $off]
      } elseif {$off < -$window} {
        utl::warn FLW 975 [format "Port clocks: %s is %.3f ns before the mean of %s; left where it is." \
          $pin_name [expr {-$off}] $name]
      }
    }
    set mean_text [join [lmap {corner time} $means { format "%s %.3f" $corner [expr {$time * 1e9}] }] ", "]
    utl::info FLW 974 [format "Port clocks: %s, %d registers on port paths, mean arrival %s ns, worst offset %+.3f ns, %d later than %.3f ns after it." \
      $name $count $mean_text $worst [llength $late] $window]
    foreach entry $late {
      lassign $entry pin pin_name off
      set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [$pin port_name]]
      if {$iterm eq "NULL"} {
        utl::error FLW 979 "Port clocks: $pin_name is not in the database."
      }
      set start [[$iterm getNet] getName]
      set predicted $off
      while {$predicted > $window} {
        set net [$iterm getNet]
        set driver [port_clock_net_driver $net]
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
          break
        }
        set above [[[$driver getInst] findITerm A] getNet]
        if {$above eq "NULL" || [clock_sink_count $above] + 1 > $max_fanout} {
          break
        }
        set input [get_pins [[$driver getInst] getName]/A]
        set arrivals [::clock_arrival::at_vertex [lindex [$input vertices] 0] rise 1]
        if {![dict exists $arrivals $name]} {
          break
        }
        set next [port_clock_offset [dict get $arrivals $name] $means]
        if {$next < -$window} {
          break
        }
        set predicted $next
        $iterm disconnect
        $iterm connect $above
        lappend ::eco_rewire_nets [$net getName] [$above getName]
      }
      if {[[$iterm getNet] getName] eq $start} {
        utl::warn FLW 976 [format "Port clocks: %s is %.3f ns after the mean of %s, and its branch has no earlier net with room." \
          $pin_name $off $name]
        continue
      }
      incr moved
      utl::info FLW 977 [format "Port clocks: %s from %s (%+.3f ns) to %s (about %+.3f ns)." \
        $pin_name $start $off [[$iterm getNet] getName] $predicted]
    }
  }
  if {$moved > 0} {
    # The arrivals after the moves, with the moved pins' nets estimated
    port_clock_parasitics $spef
    foreach clock [all_clocks] {
      if {[get_property $clock is_virtual] || [get_property $clock is_generated]} {
        continue
      }
      lassign [::clock_arrival::measure $clock] name pins means
      set worst 0.0
      dict for {pin corners} $pins {
        if {[dict exists $registers [get_full_name $pin]]} {
          set off [port_clock_offset $corners $means]
          if {abs($off) > abs($worst)} {
            set worst $off
          }
        }
      }
      if {[dict size $means]} {
        utl::info FLW 978 [format "Port clocks: %s, worst offset of its port registers after the moves %+.3f ns." $name $worst]
      }
    }
  }
  return $moved
}
