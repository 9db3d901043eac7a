# Extraction of a routed database for the ECO, in a session of its own
# extract_parasitics drops the router's patches from the database it runs
# on, so the ECO reads this SPEF and never extracts before it writes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
