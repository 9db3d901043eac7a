# Hold margin at the partitions' inputs, for the top's ECO local step
# (flow/napoli_dsc/eco_local.tcl)
#
# The top times a partition through its Liberty view, whose hold check at
# an input holds the partition's own clock latency as a fixed number. The
# 5% on-chip variation derate of the sign-off never reaches that part of
# the capture clock, and the view is read at the clock slew of its own
# characterisation. Timed flat in release 1.0, with the sign-off's
# constraints and on-chip variation, the scan inputs of the four
# partitions' chain 2 missed hold by 0.031 to 0.117 ns at the fast corner
# (scan_in[2] into u_slice0/u_core/u_history/entry[27][26], whose capture
# clock comes 1.815 ns after the partition's clock pin), where the top's
# sign-off read +0.044 to +0.077 ns through the view: the view read between
# 0.075 and 0.193 ns more hold slack than the netlists. The stream dealer's
# paths into the partitions' chunk inputs passed flat by only 0.003 to
# 0.030 ns, where the view read +0.096 ns and more.
#
# Each top-level net into a partition's input therefore gets delay cells
# beside its driver until the hold slack at the partition's pin, as the
# view gives it at the worst corner, reaches the margin of its rule,
# while its setup slack stays above a floor: a cell that would take it
# lower comes out again.
#
# The slack must come from an extraction: on the placement estimates the
# local step read +0.411 ns at u_slice0/scan_in[2] where sign-off read
# +0.076. The ECO's second round therefore does this, on the extraction
# that the first round wrote of its own result, which read the top's hold
# within 2 ps of sign-off in release 1.0 (+0.045 against +0.0437 ns). The
# wire of a net split by a delay cell is then no longer annotated; the
# cell's own delay, which dominates, is timed with its pin loads.

# The flow's session holds the slow and the fast corner at once, so the
# register that at_mean_arrival names as the port budgets' reference is
# the one nearest the mean at both corners together. Sign-off, one corner a
# session, names the one nearest the fast corner's mean, and its input
# budgets at that corner start from that register's early arrival. In
# release 1.0 the flow's reference came 0.354 ns later at the fast corner
# than the sign-off's (3.398 against 3.044 ns), and the flow read hold at
# u_slice0/scan_in[2] as +0.430 ns where sign-off read +0.076.
# Returns, in ns, how much later the session's reference register of the
# clock is clocked (early) at the corner than the register nearest that
# corner's mean.
proc boundary_hold_reference_shift { clock corner } {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means $corner]} {
    utl::error FLW 990 "Partition hold: $clock has no mean arrival at the $corner corner."
  }
  set mean [dict get $means $corner]
  set best ""
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name $corner]} {
      continue
    }
    set off [expr {abs([dict get $rising $name $corner] - $mean)}]
    if {$best eq "" || $off < [lindex $best 0]} {
      set best [list $off $pin]
    }
  }
  set chosen [array names ::clock_arrival::chosen "$name,*"]
  if {$best eq "" || [llength $chosen] != 1} {
    utl::error FLW 991 "Partition hold: no single reference register of $name (found [llength $chosen])."
  }
  set early {}
  foreach pin [list $::clock_arrival::chosen([lindex $chosen 0]) [lindex $best 1]] {
    set key [list $name $corner rise]
    set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise min]
    if {![dict exists $times $key]} {
      utl::error FLW 992 "Partition hold: [get_full_name $pin] has no early $corner arrival of $name."
    }
    lappend early [dict get $times $key]
  }
  set shift [expr {([lindex $early 0] - [lindex $early 1]) * 1e9}]
  utl::info FLW 993 [format "Partition hold: the session's reference %s is clocked %+.3f ns from %s, the register nearest the %s mean of %s." \
    [get_full_name $::clock_arrival::chosen([lindex $chosen 0])] $shift [get_full_name [lindex $best 1]] $corner $name]
  return $shift
}

