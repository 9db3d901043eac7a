# Decap, spare clusters and boundary diodes, before the clock tree and again before routing

namespace eval decap_spares {
  variable lines {}
  variable line_ys {}
  variable serial 0
  variable inserted {}
  variable untouched {}
}

proc decap_spares::setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc decap_spares::um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc decap_spares::master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 901 "No library cell $name."
  }
  return $master
}

proc decap_spares::area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc decap_spares::safe_name {text} {
  return [string trim [regsub -all {[^A-Za-z0-9_]+} $text _] _]
}

proc decap_spares::unique_name {base} {
  set block [ord::get_db_block]
  set name $base
  set index 1
  while {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
    set name ${base}_$index
    incr index
  }
  return $name
}

# Cell classes
# Decap and filler are both CORE SPACER in this kit, so decap is told apart
# by name. Spares are told apart by their instance prefix.
proc decap_spares::is_decap {inst} {
  return [expr {[[$inst getMaster] getName] in [setting DECAP_CELLS "sg13g2_decap_8 sg13g2_decap_4"]}]
}

proc decap_spares::is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isCore] || [$master getType] eq "CORE_SPACER"} {
    return 0
  }
  # A spare flop's own clock buffer belongs to the tree, as the check counts it
  set name [$inst getName]
  return [expr {![string match spare_* $name] || [regexp {_clock_buffer\d*$} $name]}]
}

# Free sites
# Every row line keeps three lists of intervals in DBU, on its own site
# grid. The free list leaves out every placed cell, and the open list only
# what the legalizer cannot move (fixed cells, macros, blockages, decap and
# the cells added here). A cell goes into free sites where it can. Where a
# window is full, it goes onto open sites over movable logic, and
# detailed_placement moves that logic aside. The usable list leaves out
# only macros and hard blockages, and tells which windows and squares have
# rows that can take a cell at all.
proc decap_spares::is_hard {inst} {
  variable created
  set master [$inst getMaster]
  return [expr {[$inst getPlacementStatus] ni {PLACED SUGGESTED} || [$master isBlock]
    || [$master getType] eq "CORE_SPACER" || [info exists created($inst)]}]
}

proc decap_spares::map_free_sites {} {
  variable lines
  variable line_ys
  variable free
  variable open
  variable usable
  array unset free
  array unset open
  array unset usable
  set block [ord::get_db_block]

  set by_y {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    set x1 [expr {$x + [$row getSiteCount] * [$row getSpacing]}]
    dict lappend by_y $y [list $x $x1 [$row getSpacing] [$row getOrient] [$site getHeight]]
  }
  set line_ys [lsort -integer [dict keys $by_y]]
  set lines [lmap y $line_ys {list $y [dict get $by_y $y]}]
  if {[llength $lines] == 0} {
    utl::error FLW 902 "The design has no rows."
  }
  set height [lindex $lines 0 1 0 4]

  # Occupied intervals by row line
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      lappend obstacles [$inst getBBox] [is_hard $inst] [[$inst getMaster] isBlock]
    }
  }
  # Soft blockages only steer the global placer away from wiring channels,
  # so their rows stay open to decap and spares.
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend obstacles [$blockage getBBox] 1 [expr {[$blockage getMaxDensity] == 0.0}]
    }
  }
  set taken {}
  set fixed {}
  set blocked {}
  foreach {box hard blocking} $obstacles {
    set y0 [$box yMin]
    set y1 [$box yMax]
    set first [expr {max(0, [lsearch -sorted -integer -bisect $line_ys [expr {$y0 - $height}]])}]
    for {set index $first} {$index < [llength $lines]} {incr index} {
      set y [lindex $lines $index 0]
      if {$y >= $y1} {
        break
      }
      if {$y + $height > $y0} {
        dict lappend taken $index [list [$box xMin] [$box xMax]]
        if {$hard} {
          dict lappend fixed $index [list [$box xMin] [$box xMax]]
        }
        if {$blocking} {
          dict lappend blocked $index [list [$box xMin] [$box xMax]]
        }
      }
    }
  }

  for {set index 0} {$index < [llength $lines]} {incr index} {
    set segment 0
    foreach row [lindex $lines $index 1] {
      set free($index,$segment) [gaps $row [expr {[dict exists $taken $index] ? [dict get $taken $index] : {}}]]
      set open($index,$segment) [gaps $row [expr {[dict exists $fixed $index] ? [dict get $fixed $index] : {}}]]
      set usable($index,$segment) [gaps $row [expr {[dict exists $blocked $index] ? [dict get $blocked $index] : {}}]]
      incr segment
    }
  }
}

