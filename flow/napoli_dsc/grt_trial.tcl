# Global-route trial of the top

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(COMMON_FLOW)/floorplan_helpers.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(FASTROUTE_TCL)

# Clock nets
# The tree's nets lose their double-spacing rule here. The router would
# otherwise drop it net by net in rounds of 30 iterations each, and the
# trial is about signal wiring.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

set congestion_report $::env(REPORTS_DIR)/5_0_grt_trial_congestion.rpt
global_route -congestion_iterations 30 -congestion_report_file $congestion_report \
  -allow_congestion -verbose

gui::show "source $::env(TOP_FLOW_DIR)/grt_trial_view.tcl" false

# Overflow by region
# The memories block Metal1 to Metal4 and the partitions Metal1 to TopMetal1,
# so the use of the cells over each of them and in the channels between them
# shows where the router ran out of room.
set block [ord::get_db_block]
set partitions {}
set memories {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "dsc_slice"} {
    lappend partitions [instance_box $inst]
  } elseif {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    lappend memories [instance_box $inst]
  }
}
set column_llx [expr {[tcl::mathfunc::min {*}[lmap box $memories {lindex $box 0}]] - $::env(MEMORY_SIDE_HALO)}]
set column_urx [expr {[tcl::mathfunc::max {*}[lmap box $memories {lindex $box 2}]] + $::env(MEMORY_SIDE_HALO)}]
set slice_llx [tcl::mathfunc::min {*}[lmap box $partitions {lindex $box 0}]]
set slice_urx [tcl::mathfunc::max {*}[lmap box $partitions {lindex $box 2}]]

proc inside {boxes x y} {
  foreach box $boxes {
    lassign $box llx lly urx ury
    if {$x >= $llx && $x <= $urx && $y >= $lly && $y <= $ury} {
      return 1
    }
  }
  return 0
}

set regions {west_strip over_partitions partition_channels over_memories memory_channels east_strip}
foreach region $regions {
  set cells($region) 0
  set full($region) 0
  set worst($region) 0.0
}
set map [open $::env(REPORTS_DIR)/5_0_grt_trial_congestion.csv]
gets $map
while {[gets $map line] >= 0} {
  lassign [split $line ,] llx lly urx ury usage
  set x [expr {($llx + $urx) / 2}]
  set y [expr {($lly + $ury) / 2}]
  if {[inside $memories $x $y]} {
    set region over_memories
  } elseif {$x >= $column_llx && $x <= $column_urx} {
    set region memory_channels
  } elseif {[inside $partitions $x $y]} {
    set region over_partitions
  } elseif {$x >= $slice_llx && $x <= $slice_urx} {
    set region partition_channels
  } elseif {$x < $slice_llx} {
    set region west_strip
  } else {
    set region east_strip
  }
  incr cells($region)
  if {$usage > 100.0} {
    incr full($region)
  }
  set worst($region) [expr {max($worst($region), $usage)}]
}
close $map
foreach region $regions {
  utl::info FLW 831 "[format %-20s $region] $full($region) of $cells($region) routing cells over capacity,\
    worst [format %.0f $worst($region)]%."
}

# Pixel and seam nets
# These must reach the east edge past the memories, so any overflow on them
# is listed, from the router's report.
set watched {}
set report [open $congestion_report]
while {[gets $report line] >= 0} {
  if {[regexp {srcs: net:(\S+)} $line -> name]
      && ([string match {pix_*} $name] || [string match {*seam*} $name])} {
    lappend watched $name
  }
}
close $report
utl::info FLW 832 "Overflowing routing cells on pixel or seam nets: [llength $watched]\
  [lrange [lsort -unique $watched] 0 9]"

estimate_parasitics -global_routing
set setup_report $::env(REPORTS_DIR)/5_0_grt_trial_setup.rpt
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 10 \
  -fields {slew cap fanout} -digits 3 > $setup_report
report_worst_slack -max -digits 3 >> $setup_report
report_tns -digits 3 >> $setup_report

odb::write_db [ord::get_db] $::env(RESULTS_DIR)/5_0_grt_trial.odb
