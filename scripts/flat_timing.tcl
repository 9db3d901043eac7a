# Flat timing of one mode and corner over both levels, run by sta with settings from scripts/flat_timing.py

set top $::env(FLAT_TOP)
set instances $::env(FLAT_INSTANCES)
set check $::env(FLAT_CHECK)
set report $::env(FLAT_REPORT)
set side [expr {$check eq "setup" ? "max" : "min"}]

set results [open $::env(FLAT_RESULT) w]
puts $results "mode $::env(FLAT_MODE)"
puts $results "corner $::env(FLAT_CORNER)"
puts $results "check $check"
flush $results

set heading [open $report w]
puts $heading "Flat timing of $top, mode $::env(FLAT_MODE), corner $::env(FLAT_CORNER), $check"
close $heading

# Any input that cannot be read ends the session with code 2, so that it is
# never taken for a slack result.
proc give_up {message} {
  puts $::results "error $message"
  close $::results
  puts "flat_timing: cannot run: $message"
  exit 2
}

proc read_step {what script} {
  if {[catch {uplevel 1 $script} message]} {
    give_up "$what: $message"
  }
}

proc require_file {path} {
  if {![file isfile $path] || ![file readable $path] || [file size $path] == 0} {
    give_up "missing or empty file $path"
  }
}

proc annotation_counts {} {
  with_output_to_variable text { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    give_up "unexpected report_parasitic_annotation output: $text"
  }
  return [list $unannotated $partial]
}

# Libraries
foreach liberty $::env(FLAT_LIBERTY) {
  require_file $liberty
  read_step "reading $liberty" { read_liberty $liberty }
}

# Netlists, partition first
foreach netlist $::env(FLAT_NETLISTS) {
  require_file $netlist
  read_step "reading $netlist" { read_verilog $netlist }
}
read_step "linking $top" { link_design $top }

# A cell that is neither in the Liberty nor in a netlist is linked as an
# empty black box, and link_design only warns about it.
set unlinked {}
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
if {[llength $unlinked]} {
  give_up "[llength $unlinked] instances without a cell model: [lrange $unlinked 0 9]"
}
foreach instance $instances {
  set found [get_cells -quiet $instance]
  if {![llength $found] || ![get_property $found is_hierarchical]} {
    give_up "partition instance $instance is not in $top"
  }
}
set cell_count [sta::network_leaf_instance_count]
puts $results "cells $cell_count"

# Parasitics
# Before any SPEF is read every driver counts as unannotated, which gives
# the total for the share below.
lassign [annotation_counts] drivers
require_file $::env(FLAT_TOP_SPEF)
read_step "reading $::env(FLAT_TOP_SPEF)" { read_spef $::env(FLAT_TOP_SPEF) }
foreach instance $instances {
  require_file $::env(FLAT_PARTITION_SPEF)
  read_step "reading $::env(FLAT_PARTITION_SPEF) for $instance" {
    read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
  }
}
lassign [annotation_counts] unannotated partial
if {$drivers == 0} {
  give_up "the linked design has no drivers"
}

# Outputs that drive no load (the tree's dummy loads, spare cells, unused
# memory outputs) have no wire to extract, so they leave the count.
with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
set dangling 0
foreach line [split $listing "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    incr dangling
  }
}
set drivers [expr {$drivers - $dangling}]
set unannotated [expr {$unannotated - $dangling}]
puts $results "dangling $dangling"
set annotated [expr {100.0 * ($drivers - $unannotated - $partial) / $drivers}]
puts $results [format "annotated %.3f" $annotated]
puts $results "drivers $drivers"
puts $results "unannotated $unannotated"
puts $results "partial $partial"
flush $results
report_parasitic_annotation -report_unannotated >> $report.unannotated
if {$annotated < $::env(FLAT_MIN_ANNOTATED)} {
  give_up [format "parasitics cover %.2f%% of %d drivers (%d unannotated, %d partly, %d without load left out), below %s%%" \
    $annotated $drivers $unannotated $partial $dangling $::env(FLAT_MIN_ANNOTATED)]
}

