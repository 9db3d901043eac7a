# After the clock tree: constraints again, then timing repair
# The port budgets count from the mean clock arrival, which the SDC reads
# from the built tree only once clock_tree_built is set. The flow's own copy
# of the SDC path is used because ORFS no longer exports SDC_FILE here.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -max -digits 3 > $::env(REPORTS_DIR)/cts_timing_unrepaired.rpt
report_worst_slack -min -digits 3 >> $::env(REPORTS_DIR)/cts_timing_unrepaired.rpt
report_tns -digits 3 >> $::env(REPORTS_DIR)/cts_timing_unrepaired.rpt

# The scan enable is constant in the functional constraints that placement
# repaired with, so its tree is built here, before timing repair.
repair_design_helper
repair_timing_helper
detailed_placement
utl::info FLW 791 "Placement violations after clock tree repair: [check_placement -verbose]."
estimate_parasitics -placement

report_worst_slack -max -digits 3 > $::env(REPORTS_DIR)/cts_timing.rpt
report_worst_slack -min -digits 3 >> $::env(REPORTS_DIR)/cts_timing.rpt
report_tns -digits 3 >> $::env(REPORTS_DIR)/cts_timing.rpt
report_clock_skew >> $::env(REPORTS_DIR)/cts_timing.rpt