# Free intervals of one row segment around the used spans, snapped to sites
proc decap_spares::gaps {row used} {
  lassign $row x0 x1 step
  set gaps {}
  set start $x0
  foreach span [lsort -integer -index 0 $used] {
    lassign $span a b
    if {$b <= $start || $a >= $x1} {
      continue
    }
    if {$a > $start} {
      lappend gaps [list $start $a]
    }
    set start [expr {max($start, $b)}]
  }
  if {$start < $x1} {
    lappend gaps [list $start $x1]
  }
  set snapped {}
  foreach gap $gaps {
    lassign $gap a b
    set a [expr {$x0 + (($a - $x0 + $step - 1) / $step) * $step}]
    set b [expr {$x0 + (($b - $x0) / $step) * $step}]
    if {$b > $a} {
      lappend snapped [list $a $b]
    }
  }
  return $snapped
}

# Take [left, right) out of a list of free intervals
proc decap_spares::carve {gaps left right} {
  set kept {}
  foreach gap $gaps {
    lassign $gap a b
    if {$b <= $left || $a >= $right} {
      lappend kept $gap
      continue
    }
    if {$a < $left} {
      lappend kept [list $a $left]
    }
    if {$b > $right} {
      lappend kept [list $right $b]
    }
  }
  return $kept
}

# Nearest sites of map (free or open) to the point (x, y) in DBU, within
# region if one is given, where the centre of the row line must fall inside
# it
proc decap_spares::place_near {inst x y {region {}} {map free}} {
  variable lines
  variable line_ys
  variable free
  variable open
  upvar 0 $map sites
  set width [[$inst getMaster] getWidth]
  if {$region eq ""} {
    set region [list -inf -inf inf inf]
  }
  lassign $region rx0 ry0 rx1 ry1

  set count [llength $lines]
  set height [lindex $lines 0 1 0 4]
  set start [expr {max(0, [lsearch -sorted -integer -bisect $line_ys [expr {$y - $height / 2}]])}]
  set best {}
  set best_cost inf
  foreach direction {1 -1} {
    set index [expr {$direction > 0 ? $start : $start - 1}]
    for {} {$index >= 0 && $index < $count} {incr index $direction} {
      set line_y [lindex $lines $index 0]
      set centre [expr {$line_y + $height / 2}]
      set dy [expr {abs($centre - $y)}]
      if {$dy >= $best_cost} {
        break
      }
      if {$centre < $ry0 || $centre >= $ry1} {
        if {($direction > 0 && $centre >= $ry1) || ($direction < 0 && $centre < $ry0)} {
          break
        }
        continue
      }
      set segment 0
      foreach row [lindex $lines $index 1] {
        lassign $row x0 x1 step
        foreach gap $sites($index,$segment) {
          lassign $gap a b
          if {$a >= $rx1 || $a - $x >= $best_cost} {
            break
          }
          if {$b <= $rx0 || $x - $b >= $best_cost} {
            continue
          }
          if {$rx0 ne "-inf"} {
            set a [expr {max($a, $x0 + ((int($rx0) - $x0 + $step - 1) / $step) * $step)}]
            set b [expr {min($b, $x0 + ((int($rx1) - $x0) / $step) * $step)}]
          }
          if {$b - $a >= $width} {
            set want [expr {$x - $width / 2}]
            set left [expr {$x0 + round(double($want - $x0) / $step) * $step}]
            set left [expr {min(max($left, $a), $b - $width)}]
            set cost [expr {abs($left + $width / 2 - $x) + $dy}]
            if {$cost < $best_cost} {
              set best_cost $cost
              set best [list $index $segment $left $line_y [lindex $row 3]]
            }
          }
        }
        incr segment
      }
    }
  }
  if {$best eq ""} {
    return 0
  }

  lassign $best index segment left line_y orient
  set right [expr {$left + $width}]
  set free($index,$segment) [carve $free($index,$segment) $left $right]
  set open($index,$segment) [carve $open($index,$segment) $left $right]
  $inst setOrient $orient
  $inst setLocation $left $line_y
  $inst setPlacementStatus PLACED
  return 1
}

proc decap_spares::new_inst {name master} {
  variable inserted
  variable created
  set inst [odb::dbInst_create [ord::get_db_block] $master [unique_name $name]]
  lappend inserted $inst
  set created($inst) 1
  return $inst
}

# Tiles of at most pitch um on a side, equal in size, over the rows' extent
proc decap_spares::tiles {pitch} {
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set columns [expr {max(1, int(ceil([um [expr {$x1 - $x0}]] / $pitch - 1e-6)))}]
  set rows [expr {max(1, int(ceil([um [expr {$y1 - $y0}]] / $pitch - 1e-6)))}]
  return [list $x0 $y0 [expr {double($x1 - $x0) / $columns}] [expr {double($y1 - $y0) / $rows}] \
    $columns $rows]
}

proc decap_spares::tile_box {grid column row} {
  lassign $grid x0 y0 width height
  return [list [expr {round($x0 + $column * $width)}] [expr {round($y0 + $row * $height)}] \
    [expr {round($x0 + ($column + 1) * $width)}] [expr {round($y0 + ($row + 1) * $height)}]]
}