# Hold (min) or setup (max) slack at a partition pin as sign-off reads it:
# over the worst few paths into the pin, with the reference shift of the
# check's corner counted on paths that start at a port (a later reference
# makes the flow read hold better and setup worse than sign-off).
proc boundary_hold_pin_slack { pin side shift } {
  set worst ""
  foreach end [find_timing_paths -to $pin -path_delay $side -group_path_count 1 \
                 -endpoint_path_count 8 -unique_paths_to_endpoint] {
    set slack [get_property $end slack]
    if {[[get_property $end startpoint] is_top_level_port]} {
      set slack [expr {$side eq "min" ? $slack - $shift : $slack + $shift}]
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Takes a delay cell out again and puts its loads back on its input net
proc boundary_hold_undo { inst_name } {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Each rule is {pin_pattern min_slack_ns cell max_cells setup_floor_ns},
# the first rule that matches a pin serving it; clock pins are left out. A
# delay cell that would take the pin's setup slack under setup_floor_ns is
# taken out again. The flow's session times the scan inputs' setup at the
# functional budget, with the scan enable free, as the flat timing of the
# functional mode does with the kit's scan flops, whose scan-data checks
# hold in every mode.
# spef              the extraction of the step's input database
# clock             the clock of the budgets
# hold_corner, setup_corner   the corners of each check
# Returns the number of delay cells inserted.
proc eco_partition_input_hold { partition_master rules spef clock hold_corner setup_corner } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {![file isfile $spef]} {
    utl::error FLW 983 "Partition hold: no extraction $spef."
  }
  # Estimates for the nets that the local step has made, the extraction on
  # all others (eco_read_spef scales it to each corner)
  estimate_parasitics -placement
  eco_read_spef $spef
  set hold_shift [boundary_hold_reference_shift $clock $hold_corner]
  set setup_shift [boundary_hold_reference_shift $clock $setup_corner]
  set inserted 0
  set pins 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"
          || [[$iterm getNet] getSigType] in {CLOCK POWER GROUND}} {
        continue
      }
      set rule ""
      foreach candidate $rules {
        if {[string match [lindex $candidate 0] $name]} {
          set rule $candidate
          break
        }
      }
      if {$rule eq ""} {
        continue
      }
      lassign $rule pattern min_slack_ns cell max_cells setup_floor_ns
      set pin [get_pins "[get_full_name [get_cells [$inst getName]]]/$name"]
      if {[sta::is_clock $pin]} {
        continue
      }
      set before [boundary_hold_pin_slack $pin min $hold_shift]
      if {$before eq ""} {
        continue
      }
      incr pins
      set slack $before
      set added 0
      while {$slack < $min_slack_ns && $added < $max_cells} {
        set net [$iterm getNet]
        set driver ""
        foreach other [$net getITerms] {
          if {[$other getIoType] eq "OUTPUT"} {
            set driver $other
          }
        }
        if {$driver eq ""} {
          utl::error FLW 985 "Partition hold: the net [$net getName] into [$inst getName]/$name has no driving cell."
        }
        lassign [$driver getAvgXY] ok x y
        set cell_name [get_full_name [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $pin \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name eco_hold_input -net_name eco_hold_input]]
        set setup [boundary_hold_pin_slack $pin max $setup_shift]
        if {$setup ne "" && $setup < $setup_floor_ns} {
          boundary_hold_undo $cell_name
          utl::warn FLW 987 [format "Partition hold: %s/%s keeps %+.3f ns of hold: one more %s leaves %+.3f ns of setup." \
            [$inst getName] $name $slack $cell $setup]
          break
        }
        set slack [boundary_hold_pin_slack $pin min $hold_shift]
        incr added
      }
      if {$added > 0} {
        utl::info FLW 986 [format "Partition hold: %s/%s from %+.3f to %+.3f ns behind %d %s." \
          [$inst getName] $name $before $slack $added $cell]
      }
      incr inserted $added
    }
  }
  if {$pins == 0} {
    utl::error FLW 988 "Partition hold: no input of $partition_master has a hold check."
  }
  return $inserted
}
