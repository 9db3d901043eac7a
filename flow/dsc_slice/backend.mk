# dsc_slice, ORFS settings from the clock tree on

# The tree is built without repair, and POST_CTS_TCL reads the constraints
# again with the tree marked built and repairs from there.
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(PROJECT_ROOT)/constraints/dsc_slice/flow.sdc
export POST_CTS_TCL = $(COMMON_FLOW)/post_cts.tcl
# Hold is closed at the fast corner with a margin for the top's flat view,
# where a block's inner hold reads a few ps worse than alone.
export HOLD_SLACK_MARGIN = 0.08
export SETUP_SLACK_MARGIN = 0.05

# Routing
# Antenna faults are repaired by the detailed router's diode loop.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Finishing
# Decap cells are placed before routing, so fill uses filler cells only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export USE_FILL = 1