# Area in um2 of a box {x0 y0 x1 y1} in DBU, split by tile
proc decap_spares::add_by_tile {tally_name grid box} {
  upvar 1 $tally_name tally
  lassign $grid gx gy width height columns rows
  lassign $box x0 y0 x1 y1
  set c0 [expr {max(0, int(($x0 - $gx) / $width))}]
  set c1 [expr {min($columns - 1, int(($x1 - 1 - $gx) / $width))}]
  set r0 [expr {max(0, int(($y0 - $gy) / $height))}]
  set r1 [expr {min($rows - 1, int(($y1 - 1 - $gy) / $height))}]
  for {set column $c0} {$column <= $c1} {incr column} {
    for {set row $r0} {$row <= $r1} {incr row} {
      lassign [tile_box $grid $column $row] tx0 ty0 tx1 ty1
      set dx [expr {min($x1, $tx1) - max($x0, $tx0)}]
      set dy [expr {min($y1, $ty1) - max($y0, $ty0)}]
      if {$dx > 0 && $dy > 0} {
        set share [expr {[um $dx] * [um $dy]}]
        if {[dict exists $tally "$column $row"]} {
          set share [expr {$share + [dict get $tally "$column $row"]}]
        }
        dict set tally "$column $row" $share
      }
    }
  }
}

# Usable row area in um2 by tile. A stretch counts in the tile that holds
# its row's centre line, where at least the narrowest decap cell fits
# within the tile, as place_near takes a region. The check of the results
# counts windows and squares the same way.
proc decap_spares::usable_tiles {grid} {
  variable lines
  variable usable
  lassign $grid gx gy width height columns rows
  set min_width inf
  foreach name [setting DECAP_CELLS "sg13g2_decap_8 sg13g2_decap_4"] {
    set min_width [expr {min($min_width, [[master $name] getWidth])}]
  }
  set row_height [lindex $lines 0 1 0 4]
  set tally {}
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set centre [expr {[lindex $lines $index 0] + $row_height / 2}]
    set row [expr {int(($centre - $gy) / $height)}]
    if {$row < 0 || $row >= $rows} {
      continue
    }
    set segment 0
    foreach line_row [lindex $lines $index 1] {
      lassign $line_row x0 - step
      foreach stretch $usable($index,$segment) {
        lassign $stretch a b
        set c0 [expr {max(0, int(($a - $gx) / $width))}]
        set c1 [expr {min($columns - 1, int(($b - 1 - $gx) / $width))}]
        for {set column $c0} {$column <= $c1} {incr column} {
          lassign [tile_box $grid $column $row] tx0 - tx1
          set left [expr {$x0 + ((max($a, $tx0) - $x0 + $step - 1) / $step) * $step}]
          set right [expr {$x0 + ((min($b, $tx1) - $x0) / $step) * $step}]
          set span [expr {$right - $left}]
          if {$span >= $min_width} {
            dict set tally "$column $row" [expr {[um $span] * [um $row_height] \
              + ([dict exists $tally "$column $row"] ? [dict get $tally "$column $row"] : 0.0)}]
          }
        }
      }
      incr segment
    }
  }
  return $tally
}

proc decap_spares::bbox_list {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc decap_spares::logic_area {} {
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_logic $inst]} {
      set total [expr {$total + [area [$inst getMaster]]}]
    }
  }
  return $total
}

