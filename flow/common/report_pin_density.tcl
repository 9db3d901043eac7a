# Signal-pin density of a placed database in square bins: each cell's
# signal pins counted in the bin that holds its centre. Crowded pins are
# where Metal2 runs short of tracks before global routing shows any
# overflow: where the partition's detailed routing stalled, bins of 20 by
# 20 um held up to 151 signal pins, against 55 on average.
# Inputs: ODB (the database), REPORT (the report file), BIN (um, default 20)
# and LIMIT (pins above which a bin counts as crowded, default 100).
set bin 20.0
if {[info exists ::env(BIN)] && $::env(BIN) ne ""} {
  set bin $::env(BIN)
}
set limit 100
if {[info exists ::env(LIMIT)] && $::env(LIMIT) ne ""} {
  set limit $::env(LIMIT)
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  utl::error FLW 1101 "$::env(ODB) holds no block."
}

array set pins {}
array set modules {}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  if {$count == 0} {
    continue
  }
  incr cells
  set box [$inst getBBox]
  set x [expr {int(([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron] / $bin)}]
  set y [expr {int(([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron] / $bin)}]
  set key "$x,$y"
  if {![info exists pins($key)]} {
    set pins($key) 0
  }
  incr pins($key) $count
  set module [join [lrange [split [$inst getName] /] 0 end-1] /]
  if {$module eq ""} {
    set module "(top)"
  }
  set module_key "$key|$module"
  if {![info exists modules($module_key)]} {
    set modules($module_key) 0
  }
  incr modules($module_key) $count
}
if {$cells == 0} {
  utl::error FLW 1102 "No placed cell with a signal pin in $::env(ODB)."
}

set total 0
set crowded {}
foreach key [array names pins] {
  incr total $pins($key)
  if {$pins($key) > $limit} {
    lappend crowded [list $key $pins($key)]
  }
}
set crowded [lsort -integer -decreasing -index 1 $crowded]
set ranked [lsort -integer -decreasing -stride 2 -index 1 [array get pins]]

set out [open $::env(REPORT) w]
puts $out "Pin density of $::env(ODB)"
puts $out [format "bins of %.0f by %.0f um: %d with cells, %.1f signal pins a bin on average" \
  $bin $bin [array size pins] [expr {double($total) / [array size pins]}]]
puts $out "bins over $limit pins: [llength $crowded]"
puts $out "worst bins (lower left corner in um, pins, module with the most pins there):"
foreach {key count} [lrange $ranked 0 19] {
  lassign [split $key ,] x y
  set best ""
  set best_count 0
  foreach module_key [array names modules "$key|*"] {
    if {$modules($module_key) > $best_count} {
      set best_count $modules($module_key)
      set best [lindex [split $module_key |] 1]
    }
  }
  puts $out [format "  x %7.1f y %7.1f  %4d  %s (%d)" [expr {$x * $bin}] [expr {$y * $bin}] $count $best $best_count]
}
close $out
utl::info FLW 1103 [format "Pin density: %d bins over %d pins, worst %d." [llength $crowded] $limit \
  [lindex $ranked 1]]
