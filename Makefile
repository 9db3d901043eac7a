# Napoli-DSC build
#
#   make slice-synth        synthesis of the dsc_slice partition
#   make slice-floorplan    floorplan, memories, pins, keep-outs and grid
#   make slice-gpl          through global placement, with the CI checks
#   make slice-place        through detailed placement, with reports and picture
#   make slice-early        signoff --early on the placed partition
#   make ci                 the CI steps of every landing
#
# A stage reruns only when the content of its inputs changes. Each stage has
# a stamp holding the checksums of its own inputs and of the stamp of the
# stage before it, and the stamp is rewritten only when that text changes.

SHELL := /usr/bin/env bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
export NUM_CORES ?= 8

BUILD := build

.PHONY: all
all: slice-place

# The top level's targets; they read FLOW_HOME and TOP_PARTITION_DEF
TOP_PARTITION_DEF ?= $(abspath $(BUILD))/dsc_slice/results/3_5_place_dp.def
include flow/napoli_dsc/rules.mk
include flow/handoff.mk

.PHONY: FORCE
FORCE:

# $(call stamp,FILES) writes the checksums of FILES to the target and keeps
# its date unless they changed
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

DENSITY_FILL = klayout -b -r $(abspath scripts/fill_tiles.py) -rd threads=$(NUM_CORES)

# $(call orfs,CONFIG,FOLDER) runs ORFS on one design, with its results, logs,
# reports and objects in FOLDER
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(1)) \
  WORK_HOME=$(abspath $(2)) RESULTS_DIR=$(abspath $(2))/results LOG_DIR=$(abspath $(2))/logs \
  REPORTS_DIR=$(abspath $(2))/reports OBJECTS_DIR=$(abspath $(2))/objects

# ------------------------------------------------------------------------------
# dsc_slice partition

SLICE := $(BUILD)/dsc_slice
SLICE_CONFIG := flow/dsc_slice/config.mk
SLICE_RESULTS := $(SLICE)/results
SLICE_REPORTS := $(SLICE)/reports
SLICE_ORFS = $(call orfs,$(SLICE_CONFIG),$(SLICE))
SLICE_MODES := func shift mbist

# Inputs of each stage
SLICE_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
SLICE_SYNTH_INPUTS = $(SLICE_RTL) $(SLICE_CONFIG) constraints/dsc_slice/func.sdc
SLICE_FLOORPLAN_INPUTS = flow/common/make_tracks.tcl flow/common/scan_replace.tcl \
  flow/common/floorplan_helpers.tcl flow/dsc_slice/fastroute.tcl flow/dsc_slice/macro_place.tcl \
  flow/dsc_slice/loop_region.tcl flow/dsc_slice/post_macro_place.tcl flow/dsc_slice/keepouts.tcl \
  flow/dsc_slice/pins.tcl flow/dsc_slice/pdn.tcl
SLICE_GPL_INPUTS = flow/dsc_slice/post_global_place.tcl flow/common/scan_stitch.tcl \
  flow/common/check_macros.tcl flow/common/check_supplies.tcl flow/common/check_constraints.tcl \
  $(foreach mode,$(SLICE_MODES),constraints/dsc_slice/$(mode).sdc) scripts/check_floorplan.py
SLICE_PLACE_INPUTS = flow/dsc_slice/pre_detail_place.tcl flow/dsc_slice/post_detail_place.tcl \
  flow/common/report_placement.tcl flow/common/save_layout_image.tcl

$(SLICE)/stamps/synth: FORCE
	$(call stamp,$(SLICE_SYNTH_INPUTS))

$(SLICE)/stamps/floorplan: $(SLICE)/stamps/synth FORCE
	$(call stamp,$< $(SLICE_FLOORPLAN_INPUTS))

$(SLICE)/stamps/gpl: $(SLICE)/stamps/floorplan FORCE
	$(call stamp,$< $(SLICE_GPL_INPUTS))