# Decap
# Every window of the core with logic is brought up to DECAP_FRACTION of
# its logic area, plus DECAP_MARGIN of that for the buffers that the clock
# tree and repair add later. Every other window with usable rows gets one
# small cell, so that cells added there later (the router's antenna
# diodes, ECO buffers) still find decap beside them. Existing decap
# counts, so a second call only tops up.
proc decap_spares::insert_decap {} {
  variable serial
  variable lines
  set block [ord::get_db_block]
  set fraction [setting DECAP_FRACTION 0.05]
  set target [expr {$fraction * (1.0 + [setting DECAP_MARGIN 0.1])}]
  set large [master [lindex [setting DECAP_CELLS "sg13g2_decap_8 sg13g2_decap_4"] 0]]
  set small [master [lindex [setting DECAP_CELLS "sg13g2_decap_8 sg13g2_decap_4"] end]]
  lassign [window_areas] grid logic decap
  set row_area {}
  foreach line [[ord::get_db_block] getRows] {
    add_by_tile row_area $grid [bbox_list $line]
  }
  set of_rows [usable_tiles $grid]

  set added 0
  set over_logic 0
  set crowded {}
  set added_area 0.0
  set short {}
  set seeded 0
  foreach tile [lsort -unique [concat [dict keys $logic] [dict keys $of_rows]]] {
    set logic_area [expr {[dict exists $logic $tile] ? [dict get $logic $tile] : 0.0}]
    set have [expr {[dict exists $decap $tile] ? [dict get $decap $tile] : 0.0}]
    set need [expr {$target * $logic_area - $have}]
    if {$have <= 0.0 && $need < [area $small] && [dict exists $of_rows $tile]} {
      set need [area $small]
      incr seeded [expr {$logic_area == 0.0}]
    }
    if {$need <= 0.0} {
      continue
    }
    set cells {}
    set count [expr {int($need / [area $large])}]
    for {set index 0} {$index < $count} {incr index} {
      lappend cells $large
    }
    set rest [expr {$need - $count * [area $large]}]
    if {$rest > [area $small]} {
      lappend cells $large
    } elseif {$rest > 0.0} {
      lappend cells $small
    }

    # Spread over the window, row lines in turn and evenly along each. A
    # large cell that finds no gap is tried again as two small ones.
    lassign $tile column row
    set box [tile_box $grid $column $row]
    lassign $box x0 y0 x1 y1
    set height [lindex $lines 0 1 0 4]
    set slots [expr {max(1, ($y1 - $y0) / $height)}]
    set per_line [expr {int(ceil(double([llength $cells]) / $slots))}]
    set index 0
    while {[llength $cells] > 0} {
      set cells [lassign $cells cell]
      set line [expr {$index % $slots}]
      set along [expr {$index / $slots + 0.5 * ($line % 2)}]
      set x [expr {round($x0 + fmod($along + 0.5, $per_line) * ($x1 - $x0) / $per_line)}]
      set y [expr {round($y0 + ($line + 0.5) * ($y1 - $y0) / $slots)}]
      incr index
      set inst [new_inst "decap_${column}_${row}_[incr serial]" $cell]
      if {[place_near $inst $x $y $box]} {
        incr added
        set added_area [expr {$added_area + [area $cell]}]
        continue
      }
      if {$cell eq $large} {
        forget $inst
        set cells [linsert $cells 0 $small $small]
        continue
      }

      # In a full window the cell goes over logic at the edge that faces the
      # sparsest neighbour window, so the logic it displaces has the
      # shortest way out.
      lassign [exit_point $grid $tile $logic $row_area] x y
      if {[place_near $inst $x $y $box open]} {
        incr added
        incr over_logic
        dict incr crowded $tile
        set added_area [expr {$added_area + [area $cell]}]
        continue
      }
      forget $inst
      lappend short $tile
      break
    }
  }
  utl::info FLW 903 [format "Decap: %d cells, %.1f um2 added over %d windows with logic, target %.1f%% of logic area; %d cells over logic in full windows; %d of %d windows with usable rows and no logic given one cell." \
    $added $added_area [dict size $logic] [expr {100.0 * $target}] $over_logic $seeded [dict size $of_rows]]
  if {$over_logic > 0} {
    utl::info FLW 919 "Decap over logic by window: [join [lmap {tile count} $crowded {format "(%s) %d" $tile $count}] {, }]."
  }
  if {[llength $short] > 0} {
    utl::warn FLW 904 "Decap: no free sites left in [llength $short] windows (first at tile [lindex $short 0])."
  }
  return $added
}

# Windows still short after insert_decap, tried again in the rows that
# straddle their lower or upper edge. The windows count a cell's area where
# it overlaps them, while insert_decap gives a row to the window that holds
# its centre line. On the fourth top a window row under a partition held
# only the top 0.94 um of a channel row, so 23 windows there got no decap.
proc decap_spares::insert_straddling {} {
  variable serial
  variable lines
  set fraction [setting DECAP_FRACTION 0.05]
  set target [expr {$fraction * (1.0 + [setting DECAP_MARGIN 0.1])}]
  set small [master [lindex [setting DECAP_CELLS "sg13g2_decap_8 sg13g2_decap_4"] end]]
  set height [lindex $lines 0 1 0 4]
  lassign [window_areas] grid logic decap
  set added 0
  set windows {}
  dict for {tile logic_area} $logic {
    set have [expr {[dict exists $decap $tile] ? [dict get $decap $tile] : 0.0}]
    if {$have >= $fraction * $logic_area} {
      continue
    }
    lassign $tile column row
    lassign [tile_box $grid $column $row] x0 y0 x1 y1
    set region [list $x0 [expr {$y0 - $height / 2}] $x1 [expr {$y1 + $height / 2}]]
    set x [expr {($x0 + $x1) / 2}]
    for {set count 0} {$have < $target * $logic_area && $count < 50} {incr count} {
      set inst [new_inst "decap_${column}_${row}_[incr serial]" $small]
      if {![place_near $inst $x $y0 $region] && ![place_near $inst $x $y1 $region]} {
        forget $inst
        break
      }
      set share {}
      add_by_tile share $grid [bbox_list $inst]
      if {![dict exists $share $tile]} {
        forget $inst
        break
      }
      set have [expr {$have + [dict get $share $tile]}]
      incr added
      dict set windows $tile 1
    }
  }
  utl::info FLW 971 "Decap: $added cells in rows across the edge of [dict size $windows] short windows."
  return $added
}

