# Reports of the placed top: setup at the slow corner, the layout picture
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set setup_report $::env(REPORTS_DIR)/3_place_setup.rpt
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 5 -fields {slew cap fanout} \
  -digits 3 > $setup_report
report_checks -path_delay max -corner slow -format end -group_path_count 30 >> $setup_report
report_worst_slack -max -digits 3 >> $setup_report
report_tns -digits 3 >> $setup_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $setup_report
utl::info FLW 821 "Setup at the slow corner in [file tail $setup_report]."

save_image -width 1800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $::env(REPORTS_DIR)/3_place.png
