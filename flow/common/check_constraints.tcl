# Constraint check of one mode on a placed database
# Every name in the mode's SDC must match an object, and check_setup must be
# clean: no unconstrained endpoint, unclocked register, missing port delay,
# combinational loop or bad generated clock. Inputs: ODB, SDC, REPORT.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB)

utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $sdc_log]

utl::teeStringBegin
check_setup -verbose
set setup_log [utl::teeStringEnd]
set setup_faults [regexp -all -line {^Warning:} $setup_log]

set report [open $::env(REPORT) w]
puts $report "SDC: $::env(SDC)"
puts $report "Names that match nothing: $unmatched"
puts $report "check_setup warnings: $setup_faults"
puts $report $sdc_log
puts $report $setup_log
close $report

if {$unmatched > 0 || $setup_faults > 0} {
  utl::error FLW 761 "[file tail $::env(SDC)]: $unmatched names match nothing, $setup_faults check_setup warnings."
}
utl::info FLW 762 "[file tail $::env(SDC)]: every name matches and check_setup is clean."
