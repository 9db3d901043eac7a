# After detailed placement: setup repair, supplies on the legal rows, the
# DEF for the floorplan check, and the placement reports

# Setup repair
# Nothing has been sized for timing so far, and design repair builds its
# fanout trees of the smallest buffer, so the raw slack mostly shows those
# trees. After repair the slack shows what the RTL itself costs. One call
# of repair_timing stops early once its worst endpoint cannot be mended, and
# a second call goes on from there, so repair runs again while it gains at
# least 5% of the TNS, three rounds at most.
report_worst_slack -max -digits 3 > $::env(REPORTS_DIR)/place_timing_unrepaired.rpt
report_tns -digits 3 >> $::env(REPORTS_DIR)/place_timing_unrepaired.rpt
set tns [sta::total_negative_slack -max]
for {set round 1} {$round <= 3} {incr round} {
  repair_timing -setup -repair_tns 100 -skip_last_gasp
  set before $tns
  set tns [sta::total_negative_slack -max]
  utl::info FLW 782 [format "Setup repair round %d: TNS %.1f ns." $round $tns]
  if {$tns >= 0.0 || $tns <= 0.95 * $before} {
    break
  }
}
detailed_placement
optimize_mirroring
utl::info FLW 781 "Placement violations after repair: [check_placement -verbose]."
estimate_parasitics -placement

global_connect
source $::env(COMMON_FLOW)/check_supplies.tcl
check_supplies

write_def $::env(RESULTS_DIR)/3_5_place_dp.def
source $::env(COMMON_FLOW)/report_placement.tcl
