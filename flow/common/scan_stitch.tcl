# Scan chain stitching, after global placement
set block [ord::get_db_block]
set db [ord::get_db]
set max_length $::env(SCAN_MAX_LENGTH)
set excluded [expr {[info exists ::env(SCAN_EXCLUDE_CLOCKS)] ? $::env(SCAN_EXCLUDE_CLOCKS) : {}}]

# A synchronizer's first stage is known by its register name, stage1 in both
# napoli_sync and napoli_reset_sync.
set first_stage {(^|[./])stage1(\\?\[[0-9]+\\?\])?(\$|$)}

# Clock root port, nearest clock gate and inversion behind a clock net
proc scan_clock_source {net} {
  global scan_clock_cache
  set key [$net getName]
  if {[info exists scan_clock_cache($key)]} {
    return $scan_clock_cache($key)
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [set scan_clock_cache($key) [list [$bterm getName] {} 0]]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 733 "Clock net $key has no driver."
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_s?lgcp} $master]} {
    set source [scan_clock_source [[$inst findITerm CLK] getNet]]
    lset source 1 [$inst getName]
  } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
    set source [scan_clock_source [[$inst getFirstInput] getNet]]
    if {[string match sg13g2_inv* $master]} {
      lset source 2 [expr {1 - [lindex $source 2]}]
    }
  } else {
    utl::error FLW 734 "Clock net $key is driven by [$inst getName] ($master), which is no clock gate or buffer."
  }
  return [set scan_clock_cache($key) $source]
}

# Items are {inst branch x y}
proc scan_distance {a b} {
  expr {abs([lindex $a 2] - [lindex $b 2]) + abs([lindex $a 3] - [lindex $b 3])}
}

# Nearest-neighbour path through items, from the point {x y}
proc scan_path {items x y} {
  set path {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 2] - $x) + abs([lindex $item 3] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend path $item
    lassign [lrange $item 2 3] x y
  }
  return $path
}

# Two-opt moves that reverse a stretch inside one branch, so the path gets
# shorter without a new branch change
proc scan_untangle {order window} {
  set n [llength $order]
  for {set pass 0} {$pass < 3} {incr pass} {
    set moves 0
    for {set i 0} {$i < $n - 2} {incr i} {
      set a [lindex $order $i]
      for {set j [expr {$i + 2}]} {$j < min($n - 1, $i + $window)} {incr j} {
        set b [lindex $order [expr {$i + 1}]]
        set c [lindex $order $j]
        set e [lindex $order [expr {$j + 1}]]
        if {[lindex $c 1] ne [lindex $b 1]} {
          break
        }
        if {[scan_distance $a $c] + [scan_distance $b $e] < [scan_distance $a $b] + [scan_distance $c $e]} {
          set order [lreplace $order [expr {$i + 1}] $j {*}[lreverse [lrange $order [expr {$i + 1}] $j]]]
          incr moves
        }
      }
    }
    if {$moves == 0} {
      break
    }
  }
  return $order
}

# Net behind a port, past the input buffer that the flow may have added
proc scan_port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
      return [[$inst getFirstOutput] getNet]
    }
  }
  return $net
}

proc scan_place {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Scan flops by clock root
set flops [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    utl::error FLW 735 "[$inst getName] already has its scan input connected."
  }
  lassign [scan_clock_source [[$inst findITerm CLK] getNet]] root branch inverted
  if {$inverted && $root ni $excluded} {
    utl::error FLW 736 "[$inst getName] takes an inverted $root, which no chain of rising-edge flops may hold."
  }
  dict lappend flops $root [list $inst $branch {*}[$inst getLocation]]
}

# Chains by clock root, as in "clk_core:16,17,18 clk_link:19". With one
# scanned root the plan can be left out, and the chains are 0 to
# SCAN_CHAINS-1.
set plan [dict create]
if {[info exists ::env(SCAN_CHAIN_PLAN)] && $::env(SCAN_CHAIN_PLAN) ne ""} {
  foreach entry $::env(SCAN_CHAIN_PLAN) {
    lassign [split $entry :] root ports
    dict set plan $root [split $ports ,]
  }
} else {
  set roots {}
  foreach root [dict keys $flops] {
    if {$root ni $excluded} {
      lappend roots $root
    }
  }
  if {[llength $roots] != 1} {
    utl::error FLW 737 "Scan flops under [llength $roots] clock roots ($roots) need SCAN_CHAIN_PLAN."
  }
  for {set port 0} {$port < $::env(SCAN_CHAINS)} {incr port} {
    dict lappend plan [lindex $roots 0] $port
  }
}
set planned [concat {*}[dict values $plan]]
if {[llength $planned] != $::env(SCAN_CHAINS)} {
  utl::error FLW 738 "SCAN_CHAIN_PLAN holds [llength $planned] chains, SCAN_CHAINS is $::env(SCAN_CHAINS)."
}
foreach root [dict keys $flops] {
  if {![dict exists $plan $root] && $root ni $excluded} {
    utl::error FLW 739 "[llength [dict get $flops $root]] scan flops under $root have no chain in SCAN_CHAIN_PLAN."
  }
}

