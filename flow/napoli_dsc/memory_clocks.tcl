# Memory clock pins, taken off the clock net for the tree builder and hung
# on the register tree afterwards, and the spare flops' own clock net
#
# The tree builder puts the memories on its macro tree with the partitions
# and balances them against the partitions' internal insertion delay, so the
# lane memories were clocked about 1.7 ns after the registers that capture
# their read data. Hung on a branch of the register tree close by, they are
# clocked just ahead of those registers.

proc detach_memory_clocks { pattern } {
  set ::memory_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match *_CLK [[$iterm getMTerm] getName]]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
  utl::info FLW 940 "Memory clock pins taken off the tree: [llength $::memory_clock_pins]."
}

source $::env(COMMON_FLOW)/clock_tree.tcl

# Nets of the ungated tree below a root net, each with its driver. The
# spare flops' tree is left out: its shallow branches looked early enough
# to take six memories, whose clocks then hung on nothing timed.
proc ungated_tree_nets { root } {
  return [clock_buffer_tree_nets $root spare_clock_root*]
}

proc capture_clock_arrival { inst } {
  set outputs {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
      lappend outputs [get_pins [$inst getName]/[$mterm getName]]
    }
  }
  set earliest ""
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    set register [get_cells -of_objects $pin]
    if {![string match sg13g2_*df* [get_property $register ref_name]]} {
      continue
    }
    set arrival [get_property [get_pins [get_full_name $register]/CLK] arrival_max_rise]
    if {$arrival ne "" && ($earliest eq "" || $arrival < $earliest)} {
      set earliest $arrival
    }
  }
  return $earliest
}

# Each pin goes on the branch within max_distance whose arrival comes
# nearest to the target, among branches with room under the fanout limit.
proc attach_memory_clocks { max_fanout max_distance early } {
  set block [ord::get_db_block]
  foreach entry $::memory_clock_pins {
    lassign $entry inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set root [$block findNet $net_name]
    lassign [$iterm getAvgXY] ok px py

    set tree [ungated_tree_nets $root]
    set arrivals {}
    set best ""
    set best_cost 1e30
    set nearest ""
    set nearest_distance 1e30
    foreach branch $tree {
      lassign $branch net driver
      if {[clock_sink_count $net] >= $max_fanout} {
        continue
      }
      lassign [$driver getAvgXY] ok dx dy
      set distance [expr {abs($dx - $px) + abs($dy - $py)}]
      if {$distance < $nearest_distance} {
        set nearest_distance $distance
        set nearest $branch
      }
      if {$distance > $max_distance * [ord::microns_to_dbu 1.0]} {
        continue
      }
      set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
      lappend arrivals [list $branch $arrival $distance]
    }
    if {[llength $arrivals] == 0 && $nearest eq ""} {
      utl::error FLW 941 "No branch of $net_name has room for $inst_name/$pin_name."
    }

    # The target is the earliest clock arrival at the registers that
    # capture the memory's read data, less the early margin. Lane 2's
    # chroma reads missed by 0.37 ns against the mean of the flops nearby.
    set target [capture_clock_arrival $inst]
    if {$target eq ""} {
      utl::error FLW 943 "No register captures the read data of $inst_name."
    }
    set target [expr {$target - $early}]
    foreach candidate $arrivals {
      lassign $candidate branch arrival distance
      set cost [expr {abs($arrival - $target) + $distance / [ord::microns_to_dbu 1.0] * 0.0005}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $branch
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      set best $nearest
      set best_distance $nearest_distance
    }
    set net [lindex $best 0]
    $iterm connect $net
    utl::info FLW 942 [format "%s/%s on %s, %.0f um away." $inst_name $pin_name [$net getName] \
      [expr {$best_distance / [ord::microns_to_dbu 1.0]}]]
  }
}

# The spare flops get trees of their own, one for each band between
# partitions, each behind a buffer on the clock root beside the clock port.
# Most stand in the channels, where the register tree has no branch within
# 300 um, and the flops' latency matters to nothing. With one tree for all
# of them, 25 of its nets ran from one channel to the next straight across a
# partition, which the top cannot route over (global route overflow).
proc build_spare_clock_net { root_name pattern } {
  set block [ord::get_db_block]
  set root [$block findNet $root_name]
  set port [[$block findBTerm $root_name] getBBox]

  # Band edges: the middle of each partition
  set middles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dsc_slice"} {
      set box [$inst getBBox]
      lappend middles [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set middles [lsort -integer $middles]

  set bands {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set band [lsearch -sorted -integer -bisect $middles $y]
    dict lappend bands [expr {$band + 1}] $inst
  }

  set count 0
  dict for {band insts} $bands {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] spare_clock_root_$band]
    $buffer setLocation [$port xMin] [$port yMin]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block spare_clock_$band]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root
    [$buffer findITerm X] connect $net
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        if {[$iterm isClocked]} {
          $iterm connect $net
          incr count
        }
      }
    }
  }
  utl::info FLW 944 "Spare flop clock pins behind their own root buffers: $count in [dict size $bands] bands."
}

# The tree builder takes the spare trees' root buffers off the clock net
# it rebuilds: on the fourth top four of the five were left with an open
# input (their flops unclocked, 242 registers at sign-off), and the fifth
# hung on a delay chain of the register tree. After the tree each root
# buffer goes back on the clock port's net.
proc reattach_spare_clock_roots { root_name pattern } {
  set block [ord::get_db_block]
  set root [[$block findBTerm $root_name] getNet]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set input [$inst findITerm A]
    if {[$input getNet] eq $root} {
      continue
    }
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $root
    incr moved
  }
  utl::info FLW 962 "Spare clock root buffers put back on [$root getName]: $moved."
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst findITerm A] getNet] ne $root} {
      utl::error FLW 963 "Spare clock root [$inst getName] is not on [$root getName]."
    }
  }
  return $moved
}

# A spare flop far from the spare tree's last branch gets a buffer beside
# its clock pin, since the tree builder ran the last wire straight to it
# (0.46 ns of clock slew at the slow corner in the trial).
proc buffer_spare_clocks { pattern limit } {
  set count 0
  foreach pin [get_pins $pattern] {
    if {[get_property $pin slew_max] <= $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[$iterm getInst] getLocation] x y
    set name [[$iterm getInst] getName]
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${name}_clock_buffer -net_name ${name}_clock
    incr count
  }
  utl::info FLW 947 "Spare flop clock pins given a buffer of their own: $count."
}
