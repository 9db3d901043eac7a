# Supply check
# Every supply pin of every instance must be on a supply net of its kind,
# and each supply net must pass check_power_grid. With -floorplanning only
# the fixed instances (the macros) are held to the grid, because the other
# cells are not yet on rows.
proc check_supplies {args} {
  set block [ord::get_db_block]
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        utl::warn FLW 751 "[$inst getName]/[[$iterm getMTerm] getName] is on no net."
        incr faults
      } elseif {[$net getSigType] ne $type} {
        utl::warn FLW 752 "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net."
        incr faults
      }
    }
  }
  if {$faults > 0} {
    utl::error FLW 753 "$faults supply pins are not on a supply net of their kind."
  }

  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName] {*}$args
      incr nets
    }
  }
  if {$nets == 0} {
    utl::error FLW 754 "The design has no supply net."
  }
  utl::info FLW 755 "Supply pins and $nets supply nets are connected."
}