$(SLICE)/stamps/place: $(SLICE)/stamps/gpl FORCE
	$(call stamp,$< $(SLICE_PLACE_INPUTS))

.PHONY: slice-synth slice-floorplan slice-gpl slice-place slice-image slice-early
slice-synth: $(SLICE_RESULTS)/1_synth.odb
slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb
slice-gpl: $(SLICE)/gpl.ok
slice-place: $(SLICE)/place.ok

# The netlist is also kept as 1_synth.v, the name the sign-off reads
$(SLICE_RESULTS)/1_synth.odb: $(SLICE)/stamps/synth
	$(SLICE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_synth.v

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE)/stamps/floorplan $(SLICE_RESULTS)/1_synth.odb
	$(SLICE_ORFS) do-floorplan

$(SLICE_RESULTS)/3_3_place_gp.odb: $(SLICE)/stamps/gpl $(SLICE_RESULTS)/2_floorplan.odb
	$(SLICE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# The CI gate: each mode's constraints on the stitched netlist, then the
# floorplan and scan targets on the globally placed partition
$(SLICE)/gpl.ok: $(SLICE_RESULTS)/3_3_place_gp.odb
	for mode in $(SLICE_MODES); do \
	  ODB=$(abspath $<) SDC=$(abspath constraints/dsc_slice/$$mode.sdc) \
	  REPORT=$(abspath $(SLICE_REPORTS))/constraints_$$mode.rpt \
	  $(SLICE_ORFS) run RUN_SCRIPT=$(abspath flow/common/check_constraints.tcl) \
	    RUN_LOG_NAME_STEM=constraints_$$mode; \
	done
	$(PYTHON) scripts/check_floorplan.py --stage global \
	  --def $(SLICE_RESULTS)/3_3_place_gp.def --config $(SLICE_CONFIG) \
	  --report $(SLICE_REPORTS)/floorplan_gpl.rpt
	touch $@

$(SLICE_RESULTS)/3_place.odb: $(SLICE)/stamps/place $(SLICE)/gpl.ok
	$(SLICE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(SLICE)/place.ok: $(SLICE_RESULTS)/3_place.odb $(SLICE_REPORTS)/3_place.png
	$(PYTHON) scripts/check_floorplan.py --stage detailed \
	  --def $(SLICE_RESULTS)/3_5_place_dp.def --config $(SLICE_CONFIG) \
	  --report $(SLICE_REPORTS)/floorplan_place.rpt
	touch $@

# Setup and hold of each mode on the placed partition
.PHONY: slice-mode-timing
slice-mode-timing: $(SLICE)/place.ok
	for mode in $(SLICE_MODES); do \
	  ODB=$(abspath $(SLICE_RESULTS)/3_place.odb) SDC=$(abspath constraints/dsc_slice/$$mode.sdc) \
	  REPORT=$(abspath $(SLICE_REPORTS))/place_timing_$$mode.rpt \
	  $(SLICE_ORFS) run RUN_SCRIPT=$(abspath flow/common/report_mode_timing.tcl) \
	    RUN_LOG_NAME_STEM=place_timing_$$mode; \
	  head -3 $(SLICE_REPORTS)/place_timing_$$mode.rpt; \
	done

# Shift simulation of the stitched partition, through every chain
.PHONY: slice-scan reset-check
slice-scan: $(SLICE)/gpl.ok
	$(PYTHON) scripts/scan_shift.py --odb $(SLICE_RESULTS)/3_3_place_gp.odb --top dsc_slice \
	  --chains $(SLICE_REPORTS)/scan_chains.rpt --work $(SLICE)/scan_shift

# Four-state reset check on the synthesized netlists of both levels, and on
# the final netlists of the finished layouts
reset-check: $(SLICE_RESULTS)/1_synth.odb
	$(TOP_ORFS) $(TOP_RESULTS)/1_2_yosys.v
	$(MAKE) -C tests/reset check

.PHONY: reset-check-final
reset-check-final:
	$(MAKE) -C tests/reset netlists BUILD=$(abspath build/reset_final) \
	  TOP_NETLIST=$(TOP_RESULTS)/6_final.v SLICE_NETLIST=$(abspath $(SLICE_RESULTS))/6_final.v

slice-image: $(SLICE_REPORTS)/3_place.png
$(SLICE_REPORTS)/3_place.png: $(SLICE_RESULTS)/3_place.odb
	ODB=$(abspath $<) IMAGE=$(abspath $@) \
	  $(SLICE_ORFS) run RUN_SCRIPT=$(abspath flow/common/save_layout_image.tcl) RUN_LOG_NAME_STEM=image
	test -s $@

# Signal-pin density of the partition at its placement and global route
# stages, 20 by 20 um bins (flow/common/report_pin_density.tcl); a stage
# not yet built fails the target
SLICE_PIN_DENSITY_STAGES ?= 3_place 5_1_grt
.PHONY: slice-pin-density
slice-pin-density:
	for stage in $(SLICE_PIN_DENSITY_STAGES); do \
	  test -s $(SLICE_RESULTS)/$$stage.odb || exit 1; \
	  ODB=$(abspath $(SLICE_RESULTS))/$$stage.odb REPORT=$(abspath $(SLICE_REPORTS))/pin_density_$$stage.rpt \
	    $(SLICE_ORFS) run RUN_SCRIPT=$(abspath flow/common/report_pin_density.tcl) \
	    RUN_LOG_NAME_STEM=pin_density_$$stage || exit 1; \
	  head -3 $(SLICE_REPORTS)/pin_density_$$stage.rpt; \
	done

# Wire parasitics for the estimates from the tree on, fitted per corner to
# the extraction of the routed partition, as signoff writes it
LAYER_RC_CORNERS := slow typ fast
LAYER_RC_FILES := flow/common/layer_rc.tcl $(foreach corner,$(LAYER_RC_CORNERS),flow/common/layer_rc_$(corner).tcl)
.PHONY: rc-fit
rc-fit:
	for corner in $(LAYER_RC_CORNERS); do \
	  $(PYTHON) scripts/fit_layer_rc.py --def $(SLICE_RESULTS)/6_final.def \
	    --spef $$(ls $(BUILD)/signoff/dsc_slice/parasitics/$${corner}_*.spef) --corner $$corner \
	    --tcl flow/common/layer_rc_$$corner.tcl --report $(SLICE_REPORTS)/layer_rc_$$corner.txt; \
	done

# Clock tree, routing and finishing
SLICE_CTS_INPUTS = flow/dsc_slice/backend.mk flow/common/post_cts.tcl constraints/dsc_slice/flow.sdc \
  flow/common/insert_decap_spares.tcl $(LAYER_RC_FILES)
SLICE_ROUTE_INPUTS = flow/dsc_slice/fastroute.tcl flow/common/pre_global_route.tcl
SLICE_FINAL_INPUTS = flow/dsc_slice/backend.mk scripts/fill_tiles.py scripts/kit_cells.py

$(SLICE)/stamps/cts: $(SLICE)/stamps/place FORCE
	$(call stamp,$< $(SLICE_CTS_INPUTS))

$(SLICE)/stamps/route: $(SLICE)/stamps/cts FORCE
	$(call stamp,$< $(SLICE_ROUTE_INPUTS))

$(SLICE)/stamps/eco: $(SLICE)/stamps/route FORCE
	@mkdir -p $(@D)
	@{ sha256sum $< flow/common/eco.tcl flow/common/eco_local.tcl flow/common/eco_extract.tcl flow/common/eco_skew.tcl flow/common/eco_memory.tcl flow/common/clock_tree.tcl flow/common/unique_names.tcl; echo "SLICE_ECO=$(SLICE_ECO) $(ECO_SKEW)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SLICE)/stamps/final: $(SLICE)/stamps/eco FORCE
	$(call stamp,$< $(SLICE_FINAL_INPUTS))

.PHONY: slice-cts slice-grt slice-route slice-eco slice-final slice-views
slice-cts: $(SLICE_RESULTS)/4_cts.odb
slice-grt: $(SLICE_RESULTS)/5_1_grt.odb
slice-route: $(SLICE_RESULTS)/5_3_fillcell.odb
slice-eco: $(SLICE_RESULTS)/5_route.odb
slice-final: $(SLICE_RESULTS)/6_final.gds
slice-views: $(SLICE)/views.ok

$(SLICE_RESULTS)/4_cts.odb: $(SLICE)/stamps/cts $(SLICE)/place.ok
	$(SLICE_ORFS) do-4_1_cts do-4_cts

$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE)/stamps/route $(SLICE_RESULTS)/4_cts.odb
	$(SLICE_ORFS) do-5_1_grt

$(SLICE_RESULTS)/5_3_fillcell.odb: $(SLICE_RESULTS)/5_1_grt.odb
	$(SLICE_ORFS) do-5_2_route do-5_3_fillcell

# ECO on the routed partition: local repairs (far clock sinks, far tie
# cells, unbuffered inputs), then design and timing repair on the
# extraction of their result. On the third pass without the local step
# and without estimates under the extraction, the timing repair took setup
# from -0.166 to -1.748 ns, because its new nets had no parasitics.
SLICE_ECO ?= 1
# Useful skew in the timing step (flow/common/eco_skew.tcl): the setup
# slack that the delayed registers' inputs should reach, the slack their
# outputs keep, the buffers in series at most on one group, the cell, and
# the delay counted for each (0.09 to 0.13 ns at the slow corner in a trial
# on the partition's fourth pass). The margin covers the gap between the
# ECO's timing and sign-off's (0.09 ns at the fourth pass). The settings
# are given here, not in backend.mk, so that they are inputs of the ECO
# stage alone.
ECO_SKEW = ECO_SKEW_MARGIN=0.1 ECO_SKEW_RESERVE=0.5 ECO_SKEW_LEVELS=6 ECO_SKEW_CELL=sg13g2_buf_2 \
  ECO_SKEW_STEP=0.1
$(SLICE_RESULTS)/5_route.odb: $(SLICE)/stamps/eco $(SLICE_RESULTS)/5_3_fillcell.odb
ifeq ($(SLICE_ECO),1)
	$(SLICE_ORFS) run RUN_SCRIPT=$(abspath flow/common/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco_local \
	  ECO_STEP=local ECO_INPUT=5_3_fillcell.odb ECO_OUTPUT=5_4_local.odb
	$(SLICE_ORFS) run RUN_SCRIPT=$(abspath flow/common/eco_extract.tcl) RUN_LOG_NAME_STEM=5_4_eco_extract \
	  ECO_INPUT=5_4_local.odb ECO_SPEF=5_4_eco_before.spef
	$(SLICE_ORFS) run RUN_SCRIPT=$(abspath flow/common/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_STEP=timing ECO_INPUT=5_4_local.odb ECO_SPEF=5_4_eco_before.spef ECO_OUTPUT=5_route.odb \
	  $(ECO_SKEW)
else
	cp $(SLICE_RESULTS)/5_3_fillcell.odb $@
endif
	$(SLICE_ORFS) do-5_route.sdc

# The top's TopMetal2 supply pairs in partition coordinates: the first pair
# from its lower edge, the pitch and the pair's height (18 + 3 + 18 um),
# as flow/napoli_dsc/pdn.tcl places them over every partition.
SLICE_TOP_PAIRS := -41.73:111.51:39.0

# Our own fill draws all of the partition's density fill, and the flow's is
# left out (USE_FILL=0): on top of the flow's, Metal2 ended at 34.90%
# against the 35% minimum, and on its own at 36.66%. The top runs its
# TopMetal2 supply pairs over the partition, so our fill keeps clear of the
# pairs' bands (SLICE_TOP_PAIRS).
# KLayout's DEF reader takes every LEF beside the DEF, so an earlier pass's
# abstract in the results folder stops the merge (duplicate MACRO).
# The merge reads the kit's cells again with every GDS that holds them, and
# KLayout adds the shapes of a cell read twice to the first copy, so each
# kit cell is rebuilt once from the kit's own GDS (scripts/kit_cells.py).
# The fill keeps clear of the partition's edges by the top's wire reach
# (2.62 um) plus spacing, and on TopMetal1 of the strip that the abstract
# leaves open to the top's grid plus spacing.
KIT_GDS = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds
KIT_MEMORIES = RM_IHPSG13_1P_512x64_c2_bm_bist,RM_IHPSG13_2P_512x32_c2_bm_bist
SLICE_FILL_MARGIN := Metal1:3.1,Metal2:3.1,Metal3:3.1,Metal4:3.1,Metal5:3.1,TopMetal1:6.2

$(SLICE_RESULTS)/6_final.gds: $(SLICE)/stamps/final $(SLICE_RESULTS)/5_route.odb
	rm -f $(SLICE)/views.ok $(SLICE_RESULTS)/dsc_slice.lef $(SLICE_RESULTS)/dsc_slice_flow.lef
	$(SLICE_ORFS) do-finish do-gds USE_FILL=0
	klayout -b -r $(abspath scripts/kit_cells.py) -rd input=$(abspath $(SLICE_RESULTS))/6_1_merged.gds \
	  -rd output=$(abspath $(SLICE_RESULTS))/6_1_kit.gds -rd kit=$(KIT_GDS) -rd cells=$(KIT_MEMORIES)
	$(DENSITY_FILL) -rd input=$(abspath $(SLICE_RESULTS))/6_1_kit.gds \
	  -rd output=$(abspath $@) -rd top=dsc_slice -rd keepout=TopMetal2:$(SLICE_TOP_PAIRS) \
	  -rd margin=$(SLICE_FILL_MARGIN)

# The partition's views for the top: the abstract LEF and one Liberty file
# per corner, each written in a session of its own, since with several
# corners loaded the fast view gets the slow corner's clock-to-output.
# ABSTRACT_SOURCE can name an earlier stage (3_place, 4_cts) so that the
# top can start before the partition is routed.
# The views come from a copy of the final stage whose constraints have no
# set_driving_cell: write_timing_model counts the driving cell into every
# arc, which put the weak input driver's 0.7 ns into the clock port's
# latency, while at the top the tree's own buffer drives that port.
SLICE_VIEW_CORNERS := slow typ fast

# The flow's abstract obstructs only the extent of the partition's own
# shapes, so the top routed and filled up to 3 um inside its outline. The
# whole outline is closed on Metal1 to Metal5, and TopMetal2 stays open for
# the top's supply pairs. TopMetal1 stays open for 3.15 um along the lower
# and upper edges, outside the partition's own straps (3.56 um in): closed
# to the edge, the top's grid could not join VSS in the 26 um channels
# between partitions (PDN-0179).
define SLICE_CLOSE_ABSTRACT
	test -s $(SLICE_RESULTS)/dsc_slice.lef
	mv $(SLICE_RESULTS)/dsc_slice.lef $(SLICE_RESULTS)/dsc_slice_flow.lef
	$(PYTHON) scripts/abstract_lef.py --input $(SLICE_RESULTS)/dsc_slice_flow.lef \
	  --output $(SLICE_RESULTS)/dsc_slice.lef \
	  --tech $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --edge-gap TopMetal1:3.15
endef
# The scan inputs' checks hold only while test_scan_en is high, since the
# inputs reach nothing but the scan data pins of the chains' first
# registers. Without that condition the top timed them in its functional
# mode at the functional input budget (-1.036 ns on its second pass).
SLICE_SCAN_CONDITIONS = $(PYTHON) scripts/lib_scan_conditions.py --scan-inputs 'scan_in\[\d+\]' \
  --enable test_scan_en

# Each corner's view reads the extraction with its capacitance scaled as
# the sign-off scales it (C_UNIT of its SPEF), not the typical one.
SLICE_VIEW_CAP_SCALE := slow:1.12 typ:1.0 fast:0.88

$(SLICE)/views.ok: $(SLICE_RESULTS)/6_final.gds
	ln -f $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_views.odb
	grep -v '^set_driving_cell' $(SLICE_RESULTS)/6_final.sdc > $(SLICE_RESULTS)/6_views.sdc
	rm -f $(SLICE_RESULTS)/6_views.spef
	test -s $(SLICE_RESULTS)/6_final.spef
	for corner in $(SLICE_VIEW_CORNERS); do \
	  scale=$$(echo $(SLICE_VIEW_CAP_SCALE) | tr ' ' '\n' | sed -n "s/^$$corner://p"); \
	  test -n "$$scale"; \
	  sed "s/^\*C_UNIT 1 PF$$/*C_UNIT $$scale PF/" $(SLICE_RESULTS)/6_final.spef > $(SLICE_RESULTS)/6_views.spef; \
	  grep -qx "\*C_UNIT $$scale PF" $(SLICE_RESULTS)/6_views.spef; \
	  $(SLICE_ORFS) do-generate_abstract CORNERS=$$corner ABSTRACT_SOURCE=6_views; \
	  mv $(SLICE_RESULTS)/dsc_slice_$$corner.lib $(SLICE_RESULTS)/dsc_slice_$${corner}_flow.lib; \
	  $(SLICE_SCAN_CONDITIONS) --input $(SLICE_RESULTS)/dsc_slice_$${corner}_flow.lib \
	    --output $(SLICE_RESULTS)/dsc_slice_$$corner.lib; \
	done
	$(SLICE_CLOSE_ABSTRACT)
	touch $@

# Decap and spare-cell density of the finished partition
SRAM_LEFS = $(foreach m,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist, \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(m).lef)
KIT_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
.PHONY: slice-density
slice-density: $(SLICE_RESULTS)/6_final.gds
	$(PYTHON) scripts/check_decap_spares.py --def $(SLICE_RESULTS)/6_final.def \
	  $(foreach lef,$(KIT_LEFS) $(SRAM_LEFS),--lef $(lef)) | tee $(SLICE_REPORTS)/density_check.txt

# Views of the partition's clock tree stage in a folder of their own, so
# that the top can be floorplanned and placed while the partition is routed
# (make top-place SLICE_VIEWS=$PWD/build/dsc_slice_early_views, an absolute
# path, since the flow reads it from its own folder). The top's clock
# tree and every stage after it take the final views, whose latency differs.
# Views of an earlier stage are no use for timing: before the tree the clock
# is one unbuffered net, and the placed fourth pass's view put its estimated
# 8.08 ns into every check as clock tree delay. The abstract's pins and
# outline are fixed at the floorplan and are closed as the final one is.
SLICE_EARLY_STAGE ?= 4_cts
SLICE_EARLY_VIEWS := $(BUILD)/dsc_slice_early_views
.PHONY: slice-early-views
slice-early-views: $(SLICE_RESULTS)/4_cts.odb
	rm -rf $(SLICE_EARLY_VIEWS)
	mkdir -p $(SLICE_EARLY_VIEWS)
	for corner in $(SLICE_VIEW_CORNERS); do \
	  $(SLICE_ORFS) do-generate_abstract CORNERS=$$corner ABSTRACT_SOURCE=$(SLICE_EARLY_STAGE); \
	  $(SLICE_SCAN_CONDITIONS) --input $(SLICE_RESULTS)/dsc_slice_$$corner.lib \
	    --output $(SLICE_EARLY_VIEWS)/dsc_slice_$$corner.lib; \
	  rm $(SLICE_RESULTS)/dsc_slice_$$corner.lib; \
	done
	$(PYTHON) scripts/abstract_lef.py --input $(SLICE_RESULTS)/dsc_slice.lef \
	  --output $(SLICE_EARLY_VIEWS)/dsc_slice.lef \
	  --tech $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --edge-gap TopMetal1:3.15
	rm $(SLICE_RESULTS)/dsc_slice.lef

# Early sign-off of the placed partition: constraints and taps in every mode
slice-early: $(SLICE)/place.ok
	signoff run signoff/dsc_slice.toml --early $(SLICE_RESULTS)/3_place.odb

.PHONY: slice-early-gpl
slice-early-gpl: $(SLICE)/gpl.ok
	signoff run signoff/dsc_slice.toml --early $(SLICE_RESULTS)/3_3_place_gp.odb

# ------------------------------------------------------------------------------
# CI: the steps and their order are in scripts/ci_steps.sh

.PHONY: ci
ci:
	bash scripts/ci_steps.sh

# Flat timing of both levels from their sign-off output, every mode and corner
.PHONY: flat-timing lane-netlist
flat-timing:
	$(PYTHON) scripts/flat_timing.py --jobs 2

# Lane latency on the final netlists of both levels
lane-netlist:
	$(MAKE) -C tests/lane_netlist final

# ------------------------------------------------------------------------------
# Full sign-off: both levels from the RTL to a filled GDS, the partition's
# views in between, then the sign-off command and the project's own checks.
# It takes hours; a failing step stops it, and each miss is listed in
# signoff/pending.

.PHONY: signoff signoff-slice signoff-top top-layout-checks top-signoff-checks
# The partition's sign-off run and the top's flow go side by side once the
# partition's views are written, since the top's flow reads only those
# views: about 2.7 hours of the partition's run, most of it DRC with the
# extra rules, go beside the top's placement and routing. The top's own
# sign-off waits for the partition's, whose passing run it reads, and the
# flat timing reads both. Every check runs to its end, and the target fails
# at the end if one did. The partition's run writes its output to
# build/signoff_dsc_slice.log.
SIGNOFF_JOBS ?= 6
signoff:
	$(MAKE) slice-views slice-density slice-scan
	@failed=""; \
	signoff run signoff/dsc_slice.toml -j $(SIGNOFF_JOBS) > $(BUILD)/signoff_dsc_slice.log 2>&1 & slice=$$!; \
	$(MAKE) top-layout-checks || failed="$$failed napoli_dsc-layout"; \
	wait $$slice || failed="$$failed dsc_slice"; \
	tail -n 40 $(BUILD)/signoff_dsc_slice.log; \
	$(MAKE) top-signoff-checks || failed="$$failed napoli_dsc"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

signoff-slice: slice-views slice-density slice-scan
	signoff run signoff/dsc_slice.toml -j $(SIGNOFF_JOBS)

signoff-top: slice-views
	@failed=""; \
	$(MAKE) top-layout-checks || failed="$$failed layout"; \
	$(MAKE) top-signoff-checks || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "signoff-top: failed:$$failed"; exit 1; fi

# The top's flow on the partition's views as they stand, then its own
# layout checks, each to its end
top-layout-checks:
	$(MAKE) top-final
	@failed=""; \
	for check in top-density top-scan; do $(MAKE) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "top-layout-checks: failed:$$failed"; exit 1; fi

# The top's sign-off run and the checks on both levels' final netlists
top-signoff-checks:
	@failed=""; \
	signoff run signoff/napoli_dsc.toml -j $(SIGNOFF_JOBS) || failed="$$failed signoff"; \
	for check in reset-check reset-check-final flat-timing lane-netlist; do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "top-signoff-checks: failed:$$failed"; exit 1; fi