# Middle of the window's edge towards the neighbour with the least logic
# for its rows
proc decap_spares::exit_point {grid tile logic row_area} {
  lassign $tile column row
  lassign [tile_box $grid $column $row] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set best inf
  set point [list $x $y]
  foreach {dx dy edge_x edge_y} [list -1 0 $x0 $y 1 0 $x1 $y 0 -1 $x $y0 0 1 $x $y1] {
    set next "[expr {$column + $dx}] [expr {$row + $dy}]"
    if {![dict exists $row_area $next]} {
      continue
    }
    set density [expr {([dict exists $logic $next] ? [dict get $logic $next] : 0.0) / [dict get $row_area $next]}]
    if {$density < $best} {
      set best $density
      set point [list $edge_x $edge_y]
    }
  }
  return $point
}

proc decap_spares::forget {inst} {
  variable inserted
  variable created
  unset -nocomplain created($inst)
  set position [lsearch -exact $inserted $inst]
  if {$position >= 0} {
    set inserted [lreplace $inserted $position $position]
  }
  odb::dbInst_destroy $inst
}

# Logic and decap area by window, as {grid logic decap}
proc decap_spares::window_areas {} {
  set grid [tiles [setting DECAP_WINDOW 100]]
  set logic {}
  set decap {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    if {[is_decap $inst]} {
      add_by_tile decap $grid [bbox_list $inst]
    } elseif {[is_logic $inst]} {
      add_by_tile logic $grid [bbox_list $inst]
    }
  }
  return [list $grid $logic $decap]
}

# Worst window of decap against logic, as {ratio tile logic decap}
proc decap_spares::worst_window {} {
  lassign [window_areas] grid logic decap
  if {[dict size $logic] == 0} {
    utl::error FLW 918 "No window holds logic."
  }
  set worst [list inf {} 0.0 0.0]
  dict for {tile logic_area} $logic {
    set have [expr {[dict exists $decap $tile] ? [dict get $decap $tile] : 0.0}]
    set ratio [expr {$have / $logic_area}]
    if {$ratio < [lindex $worst 0]} {
      set worst [list $ratio $tile $logic_area $have]
    }
  }
  return $worst
}

# Windows with usable rows and no decap, in order
proc decap_spares::bare_windows {} {
  lassign [window_areas] grid logic decap
  set bare {}
  foreach tile [lsort -dictionary [dict keys [usable_tiles $grid]]] {
    if {![dict exists $decap $tile]} {
      lappend bare $tile
    }
  }
  return $bare
}

