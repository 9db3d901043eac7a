# Setup and hold of one mode on a placed database
# Inputs: ODB, SDC, REPORT. Placement parasitics, ideal clocks before the
# tree. The worst of the loaded corners is reported, which is the slow one
# for setup and the fast one for hold.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [open $::env(REPORT) w]
puts $report "SDC: [file tail $::env(SDC)]"
puts $report [format "setup WNS %.3f ns, TNS %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $report [format "hold WNS %.3f ns, TNS %.3f ns" [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $report
report_checks -path_delay max -group_path_count 5 -format end >> $::env(REPORT)
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $::env(REPORT)
