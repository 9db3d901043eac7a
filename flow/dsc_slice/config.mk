# dsc_slice partition, ORFS settings by stage

export SLICE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(SLICE_FLOW)/../..)
export COMMON_FLOW := $(PROJECT_ROOT)/flow/common

export DESIGN_NAME = dsc_slice
export PLATFORM = ihp-sg13g2
export NUM_CORES ?= 8

# Kit memories
# The platform lacks the two-port memory, so both are taken from the kit.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLICE_MEMORIES = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SLICE_MEMORIES),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SLICE_MEMORIES),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SLICE_MEMORIES),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SLICE_MEMORIES),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SLICE_MEMORIES),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# Timing is judged at the slow corner and hold at the fast one
export CORNERS = slow fast

# Synthesis
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/slice/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/dsc_slice/func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 8400
# ABC maps against the slow corner, where the clock is closed.
export LIB_FILES = $(SLOW_LIB_FILES)

# Floorplan
# An outline of 5,958 sites by 170 rows, with the core ten sites and one
# row inside it
export DIE_AREA = 0 0 2859.84 642.60
export CORE_AREA = 4.80 3.78 2855.04 638.82
export MAKE_TRACKS = $(COMMON_FLOW)/make_tracks.tcl
export FASTROUTE_TCL = $(SLICE_FLOW)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Scan, four chains of at most 2,000 flops, stitched after global placement
export SCAN_CHAINS = 4
export SCAN_MAX_LENGTH = 2000
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_replace.tcl

# Memories, keep-outs, pins and grid
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(SLICE_FLOW)/post_macro_place.tcl
export MEMORY_KEEPOUT_PIN_EDGE = 20.0
export MEMORY_KEEPOUT_SIDE = 10.0
export TAPCELL_TCL = $(SLICE_FLOW)/keepouts.tcl
export POST_TAPCELL_TCL = $(SLICE_FLOW)/pins.tcl
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl

# Placement
# The scan chains are stitched after global placement, so the placer runs
# without timing weights, which it would take from a netlist without chains.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.65
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(SLICE_FLOW)/pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(SLICE_FLOW)/post_detail_place.tcl

# Clock tree
# The kit's fanout limit of 8 binds the tree too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# Clock tree onwards
include $(SLICE_FLOW)/backend.mk