# Spare clusters
# One cluster in every SPARE_PITCH square that has usable rows, and more
# where the logic is densest until the gates and flops reach SPARE_FRACTION
# of the logic area (with SPARE_MARGIN). Every input but the flop's clock
# is tied, its data low and its active-low reset high, with at most
# SPARE_TIE_FANOUT pins on a tie cell, the kit's fanout limit. The flop is
# left without do-not-touch, which would stop the clock tree builder
# (ODB-0370).
proc decap_spares::insert_spares {} {
  variable untouched
  set block [ord::get_db_block]
  set gates [lmap name [setting SPARE_CELLS \
    "sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_2 sg13g2_mux2_1 sg13g2_and2_1 sg13g2_xor2_1"] {master $name}]
  set flop [master [setting SPARE_FLOP sg13g2_sdfrbpq_1]]
  lassign [setting SPARE_TIE_LOW "sg13g2_tielo L_LO"] low_name low_pin
  lassign [setting SPARE_TIE_HIGH "sg13g2_tiehi L_HI"] high_name high_pin
  set tie_low [master $low_name]
  set tie_high [master $high_name]
  set fanout [setting SPARE_TIE_FANOUT 8]
  set clock_net [$block findNet [setting SPARE_CLOCK_NET clk_core]]
  if {$clock_net eq "NULL"} {
    utl::error FLW 918 "Spare flops: no clock net [setting SPARE_CLOCK_NET clk_core]."
  }
  set cluster_area [area $flop]
  foreach gate $gates {
    set cluster_area [expr {$cluster_area + [area $gate]}]
  }

  # Squares with usable rows, and their logic. Rows under a hard blockage
  # take no cell, and a cluster aimed at them went to the nearest free
  # rows, outside its square and often split across a memory (the gaps
  # between back-to-back memory bands at the top).
  set grid [tiles [setting SPARE_PITCH 150]]
  lassign [lrange $grid 4 5] columns rows
  set row_area [usable_tiles $grid]
  set logic {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [is_logic $inst]} {
      add_by_tile logic $grid [bbox_list $inst]
    }
  }

  # Clusters from an earlier pass count, so a second pass only tops up
  set present {}
  set last {}
  set spare_area 0.0
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(\d+)_(\d+)_} [$inst getName] - column row serial]} {
      continue
    }
    dict set present "$column $row" $serial 1
    if {![dict exists $last "$column $row"] || $serial > [dict get $last "$column $row"]} {
      dict set last "$column $row" $serial
    }
    if {[$inst getMaster] ni [list $tie_low $tie_high]} {
      set spare_area [expr {$spare_area + [area [$inst getMaster]]}]
    }
  }

  set clusters {}
  set skipped {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set count [expr {[dict exists $present "$column $row"] ? [dict size [dict get $present "$column $row"]] : 0}]
      if {[dict exists $row_area "$column $row"]} {
        dict set clusters "$column $row" [expr {max(1, $count)}]
      } else {
        lappend skipped "$column $row"
      }
    }
  }
  set logic_total [logic_area]
  set wanted [expr {int(ceil([setting SPARE_FRACTION 0.02] * (1.0 + [setting SPARE_MARGIN 0.1]) \
    * $logic_total / $cluster_area))}]
  while {[llength [dict keys $clusters]] > 0 && [tcl::mathop::+ {*}[dict values $clusters]] < $wanted} {
    set best {}
    set best_share -1.0
    dict for {tile count} $clusters {
      set share [expr {([dict exists $logic $tile] ? [dict get $logic $tile] : 0.0) / ($count + 1)}]
      if {$share > $best_share} {
        set best $tile
        set best_share $share
      }
    }
    dict incr clusters $best
  }

  set made 0
  set astray {}
  dict for {tile count} $clusters {
    lassign $tile column row
    set box [tile_box $grid $column $row]
    set first [expr {[dict exists $present $tile] ? [dict size [dict get $present $tile]] : 0}]
    set serial [expr {[dict exists $last $tile] ? [dict get $last $tile] : -1}]
    foreach target [lrange [cluster_targets $box $count] $first end] {
      lassign $target x y
      set prefix "spare_${column}_${row}_[incr serial]"
      set members {}
      foreach master [concat [list $flop] $gates] {
        set kind [regsub {_[0-9]+$} [regsub {^sg13g2_} [$master getName] {}] {}]
        lappend members [new_inst ${prefix}_$kind $master]
      }

      # Ties, with the active-low pins (*_B) held high. The flop's clock
      # joins the clock root, so that it is a sink of the tree and timed
      # like every other register, and an ECO needs no clock wiring.
      set low_pins {}
      set high_pins {}
      foreach inst $members {
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
            continue
          }
          if {[$iterm isClocked]} {
            $iterm connect $clock_net
            continue
          }
          if {[string match *_B [[$iterm getMTerm] getName]]} {
            lappend high_pins $iterm
          } else {
            lappend low_pins $iterm
          }
        }
      }
      set ties {}
      foreach {label master pin pins} [list low $tie_low $low_pin $low_pins high $tie_high $high_pin $high_pins] {
        for {set first 0} {$first < [llength $pins]} {incr first $fanout} {
          set suffix [expr {$first / $fanout}]
          set tie [new_inst ${prefix}_tie${label}_$suffix $master]
          set net [odb::dbNet_create $block [unique_name ${prefix}_${label}_$suffix]]
          [$tie findITerm $pin] connect $net
          foreach iterm [lrange $pins $first [expr {$first + $fanout - 1}]] {
            $iterm connect $net
          }
          lappend ties $tie
        }
      }

      set sum_x 0
      set sum_y 0
      foreach inst [concat $members $ties] {
        if {![place_near $inst $x $y $box] && ![place_near $inst $x $y $box open] && ![place_near $inst $x $y]} {
          utl::error FLW 905 "No free site left for [$inst getName]."
        }
        if {$inst ne [lindex $members 0]} {
          lappend untouched $inst
        }
        if {$inst in $members} {
          set spare_area [expr {$spare_area + [area [$inst getMaster]]}]
        }
        lassign [bbox_list $inst] ix0 iy0 ix1 iy1
        set sum_x [expr {$sum_x + ($ix0 + $ix1) / 2}]
        set sum_y [expr {$sum_y + ($iy0 + $iy1) / 2}]
      }
      set cx [expr {$sum_x / ([llength $members] + [llength $ties])}]
      set cy [expr {$sum_y / ([llength $members] + [llength $ties])}]
      lassign $box bx0 by0 bx1 by1
      if {$cx < $bx0 || $cx >= $bx1 || $cy < $by0 || $cy >= $by1} {
        lappend astray $prefix
      }
      incr made
    }
  }

  utl::info FLW 906 [format "Spares: %d clusters added, %d in all in %d of %d squares of %.1f x %.1f um, %.1f um2 of gates and flops, %.2f%% of %.1f um2 of logic." \
    $made [tcl::mathop::+ 0 {*}[dict values $clusters]] [dict size $clusters] [expr {$columns * $rows}] \
    [um [lindex $grid 2]] [um [lindex $grid 3]] $spare_area [expr {100.0 * $spare_area / $logic_total}] $logic_total]
  if {[llength $skipped] > 0} {
    utl::info FLW 907 "Spares: [llength $skipped] squares have no usable rows and get no cluster: [join [lmap tile $skipped {format (%s) $tile}] { }]."
  }
  if {[llength $astray] > 0} {
    utl::warn FLW 908 "Spares: [llength $astray] clusters have their centre outside their square (first [lindex $astray 0])."
  }
  return $made
}

