# napoli_dsc top level: synthesis to placement and the global-route trial

TOP_FLOW_HOME := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_FLOW_HOME)/../..)
TOP_BUILD := $(TOP_ROOT)/build/napoli_dsc
TOP_RESULTS := $(TOP_BUILD)/results
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_THREADS ?= 8

# The partition's placed DEF and the views of its cells, for the flat utilization
TOP_PARTITION_DEF ?= $(TOP_ROOT)/build/dsc_slice/results/3_5_place_dp.def
TOP_PARTITION_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach m,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist, \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(m).lef)

# ORFS with every output under build/napoli_dsc
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_ROOT)/flow/napoli_dsc/config.mk \
  WORK_HOME=$(TOP_BUILD) RESULTS_DIR=$(TOP_RESULTS) LOG_DIR=$(TOP_BUILD)/logs \
  REPORTS_DIR=$(TOP_REPORTS) OBJECTS_DIR=$(TOP_BUILD)/objects NUM_CORES=$(TOP_THREADS)

.PHONY: top-synth top-floorplan top-place top-check top-grt-trial top-early top-clean

# Each stage reruns only when the content of its inputs changes, as in the
# partition's flow: a stamp holds the checksums of the stage's own inputs and
# of the stamp before it, and is rewritten only when that text changes. A
# stage's marker in stages/ is written once all of its steps have ended, so
# that a stage cut short runs again in full.
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_DONE := $(TOP_BUILD)/stages
define top_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The partition's views, as config.mk takes them
TOP_SLICE_VIEWS := $(or $(SLICE_VIEWS),$(TOP_ROOT)/build/dsc_slice/results)
TOP_SLICE_LIBS = $(wildcard $(foreach corner,slow typ fast,$(TOP_SLICE_VIEWS)/dsc_slice_$(corner).lib))
TOP_SLICE_LEF = $(wildcard $(TOP_SLICE_VIEWS)/dsc_slice.lef)
TOP_SLICE_GDS = $(wildcard $(TOP_SLICE_VIEWS)/6_final.gds)

