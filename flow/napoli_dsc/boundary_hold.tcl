# Hold margin at the partitions' scan inputs, for the top's ECO local step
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
# 0.075 and 0.193 ns more hold slack than the netlists. The other twelve
# scan inputs read 0.27 ns or more through the view and passed flat.
#
# Each top-level net into a partition's scan input therefore gets delay
# cells beside its driver until the hold slack at the partition's pin, as
# the view gives it at the worst corner, reaches min_slack_ns. Sign-off
# times the partitions' scan inputs only in the shift mode (the views'
# checks there hold only with the scan enable high), where they have more
# than 6 ns to spare, so the delay costs no setup that sign-off sees.
#
# The slack must come from an extraction: on the placement estimates the
# local step read +0.411 ns at u_slice0/scan_in[2] where sign-off read
# +0.076. The ECO's second round therefore does this, on the extraction
# that the first round wrote of its own result, which read the top's hold
# within 2 ps of sign-off in release 1.0 (+0.045 against +0.0437 ns). The
# wire of a net split by a delay cell is then no longer annotated; the
# cell's own delay, which dominates, is timed with its pin loads.

# partition_master  the partition's cell name
# pin_pattern       the partition's input pins to serve
# min_slack_ns      hold slack wanted at each pin through the view (ns)
# cell              the delay cell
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

# max_cells         delay cells at most on one pin
# spef              the extraction of the step's input database
# clock, corner     the clock of the budgets and the corner of hold
# Returns the number of delay cells inserted.
proc eco_partition_input_hold { partition_master pin_pattern min_slack_ns cell max_cells spef clock corner } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {![file isfile $spef]} {
    utl::error FLW 983 "Partition hold: no extraction $spef."
  }
  # Estimates for the nets that the local step has made, the extraction on
  # all others (eco_read_spef scales it to each corner)
  estimate_parasitics -placement
  eco_read_spef $spef
  set shift [boundary_hold_reference_shift $clock $corner]
  set inserted 0
  set pins 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[$iterm getIoType] ne "INPUT" || ![string match $pin_pattern $name] || [$iterm getNet] eq "NULL"} {
        continue
      }
      incr pins
      set pin [get_pins "[get_full_name [get_cells [$inst getName]]]/$name"]
      set before [get_property $pin slack_min]
      if {$before eq "" || $before eq "INF"} {
        utl::error FLW 984 "Partition hold: [$inst getName]/$name has no hold check."
      }
      # As sign-off reads it, from its own reference register
      set before [expr {$before - $shift}]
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
        insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $pin \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name eco_hold_input -net_name eco_hold_input
        set slack [expr {[get_property $pin slack_min] - $shift}]
        incr added
      }
      if {$added > 0} {
        utl::info FLW 986 [format "Partition hold: %s/%s from %+.3f to %+.3f ns behind %d %s." \
          [$inst getName] $name $before $slack $added $cell]
      }
      if {$slack < $min_slack_ns} {
        utl::warn FLW 987 [format "Partition hold: %s/%s stays at %+.3f ns, under %.3f ns, after %d cells." \
          [$inst getName] $name $slack $min_slack_ns $added]
      }
      incr inserted $added
    }
  }
  if {$pins == 0} {
    utl::error FLW 988 "Partition hold: no input of $partition_master matches $pin_pattern."
  }
  return $inserted
}