# Targets for count clusters in a square, the centres of the sub-squares
# with the most usable row area
proc decap_spares::cluster_targets {box count} {
  variable lines
  variable usable
  lassign $box x0 y0 x1 y1
  set split [expr {int(ceil(sqrt($count)))}]
  set grid [list $x0 $y0 [expr {double($x1 - $x0) / $split}] [expr {double($y1 - $y0) / $split}] $split $split]
  set height [lindex $lines 0 1 0 4]
  set row_area {}
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line_y [lindex $lines $index 0]
    if {$line_y + $height <= $y0 || $line_y >= $y1} {
      continue
    }
    for {set segment 0} {$segment < [llength [lindex $lines $index 1]]} {incr segment} {
      foreach stretch $usable($index,$segment) {
        lassign $stretch a b
        set clipped [list [expr {max($x0, $a)}] [expr {max($y0, $line_y)}] \
          [expr {min($x1, $b)}] [expr {min($y1, $line_y + $height)}]]
        if {[lindex $clipped 0] < [lindex $clipped 2] && [lindex $clipped 1] < [lindex $clipped 3]} {
          add_by_tile row_area $grid $clipped
        }
      }
    }
  }
  set ranked [lsort -real -decreasing -stride 2 -index 1 $row_area]
  set targets {}
  for {set index 0} {$index < $count} {incr index} {
    lassign [lrange $ranked [expr {2 * ($index % ($split * $split))}] end] tile
    if {$tile eq ""} {
      set tile [lindex $ranked 0]
    }
    lassign [tile_box $grid {*}$tile] sx0 sy0 sx1 sy1
    lappend targets [list [expr {($sx0 + $sx1) / 2}] [expr {($sy0 + $sy1) / 2}]]
  }
  return $targets
}

# One diode on net near (x, y), unless an earlier pass has placed it
proc decap_spares::diode {name net x y} {
  variable untouched
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    return 0
  }
  set master [master [setting BOUNDARY_DIODE_CELL sg13g2_antennanp]]
  set inst [new_inst $name $master]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      [$inst findITerm [$mterm getName]] connect $net
      break
    }
  }
  if {![place_near $inst $x $y]} {
    utl::error FLW 909 "No free site left for [$inst getName]."
  }
  # No do-not-touch here: it would bar repair from buffering the net.
  return 1
}

# Partition ports
# One diode on every signal input port, beside the port on the core edge,
# because at the top the net outside the partition can collect charge on a
# long wire before it reaches the port's first gate. Ports are taken from
# STA, which knows the clocks.
proc decap_spares::insert_port_diodes {} {
  set core [[ord::get_db_block] getCoreArea]
  set count 0
  set clocks 0
  foreach port [all_inputs] {
    set bterm [sta::sta_to_db_port $port]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[sta::is_clock_src [sta::get_port_pin $port]] || [$net getSigType] eq "CLOCK"} {
      incr clocks
      continue
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    incr count [diode "diode_port_[safe_name [$bterm getName]]" $net $x $y]
  }
  utl::info FLW 910 "Port diodes: $count added on signal input ports, $clocks clock ports left out."
  return $count
}

