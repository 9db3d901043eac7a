# napoli_dsc, ORFS settings from the clock tree on

# The tree is built without repair, and POST_CTS_TCL reads the constraints
# again with the tree marked built and repairs from there.
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(PROJECT_ROOT)/constraints/napoli_dsc/flow.sdc
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.08
export SETUP_SLACK_MARGIN = 0.05

# Design repair aims at half the kit's 2.5 ns slew limit and 80% of its
# capacitance limits. Nets left just under the limits were the slowest
# stages after routing (2.1 ns of slew on one gate at global route).
export SLEW_MARGIN = 50
export CAP_MARGIN = 20

# Wire parasitics before extraction, per corner, fitted to the routed
# partition's extraction
export LAYER_PARASITICS_FILE = $(COMMON_FLOW)/layer_rc.tcl

# Decap, spare clusters and boundary diodes go in after placement, ahead of
# the tree, and decap is topped up before global routing, where the tree
# and its repair have diluted it, over logic where a window's only rows
# cross its edge and have no free site (pre_global_route.tcl).
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/pre_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_global_route.tcl
export DECAP_FRACTION = 0.05
export DECAP_MARGIN = 0.1
export DECAP_WINDOW = 100
export SPARE_FRACTION = 0.02
export SPARE_MARGIN = 0.1
export SPARE_PITCH = 150
export SPARE_FLOP = sg13g2_sdfrbpq_1
export SPARE_CLOCK_NET = clk_core
export BOUNDARY_DIODES = partitions
export BOUNDARY_DIODE_MACRO = dsc_slice

# Routing
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Finishing
# Decap cells are placed before routing, so fill uses filler cells only.
# The density fill is our own (rules.mk, top-final).
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export USE_FILL = 0