# Order each root's flops one clock-gate branch at a time, each branch
# starting from its flop nearest to where the last one ended, then cut the
# order into balanced chains
set chains [dict create]
dict for {root ports} $plan {
  if {![dict exists $flops $root]} {
    utl::error FLW 740 "SCAN_CHAIN_PLAN names $root, which clocks no scan flop."
  }
  set branches [dict create]
  foreach item [dict get $flops $root] {
    dict lappend branches [lindex $item 1] $item
  }
  set core [$block getCoreArea]
  set x [$core xMin]
  set y [$core yMin]
  set order {}
  while {[dict size $branches] > 0} {
    set best_distance inf
    dict for {branch items} $branches {
      foreach item $items {
        set distance [expr {abs([lindex $item 2] - $x) + abs([lindex $item 3] - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set next $branch
        }
      }
    }
    lappend order {*}[scan_path [dict get $branches $next] $x $y]
    dict unset branches $next
    lassign [lrange [lindex $order end] 2 3] x y
  }
  set order [scan_untangle $order 40]

  set count [llength $order]
  set k [llength $ports]
  for {set j 0} {$j < $k} {incr j} {
    set port [lindex $ports $j]
    set chain [lrange $order [expr {$j * $count / $k}] [expr {($j + 1) * $count / $k - 1}]]
    if {[llength $chain] > $max_length} {
      utl::error FLW 741 "Chain on scan_out\[$port\] needs [llength $chain] flops, over $max_length."
    }

    # No chain ends on a first stage. It swaps places with the nearest flop
    # of its own branch, or else of any branch.
    if {[regexp $first_stage [[lindex $chain end 0] getName]]} {
      set swap -1
      for {set i [expr {[llength $chain] - 2}]} {$i >= 0} {incr i -1} {
        if {![regexp $first_stage [[lindex $chain $i 0] getName]]} {
          if {[lindex $chain $i 1] eq [lindex $chain end 1]} {
            set swap $i
            break
          } elseif {$swap < 0} {
            set swap $i
          }
        }
      }
      if {$swap < 0} {
        utl::error FLW 742 "Chain on scan_out\[$port\] holds only synchronizer first stages."
      }
      set last [lindex $chain end]
      lset chain end [lindex $chain $swap]
      lset chain $swap $last
      utl::info FLW 752 "Chain $port ends on [[lindex $chain end 0] getName] instead of the first stage [[lindex $last 0] getName]."
    }
    dict set chains $port [list $root $chain]
  }
}

# Stitch
# A lockup latch, transparent while the root clock is low, goes between two
# flops of different branches, so that a late branch cannot take the next
# bit in the same edge. It adds no clock to the chain.
set enable [scan_port_net test_scan_en]
set latch_master [$db findMaster sg13g2_dllrq_1]
set tiehi_master [$db findMaster sg13g2_tiehi]
set tielo_master [$db findMaster sg13g2_tielo]
set buffer_master [$db findMaster sg13g2_buf_1]
set gate_master [$db findMaster sg13g2_and2_1]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]

dict for {port entry} $chains {
  lassign $entry root chain
  set clock [[$block findBTerm $root] getNet]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$port"]
    $scan_in connect $previous
  }
  set lines {}
  set latches 0
  set index 0
  foreach item $chain {
    lassign $item inst branch x y
    if {$index > 0 && $branch ne [lindex $chain [expr {$index - 1}] 1]} {
      set name "scan_lockup_${port}_$index"
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tiehi_master "${name}_tie"]
      set high [odb::dbNet_create $block "${name}_high"]
      set q [odb::dbNet_create $block "${name}_q"]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm GATE_N] connect $clock
      [$latch findITerm D] connect $previous
      [$latch findITerm Q] connect $q
      scan_place $latch $x $y
      scan_place $tie $x $y
      set previous $q
      incr latches
      lappend lines "  latch $name"
    }
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $enable
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$q getNet]
    incr index
    lappend lines "  flop $index [$inst getName] [expr {$branch eq {} ? {-} : $branch}]"
  }

  # The RTL ties scan_out low, directly or behind the port buffer
  set out [[$block findBTerm "scan_out\[$port\]"] getNet]
  set driver [[$out getFirstOutput] getInst]
  set buffer NULL
  if {[string match sg13g2_buf* [[$driver getMaster] getName]]} {
    set buffer $driver
    set driver [[[[$buffer getFirstInput] getNet] getFirstOutput] getInst]
  }
  if {![string match sg13g2_tie* [[$driver getMaster] getName]]} {
    utl::error FLW 743 "scan_out\[$port\] is driven by [$driver getName], not by the RTL's tie cell."
  }
  set tie_net [[$driver getFirstOutput] getNet]
  if {$buffer ne "NULL"} {
    [$buffer getFirstInput] disconnect
    if {[$tie_net getITermCount] == 1 && [$tie_net getBTermCount] == 0} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tie_net
    }
  } elseif {[$tie_net getITermCount] == 1} {
    odb::dbInst_destroy $driver
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port"]
    [$buffer findITerm X] connect $out
    scan_place $buffer {*}[lrange [lindex $chain end] 2 3]
  } else {
    utl::error FLW 744 "The tie cell on scan_out\[$port\] drives other loads too."
  }
  # The chain's last flop reaches scan_out through an AND with
  # test_scan_en, so that the port is low in function mode and known after
  # reset, also where the chain ends on a register without reset.
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$port"]
  set gated [odb::dbNet_create $block "scan_out_gated_$port"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $enable
  [$gate findITerm X] connect $gated
  scan_place $gate {*}[lrange [lindex $chain end] 2 3]
  [$buffer getFirstInput] connect $gated
  lappend lines "  gate scan_out_gate_$port"

  puts $report "chain $port clock $root flops [llength $chain] latches $latches"
  puts $report [join $lines \n]
  utl::info FLW 745 "Chain $port ($root): [llength $chain] flops, $latches lockup latches."
}