# Constraints
# With clock_tree_built set, at_mean_arrival in an SDC measures the
# propagated tree, as sign-off does on the routed layout.
set clock_tree_built 1
# The top's sign-off writes the constraints of each mode and corner as it
# resolved them, in ns, fF and kohm and without a set_units line: read in
# the libraries' units, every set_load would be 1000 times too large.
# FLAT_SDC_UNITS says which units the SDC is in.
with_output_to_variable units { report_units }
foreach quantity {time capacitance resistance} {
  if {![regexp -line "^\\s*$quantity 1(\\S+)\\s*$" $units -> library($quantity)]} {
    give_up "no $quantity unit in report_units: $units"
  }
}
switch -- $::env(FLAT_SDC_UNITS) {
  signoff { set_cmd_units -time ns -capacitance fF -resistance kohm }
  library {}
  default { give_up "FLAT_SDC_UNITS is '$::env(FLAT_SDC_UNITS)', not signoff or library" }
}
require_file $::env(FLAT_SDC)
# with_output_to_variable would swallow a Tcl error in the SDC, so the
# messages are caught by hand.
sta::redirect_string_begin
set failed [catch {read_sdc $::env(FLAT_SDC)} message]
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {$failed} {
  give_up "reading $::env(FLAT_SDC): $message"
}
set_cmd_units -time $library(time) -capacitance $library(capacitance) -resistance $library(resistance)

# sta only warns about an object the SDC names and the netlist lacks, and
# drops the constraint.
set dropped [regexp -all -inline -line {^Warning.* not found.*$} $sdc_messages]
if {[llength $dropped]} {
  give_up "[llength $dropped] SDC objects not found, first: [lindex $dropped 0]"
}
set_propagated_clock [all_clocks]
# Timed as sign-off times each level: on-chip variation, so that the
# clock paths' common part is not derated against itself, with recovery,
# removal and clock-gating checks
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Slack
read_step "timing" {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  set failing [sta::endpoint_violation_count $side]
}

# Paths across the partition boundary
set leaving {}
set entering {}
foreach instance $instances {
  lappend leaving {*}[get_pins -quiet -filter "direction == output" $instance/*]
  lappend entering {*}[get_pins -quiet -filter "direction == input" $instance/*]
}
if {![llength $leaving] || ![llength $entering]} {
  give_up "no boundary pins on $instances"
}
set boundary_worst ""
foreach pins [list $leaving $entering] {
  foreach path_end [find_timing_paths -through $pins -path_delay $side -group_path_count 1] {
    set slack [get_property $path_end slack]
    if {$boundary_worst eq "" || $slack < $boundary_worst} {
      set boundary_worst $slack
    }
  }
}

puts $results [format "worst_slack %.4f" $worst]
puts $results [format "tns %.4f" $total]
puts $results "failing_endpoints $failing"
if {$boundary_worst eq ""} {
  puts $results "boundary_slack none"
} else {
  puts $results [format "boundary_slack %.4f" $boundary_worst]
}

# Report
set paths $::env(FLAT_PATHS)
set channel [open $report a]
puts $channel [format "Parasitics: %.2f%% of %d drivers annotated, %d cells" $annotated $drivers $cell_count]
puts $channel [format "Worst slack %.4f ns, TNS %.4f ns, %d failing endpoints" $worst $total $failing]
puts $channel "\n== Worst paths of the mode\n"
close $channel
report_checks -path_delay $side -group_path_count $paths -sort_by_slack -fields {slew cap input_pin net} -digits 3 >> $report

set channel [open $report a]
puts $channel "\n== Worst paths leaving a partition\n"
close $channel
report_checks -through $leaving -path_delay $side -group_path_count $paths -sort_by_slack \
  -fields {slew cap input_pin net} -digits 3 >> $report

set channel [open $report a]
puts $channel "\n== Worst paths entering a partition\n"
close $channel
report_checks -through $entering -path_delay $side -group_path_count $paths -sort_by_slack \
  -fields {slew cap input_pin net} -digits 3 >> $report

if {$worst < 0} {
  puts $results "status miss"
  close $results
  exit 1
}
puts $results "status met"
close $results
exit 0
