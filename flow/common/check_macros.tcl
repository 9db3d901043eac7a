# Macro placement check
# Every macro must be fixed, inside the core, on the manufacturing grid, in
# an orientation its LEF allows, clear of every other macro and of every row.
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set faults {}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend faults "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name reaches outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend faults "$name is off the manufacturing grid"
  }
  set orient [$inst getOrient]
  set master [$inst getMaster]
  set allowed {R0 MX MY R180}
  if {[$master getSymmetryR90]} {
    lappend allowed R90 MXR90 MYR90 R270
  }
  if {$orient ni $allowed || (![$master getSymmetryX] && $orient in {MX R180})
      || (![$master getSymmetryY] && $orient in {MY R180})} {
    lappend faults "$name has orientation $orient, which its LEF does not allow"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
        && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin] &&
        [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
      lappend faults "$name lies over row [$row getName]"
      break
    }
  }
}

if {[llength $macros] == 0} {
  lappend faults "the design has no macro"
}
foreach fault $faults {
  utl::warn FLW 741 $fault
}
if {[llength $faults] > 0} {
  utl::error FLW 742 "[llength $faults] macro placement faults."
}
utl::info FLW 743 "[llength $macros] macros are legally placed."