# Inputs of each stage
TOP_RTL = $(sort $(wildcard $(TOP_ROOT)/rtl/common/*.sv) $(wildcard $(TOP_ROOT)/rtl/lane/*.sv) \
  $(wildcard $(TOP_ROOT)/rtl/top/*.sv) $(wildcard $(TOP_ROOT)/rtl/slice/*.sv))
TOP_SYNTH_INPUTS = $(TOP_RTL) $(TOP_ROOT)/flow/napoli_dsc/config.mk $(TOP_ROOT)/constraints/napoli_dsc/func.sdc \
  $(TOP_SLICE_LIBS)
TOP_FLOORPLAN_INPUTS = $(addprefix $(TOP_ROOT)/flow/napoli_dsc/,outline.tcl top_utils.tcl fastroute.tcl \
  macro_place.tcl lane_regions.tcl keepouts.tcl pins.tcl pdn.tcl supply_taps.tcl) \
  $(addprefix $(TOP_ROOT)/flow/common/,make_tracks.tcl floorplan_helpers.tcl scan_replace.tcl) $(TOP_SLICE_LEF)
TOP_PLACE_INPUTS = $(addprefix $(TOP_ROOT)/flow/napoli_dsc/,post_global_place.tcl post_detail_place.tcl \
  place_report.tcl) $(TOP_ROOT)/flow/dsc_slice/post_detail_place.tcl \
  $(addprefix $(TOP_ROOT)/flow/common/,scan_stitch.tcl check_macros.tcl check_supplies.tcl check_constraints.tcl \
  report_placement.tcl save_layout_image.tcl) $(LAYER_RC_FILES) $(TOP_ROOT)/scripts/check_top_floorplan.py \
  $(foreach mode,func shift mbist,$(TOP_ROOT)/constraints/napoli_dsc/$(mode).sdc)
TOP_CTS_INPUTS = $(addprefix $(TOP_ROOT)/flow/napoli_dsc/,backend.mk pre_cts.tcl post_cts.tcl memory_clocks.tcl) \
  $(addprefix $(TOP_ROOT)/flow/common/,post_cts.tcl insert_decap_spares.tcl clock_tree.tcl) \
  $(TOP_ROOT)/constraints/napoli_dsc/flow.sdc
TOP_ROUTE_INPUTS = $(TOP_ROOT)/flow/napoli_dsc/fastroute.tcl $(TOP_ROOT)/flow/napoli_dsc/pre_global_route.tcl \
  $(TOP_ROOT)/flow/common/pre_global_route.tcl $(TOP_ROOT)/flow/common/insert_decap_spares.tcl
TOP_ECO_INPUTS = $(addprefix $(TOP_ROOT)/flow/common/,eco.tcl eco_local.tcl eco_extract.tcl eco_skew.tcl \
  eco_memory.tcl clock_tree.tcl unique_names.tcl) \
  $(addprefix $(TOP_ROOT)/flow/napoli_dsc/,eco_local.tcl memory_clocks.tcl port_clocks.tcl boundary_hold.tcl)
TOP_FINAL_INPUTS = $(TOP_ROOT)/scripts/kit_cells.py $(TOP_ROOT)/scripts/fill_tiles.py $(TOP_SLICE_GDS)

$(TOP_STAMPS)/synth: FORCE
	$(call top_stamp,$(TOP_SYNTH_INPUTS),SLICE_VIEWS=$(TOP_SLICE_VIEWS))
$(TOP_STAMPS)/floorplan: $(TOP_STAMPS)/synth FORCE
	$(call top_stamp,$< $(TOP_FLOORPLAN_INPUTS))
$(TOP_STAMPS)/place: $(TOP_STAMPS)/floorplan FORCE
	$(call top_stamp,$< $(TOP_PLACE_INPUTS))
$(TOP_STAMPS)/cts: $(TOP_STAMPS)/place FORCE
	$(call top_stamp,$< $(TOP_CTS_INPUTS))
$(TOP_STAMPS)/route: $(TOP_STAMPS)/cts FORCE
	$(call top_stamp,$< $(TOP_ROUTE_INPUTS))
$(TOP_STAMPS)/eco: $(TOP_STAMPS)/route FORCE
	$(call top_stamp,$< $(TOP_ECO_INPUTS),$(ECO_SKEW) $(TOP_ECO_TIMING) $(TOP_ECO_LOCAL))
$(TOP_STAMPS)/final: $(TOP_STAMPS)/eco FORCE
	$(call top_stamp,$< $(TOP_FINAL_INPUTS))

top-synth: $(TOP_DONE)/synth
top-floorplan: $(TOP_DONE)/floorplan
top-place: $(TOP_DONE)/place

# The netlist is also kept as 1_synth.v, the name the sign-off reads
$(TOP_DONE)/synth: $(TOP_STAMPS)/synth
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.v
	@mkdir -p $(@D) && touch $@

$(TOP_DONE)/floorplan: $(TOP_STAMPS)/floorplan $(TOP_DONE)/synth
	$(TOP_ORFS) do-floorplan
	@touch $@

$(TOP_DONE)/place: $(TOP_STAMPS)/place $(TOP_DONE)/floorplan
	$(TOP_ORFS) do-place
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/napoli_dsc/place_report.tcl RUN_LOG_NAME_STEM=3_6_place_report
	$(TOP_CHECK)
	@touch $@

# The supply grid rebuilt from pdn.tcl on the placed top, for a grid change
# that leaves the placement as it is. It is no stage of the flow: the
# floorplan's grid script is an input of the floorplan stage.
top-regrid:
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/napoli_dsc/regrid.tcl RUN_LOG_NAME_STEM=3_7_regrid \
	  REGRID_INPUT=3_place.odb REGRID_OUTPUT=3_place.odb

# Clock tree, routing and finishing, each from the stage before
.PHONY: top-regrid top-cts top-grt top-route top-eco top-eco2 top-final top-density top-mode-timing
top-cts: $(TOP_DONE)/cts
top-grt: $(TOP_DONE)/grt
top-route: $(TOP_DONE)/route
top-eco: $(TOP_DONE)/eco
top-eco2: $(TOP_DONE)/eco2
top-final: $(TOP_DONE)/final

$(TOP_DONE)/cts: $(TOP_STAMPS)/cts $(TOP_DONE)/place
	$(TOP_ORFS) do-4_1_cts do-4_cts
	@touch $@

$(TOP_DONE)/grt: $(TOP_STAMPS)/route $(TOP_DONE)/cts
	$(TOP_ORFS) do-5_1_grt
	@touch $@

$(TOP_DONE)/route: $(TOP_DONE)/grt
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell
	@touch $@

# Timing ECO on the routed top, with its extraction and the partitions'
# final views. Its timing step takes the partition's useful-skew settings
# (ECO_SKEW in the Makefile), moves the kit memories' clock pins along the
# ungated tree by their read and write slack, and repairs the nets of the
# ports that every sign-off mode holds constant (flow/common/eco.tcl).
TOP_ECO_TIMING = ECO_MEMORY_PATTERN='RM_IHPSG13_*' ECO_HELD_PORTS=test_mode
TOP_ECO_LOCAL = ECO_LOCAL_TCL=$(TOP_ROOT)/flow/napoli_dsc/eco_local.tcl
$(TOP_DONE)/eco: $(TOP_STAMPS)/eco $(TOP_DONE)/route
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_local \
	  ECO_STEP=local ECO_INPUT=5_3_fillcell.odb ECO_OUTPUT=5_4_local.odb $(TOP_ECO_LOCAL)
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
	  ECO_INPUT=5_4_local.odb ECO_SPEF=5_4_eco_before.spef
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_STEP=timing ECO_INPUT=5_4_local.odb ECO_SPEF=5_4_eco_before.spef ECO_OUTPUT=5_route.odb \
	  $(ECO_SKEW) $(TOP_ECO_TIMING)
	$(TOP_ORFS) do-5_route.sdc
	@touch $@

# A second round of the same two steps on the first round's result, ahead
# of finishing. The first round's own edits are routed and extracted only
# at its end, so what they leave (a net that its new wires pushed over a
# limit, a clock pin that a moved cell left far from its buffer) is seen
# here. On the fourth top it also made the repairs added to the ECO after
# that top's first round: the spare trees' roots, the lockup latches' clock
# pins and the memories' output loads. The first round's database stays as
# 5_5_eco_round1.odb, and this round's reports carry _r2.
$(TOP_DONE)/eco2: $(TOP_DONE)/eco
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_5_eco_round1.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_5_eco_local \
	  ECO_STEP=local ECO_ROUND=2 ECO_INPUT=5_5_eco_round1.odb ECO_OUTPUT=5_5_local.odb $(TOP_ECO_LOCAL)
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_eco_extract \
	  ECO_INPUT=5_5_local.odb ECO_SPEF=5_5_eco_before.spef
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_5_eco \
	  ECO_STEP=timing ECO_ROUND=2 ECO_INPUT=5_5_local.odb ECO_SPEF=5_5_eco_before.spef ECO_OUTPUT=5_route.odb \
	  $(ECO_SKEW) $(TOP_ECO_TIMING)
	$(TOP_ORFS) do-5_route.sdc
	@touch $@

# The GDS holds the partitions' own GDS, merged by KLayout, with each kit
# cell once, and our own density fill alone: the flow's would cover the
# partitions, whose abstract leaves TopMetal2 open. The fill stops if its
# shapes come within spacing of a partition's outline or metal.
$(TOP_DONE)/final: $(TOP_STAMPS)/final $(TOP_DONE)/eco2
	$(TOP_ORFS) do-finish do-gds USE_FILL=0
	klayout -b -r $(TOP_ROOT)/scripts/kit_cells.py -rd input=$(TOP_RESULTS)/6_1_merged.gds \
	  -rd output=$(TOP_RESULTS)/6_1_kit.gds -rd kit=$(KIT_GDS) -rd cells=$(KIT_MEMORIES)
	klayout -b -r $(TOP_ROOT)/scripts/fill_tiles.py -rd threads=$(TOP_THREADS) \
	  -rd input=$(TOP_RESULTS)/6_1_kit.gds -rd output=$(TOP_RESULTS)/6_final.gds -rd top=napoli_dsc \
	  -rd block_check=1
	@touch $@

TOP_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $(TOP_ROOT)/build/dsc_slice/results/dsc_slice.lef
top-density:
	python3 $(TOP_ROOT)/scripts/check_decap_spares.py --def $(TOP_RESULTS)/6_final.def \
	  $(foreach lef,$(TOP_LEFS),--lef $(lef)) | tee $(TOP_REPORTS)/density_check.txt

# Shift simulation of the finished top with its four partitions, through
# every chain: the partitions' own on scan_in[15:0], the top's on [21:16]
.PHONY: top-scan
top-scan:
	python3 $(TOP_ROOT)/scripts/scan_shift.py --top napoli_dsc \
	  --netlist $(TOP_RESULTS)/6_final.v --netlist $(TOP_ROOT)/build/dsc_slice/results/6_final.v \
	  --chains $(TOP_REPORTS)/scan_chains.rpt \
	  --chains $(TOP_ROOT)/build/dsc_slice/reports/scan_chains.rpt@0,4,8,12 \
	  --work $(TOP_BUILD)/scan_shift

# Setup and hold of each mode on the placed top
top-mode-timing:
	for mode in func shift mbist; do \
	  ODB=$(TOP_RESULTS)/3_place.odb SDC=$(TOP_ROOT)/constraints/napoli_dsc/$$mode.sdc \
	  REPORT=$(TOP_REPORTS)/place_timing_$$mode.rpt \
	  $(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/report_mode_timing.tcl \
	    RUN_LOG_NAME_STEM=place_timing_$$mode; \
	  head -3 $(TOP_REPORTS)/place_timing_$$mode.rpt; \
	done

# The top's own floorplan checks on the placed database
TOP_CHECK = status=0; openroad -python -no_splash -exit $(TOP_ROOT)/scripts/check_top_floorplan.py \
  --top $(TOP_RESULTS)/3_place.odb --partition-def "$(TOP_PARTITION_DEF)" \
  $(foreach lef,$(TOP_PARTITION_LEFS),--lef $(lef)) \
  > $(TOP_REPORTS)/3_floorplan_check.txt || status=$$?; cat $(TOP_REPORTS)/3_floorplan_check.txt; exit $$status

top-check:
	$(TOP_CHECK)

# Global-route trial of the memory column
# The placed top gets a clock tree without timing repair and is routed
# globally, in a folder of its own so that the flow's later stages never
# start from it.
TOP_TRIAL := $(TOP_BUILD)/grt_trial
TOP_TRIAL_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_ROOT)/flow/napoli_dsc/config.mk \
  WORK_HOME=$(TOP_TRIAL) RESULTS_DIR=$(TOP_TRIAL)/results LOG_DIR=$(TOP_TRIAL)/logs \
  REPORTS_DIR=$(TOP_TRIAL)/reports OBJECTS_DIR=$(TOP_TRIAL)/objects NUM_CORES=$(TOP_THREADS)

top-grt-trial: top-floorplan
	$(TOP_ORFS) place
	mkdir -p $(TOP_TRIAL)/results
	cp $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_TRIAL)/results/
	$(TOP_TRIAL_ORFS) do-4_1_cts do-4_cts SKIP_CTS_REPAIR_TIMING=1
	$(TOP_TRIAL_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/napoli_dsc/grt_trial.tcl RUN_LOG_NAME_STEM=5_0_grt_trial

# Early sign-off of the synthesized netlist, which CI runs at every landing
TOP_CI += top-early
top-early:
	$(TOP_ORFS) $(TOP_RESULTS)/1_2_yosys.v
	signoff run signoff/napoli_dsc.toml --early $(TOP_RESULTS)/1_2_yosys.v

top-clean:
	rm -rf $(TOP_RESULTS) $(TOP_BUILD)/logs $(TOP_REPORTS) $(TOP_BUILD)/objects $(TOP_TRIAL)