# Partition pins at the top
# One diode beside every input pin of every partition instance, on the
# top-level net, and one beside every top-level gate input that a
# partition output drives. Clock pins are left to the clock tree.
proc decap_spares::insert_partition_diodes {} {
  set partition [setting BOUNDARY_DIODE_MACRO dsc_slice]
  set at_inputs 0
  set at_loads 0
  set clocks 0
  set cells [get_cells -quiet -hierarchical -filter "ref_name == $partition"]
  if {[llength $cells] == 0} {
    utl::error FLW 911 "No instance of $partition for the partition diodes."
  }
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    foreach pin [get_pins -of_objects $cell] {
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set name [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal]} {
        if {[sta::is_clock $pin] || [$net getSigType] eq "CLOCK"} {
          incr clocks
          continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          set box [$iterm getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        incr at_inputs [diode "diode_[safe_name [$inst getName]]_[safe_name $name]" $net $x $y]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set gate [$load getInst]
          if {![$load isInputSignal] || [[$gate getMaster] isBlock]
              || [[$gate getMaster] getName] eq [setting BOUNDARY_DIODE_CELL sg13g2_antennanp]} {
            continue
          }
          set box [$gate getBBox]
          incr at_loads [diode "diode_load_[safe_name [$gate getName]]_[safe_name [[$load getMTerm] getName]]" \
            $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
  }
  utl::info FLW 912 "Partition diodes: $at_inputs added at the inputs of [llength $cells] $partition instances, $at_loads at the gates their outputs drive, $clocks clock pins left out."
  return [expr {$at_inputs + $at_loads}]
}

# Legalization
# detailed_placement takes decap for filler (warning DPL-0037) and moves it
# like any cell where it overlaps logic, which would take it out of its
# window. Every cell added here is therefore FIRM, so that logic under it
# moves rather than it, and stays so for the later stages, where the clock
# tree's legalization would otherwise push spares out of their squares.
proc decap_spares::legalize {} {
  variable inserted
  set block [ord::get_db_block]
  foreach inst $inserted {
    $inst setPlacementStatus FIRM
  }
  set before {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set before $inst [$inst getLocation]
    }
  }
  detailed_placement
  set moved 0
  set far 0
  set total 0.0
  set worst 0.0
  set worst_inst ""
  dict for {inst location} $before {
    lassign $location x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    if {$distance > 0.0} {
      incr moved
      incr far [expr {$distance > 10.0}]
      set total [expr {$total + $distance}]
      if {$distance > $worst} {
        set worst $distance
        set worst_inst [$inst getName]
      }
    }
  }
  utl::info FLW 913 [format "Legalization moved %d of %d cells (%d by more than 10 um), %.1f um in all, at most %.2f um (%s)." \
    $moved [dict size $before] $far $total $worst [expr {$worst_inst eq "" ? "none" : $worst_inst}]]
  check_placement -verbose
  utl::info FLW 920 "check_placement finds no violation."
}

# Supplies of the new cells, then do-not-touch on the spares and diodes.
# global_connect skips do-not-touch cells (ODB-0383), so the mark is set
# only once the supply pins are joined.
proc decap_spares::connect_supplies {} {
  variable untouched
  variable inserted
  set loose 0
  foreach inst $inserted {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
        incr loose
      }
    }
  }
  if {$loose > 0} {
    utl::error FLW 914 "$loose supply pins of the inserted cells are on no supply net of their kind after global_connect."
  }
  foreach inst $untouched {
    $inst setDoNotTouch 1
  }
}

# Insertion
# The script can be sourced again on a later stage. It then only tops up
# what the clock tree and repair have diluted, because the cells of an
# earlier pass are counted.
decap_spares::map_free_sites

switch [decap_spares::setting BOUNDARY_DIODES none] {
  ports {
    decap_spares::insert_port_diodes
  }
  partitions {
    decap_spares::insert_partition_diodes
  }
  none {
  }
  default {
    utl::error FLW 915 "BOUNDARY_DIODES must be ports, partitions or none, not $::env(BOUNDARY_DIODES)."
  }
}

# The pass before global routing only tops up decap, since spare flops
# added after the tree would hang on its root.
if {![info exists ::decap_only]} {
  decap_spares::insert_spares
}
decap_spares::insert_decap
decap_spares::legalize

# A window short of its target or bare after legalization gets one more pass
lassign [decap_spares::worst_window] ratio tile
if {$ratio < [decap_spares::setting DECAP_FRACTION 0.05] || [llength [decap_spares::bare_windows]] > 0} {
  decap_spares::map_free_sites
  decap_spares::insert_decap
  decap_spares::legalize
}
lassign [decap_spares::worst_window] ratio tile
if {$ratio < [decap_spares::setting DECAP_FRACTION 0.05]} {
  decap_spares::map_free_sites
  if {[decap_spares::insert_straddling] > 0} {
    decap_spares::legalize
  }
}

global_connect
decap_spares::connect_supplies

lassign [decap_spares::worst_window] ratio tile logic decap
set decap_area 0.0
set decap_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[decap_spares::is_decap $inst]} {
    set decap_area [expr {$decap_area + [decap_spares::area [$inst getMaster]]}]
    incr decap_count
  }
}
set logic_total [decap_spares::logic_area]
utl::info FLW 916 [format "Decap in all: %d cells, %.1f um2, %.2f%% of %.1f um2 of logic; worst window (%s) %.2f%% (%.1f of %.1f um2)." \
  $decap_count $decap_area [expr {100.0 * $decap_area / $logic_total}] $logic_total $tile \
  [expr {100.0 * $ratio}] $decap $logic]
if {$ratio < [decap_spares::setting DECAP_FRACTION 0.05]} {
  utl::warn FLW 917 [format "Decap: window (%s) holds %.2f%% of its logic area." $tile [expr {100.0 * $ratio}]]
}
set bare [decap_spares::bare_windows]
if {[llength $bare] > 0} {
  utl::warn FLW 921 "Decap: [llength $bare] windows with usable rows hold none (first ([lindex $bare 0]))."
}