# Flops left off the chains hold their scan pins low
set off 0
foreach root $excluded {
  if {![dict exists $flops $root]} {
    continue
  }
  foreach item [dict get $flops $root] {
    lassign $item inst branch x y
    set tie [odb::dbInst_create $block $tielo_master "scan_off_tie_$off"]
    set low [odb::dbNet_create $block "scan_off_low_$off"]
    [$tie findITerm L_LO] connect $low
    [$inst findITerm SCD] connect $low
    [$inst findITerm SCE] connect $low
    scan_place $tie $x $y
    incr off
  }
  puts $report "excluded $root flops [llength [dict get $flops $root]]"
  utl::info FLW 746 "[llength [dict get $flops $root]] flops under $root stay off the chains."
}
close $report

# Check, walking from each scan_out back to its scan_in
proc scan_input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return {}
}

set seen [dict create]
dict for {port entry} $chains {
  lassign $entry root chain
  set net [[$block findBTerm "scan_out\[$port\]"] getNet]
  set walked {}
  set latches 0
  set latched 0
  set gates 0
  while {[scan_input_port $net] eq {}} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 747 "Chain $port breaks at net [$net getName], which has no driver."
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq [$latch_master getName]} {
      incr latches
      incr latched
      set net [[$inst findITerm D] getNet]
    } elseif {[string match sg13g2_buf* $master]} {
      set net [[$inst getFirstInput] getNet]
    } elseif {$master eq [$gate_master getName]} {
      # The output gate, only between the last flop and the port
      if {[llength $walked] > 0 || [[[$inst findITerm B] getNet] getName] ne [$enable getName]} {
        utl::error FLW 753 "Chain $port has [$inst getName] ($master) inside it, or not on test_scan_en."
      }
      incr gates
      set net [[$inst findITerm A] getNet]
    } elseif {[dict exists $seen [$inst getName]] || [$inst findITerm SCE] eq "NULL"
              || [[[$inst findITerm SCE] getNet] getName] ne [$enable getName]} {
      utl::error FLW 748 "Chain $port reaches [$inst getName] ($master) twice, or it is no scan flop on test_scan_en."
    } else {
      # One latch between branches, none inside a branch
      set branch [lindex [scan_clock_source [[$inst findITerm CLK] getNet]] 1]
      if {[llength $walked] > 0 && $latched != ($branch ne $next_branch)} {
        utl::error FLW 751 "Chain $port has $latched lockup latches between [$inst getName] and [[lindex $walked end] getName]."
      }
      dict set seen [$inst getName] $port
      lappend walked $inst
      set next_branch $branch
      set latched 0
      set net [[$inst findITerm SCD] getNet]
    }
  }
  if {$gates != 1} {
    utl::error FLW 754 "scan_out\[$port\] passes $gates gates on test_scan_en, not one."
  }
  if {[scan_input_port $net] ne "scan_in\[$port\]" || [llength $walked] != [llength $chain]
      || [llength $walked] > $max_length || [regexp $first_stage [[lindex $walked 0] getName]]} {
    utl::error FLW 749 "Chain $port walks [llength $walked] flops ($latches latches) from scan_out to [scan_input_port $net], planned [llength $chain], last flop [[lindex $walked 0] getName]."
  }
}
set total [tcl::mathop::+ {*}[lmap root [dict keys $plan] {llength [dict get $flops $root]}]]
if {[dict size $seen] != $total} {
  utl::error FLW 750 "[dict size $seen] of $total scan flops are on a chain."
}
utl::info FLW 732 "$total scan flops in [dict size $chains] chains of at most $max_length, $off left off."
