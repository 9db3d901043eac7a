# napoli_dsc, memory BIST mode
# BIST runs on clk_core at the functional period with test mode and scan
# enable low, so the clocks, port budgets and crossings are those of the
# functional mode. The engines' paths to the memories' BIST ports are timed
# in both modes.

source [file join [file dirname [info script]] func.sdc]
