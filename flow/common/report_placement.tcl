# Placement reports: area, and setup at the slow corner

# Area and utilization
# Utilization is every cell and macro over the core, the floorplan's measure.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set area_report [open $::env(REPORTS_DIR)/place_area.rpt w]
puts $area_report [format "core area        %12.1f um2" $core_area]
puts $area_report [format "standard cells   %12.1f um2 in %d cells" $cell_area $cells]
puts $area_report [format "macros           %12.1f um2" $macro_area]
puts $area_report [format "utilization      %12.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $area_report

# Setup summary
set timing_file $::env(REPORTS_DIR)/place_timing.rpt
set timing [open $timing_file w]
puts $timing "Setup at the slow corner after detailed placement, placement parasitics, ideal clock"
close $timing
report_worst_slack -max -digits 3 >> $timing_file
report_tns -digits 3 >> $timing_file

# Violations by module
# Each endpoint's worst path is counted once, under the modules of its
# startpoint and endpoint. Levels are the cells on the path that are not
# buffers; buffers are counted apart, since repair will resize them.
proc path_module {pin} {
  set parts [split [get_full_name $pin] /]
  if {[llength $parts] <= 2} {
    return "(top)"
  }
  return [join [lrange $parts 0 end-2] /]
}
set paths [find_timing_paths -path_delay max -corner slow -slack_max 0 \
  -group_path_count 100000 -endpoint_path_count 1]
set count {}
set worst {}
foreach path_end $paths {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set key "[path_module $start] -> [path_module $end]"
  set slack [get_property $path_end slack]
  set levels 0
  set buffers 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match *_buf_* $cell]} {
      incr buffers
    } else {
      incr levels
    }
  }
  dict incr count $key
  if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $slack $levels $buffers [get_full_name $start] [get_full_name $end]]
  }
}
set timing [open $timing_file a]
puts $timing "\nViolating endpoints by module: [llength $paths]"
puts $timing [format "%9s %9s %7s %8s  %s" "worst ns" endpoints levels buffers "startpoint module -> endpoint module"]
set ranked {}
if {[dict size $worst] > 0} {
  dict for {key value} $worst {
    lappend ranked [list [lindex $value 0] $key]
  }
}
foreach entry [lsort -real -index 0 $ranked] {
  lassign [dict get $worst [lindex $entry 1]] slack levels buffers
  puts $timing [format "%9.3f %9d %7d %8d  %s" $slack \
    [dict get $count [lindex $entry 1]] $levels $buffers [lindex $entry 1]]
}
close $timing

# The worst path of each module pair, in full
proc pin_or_port {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    return [get_ports $name]
  }
  return $pin
}
set fields {slew cap fanout}
foreach entry [lsort -real -index 0 $ranked] {
  lassign [dict get $worst [lindex $entry 1]] slack levels buffers start end
  report_checks -path_delay max -corner slow -from [pin_or_port $start] -to [pin_or_port $end] \
    -fields $fields -digits 3 >> $timing_file
}

# Memory paths: read data out of each macro, and its inputs
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set cell [get_cells [$inst getName]]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  report_checks -path_delay max -corner slow -through $outputs -group_path_count 3 \
    -fields $fields -digits 3 >> $timing_file
  report_checks -path_delay max -corner slow -to $inputs -group_path_count 3 \
    -fields $fields -digits 3 >> $timing_file
}
