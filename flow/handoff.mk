# Hand-off views of napoli_dsc and their read-back: make -j4 handoff

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_FLOW := $(HANDOFF_ROOT)/flow/handoff
STA ?= sta
OPENROAD ?= openroad

# Inputs and output
# Each can be set on the command line, for instance to write the views of an
# earlier build and its sign-off somewhere else.
HANDOFF ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_TOP_FINAL ?= $(HANDOFF_ROOT)/build/napoli_dsc/results
HANDOFF_SLICE_FINAL ?= $(HANDOFF_ROOT)/build/dsc_slice/results
HANDOFF_TOP_SIGNOFF ?= $(HANDOFF_ROOT)/build/signoff/napoli_dsc
HANDOFF_SLICE_SIGNOFF ?= $(HANDOFF_ROOT)/build/signoff/dsc_slice
# The partition views that the top was built and signed off with
HANDOFF_TOP_SLICE_VIEWS ?= $(HANDOFF_SLICE_FINAL)

# Largest difference of a read-back worst slack from the sign-off's (ns)
HANDOFF_TOLERANCE ?= 0.002

HANDOFF_MODES := func shift mbist
HANDOFF_CORNERS := slow typ fast
HANDOFF_KIT_slow := slow_1p08V_125C
HANDOFF_KIT_typ := typ_1p20V_25C
HANDOFF_KIT_fast := fast_1p32V_m40C
# The memories' fast view is characterized at -55 C, the cells' at -40 C
HANDOFF_SRAM_slow := slow_1p08V_125C
HANDOFF_SRAM_typ := typ_1p20V_25C
HANDOFF_SRAM_fast := fast_1p32V_m55C
HANDOFF_MEMORIES := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_CLOSED_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2

handoff_empty :=
handoff_space := $(handoff_empty) $(handoff_empty)
# $(call handoff_commas,LIST) joins a list with commas
handoff_comma := ,
handoff_commas = $(subst $(handoff_space),$(handoff_comma),$(strip $(1)))

# $(call handoff_signoff,LEVEL) is the sign-off output of a level
handoff_signoff = $(if $(filter napoli_dsc,$(1)),$(HANDOFF_TOP_SIGNOFF),$(HANDOFF_SLICE_SIGNOFF))

# $(call handoff_libs,LEVEL,CORNER) are the Liberty files that time a level's netlist
handoff_libs = $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_$(HANDOFF_KIT_$(2)).lib \
  $(foreach memory,$(HANDOFF_MEMORIES),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(memory)_$(HANDOFF_SRAM_$(2)).lib) \
  $(if $(filter napoli_dsc,$(1)),$(HANDOFF_TOP_SLICE_VIEWS)/dsc_slice_$(2).lib)

# $(call handoff_run,LOG,COMMAND) keeps the output in LOG and shows its end on a failure
handoff_run = mkdir -p $(HANDOFF)/logs && { $(2); } > $(HANDOFF)/logs/$(1).log 2>&1 \
  || { tail -5 $(HANDOFF)/logs/$(1).log; echo "handoff: $(1) failed, see $(HANDOFF)/logs/$(1).log"; exit 1; }

define handoff_copy
	@mkdir -p $(@D)
	test -s $<
	cp $< $@
endef

# ------------------------------------------------------------------------------
# Layout, netlists, parasitics and constraints

# The GDS must be the one that the top's sign-off read
$(HANDOFF)/napoli_dsc.gds: $(HANDOFF_TOP_FINAL)/6_final.gds $(HANDOFF_TOP_SIGNOFF)/report.json
	$(handoff_copy)
	$(PYTHON) $(HANDOFF_ROOT)/scripts/handoff_inputs.py --report $(HANDOFF_TOP_SIGNOFF)/report.json \
	  --file build/napoli_dsc/results/6_final.gds=$@ || { rm -f $@; exit 1; }

$(HANDOFF)/lib/dsc_slice_%.lib: $(HANDOFF_SLICE_FINAL)/dsc_slice_%.lib
	$(handoff_copy)

# The sign-off writes its effective SDC in its own units, so each mode and
# corner is read in sta and written again in the libraries' units. The
# corners differ in the registers that the port budgets refer to.
define HANDOFF_LEVEL
$(HANDOFF)/netlist/$(1).v: $(call handoff_signoff,$(1))/layout/final.v
	$$(handoff_copy)

$(HANDOFF)/netlist/$(1).pg.v: $(call handoff_signoff,$(1))/layout/final.pg.v
	$$(handoff_copy)

$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF)/spef/$(1)_$(HANDOFF_KIT_$(corner)).spef: $(call handoff_signoff,$(1))/parasitics/$(HANDOFF_KIT_$(corner)).spef
	$$(handoff_copy)
$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF)/sdc/$(1)_$(mode)_$(HANDOFF_KIT_$(corner)).sdc: \
  $(call handoff_signoff,$(1))/timing/$(mode)/$(HANDOFF_KIT_$(corner))/effective.sdc $(HANDOFF)/netlist/$(1).v \
  $(call handoff_libs,$(1),$(corner))
	@mkdir -p $$(@D)
	@$$(call handoff_run,sdc_$(1)_$(mode)_$(corner),HANDOFF_LIBERTY="$(call handoff_libs,$(1),$(corner))" \
	  HANDOFF_NETLIST=$(HANDOFF)/netlist/$(1).v HANDOFF_TOP=$(1) HANDOFF_SIGNOFF_SDC=$$< HANDOFF_SDC=$$@ \
	  $(STA) -no_splash -threads 1 -exit $(HANDOFF_FLOW)/export_sdc.tcl)

$(HANDOFF)/readback/$(1)_$(mode)_$(HANDOFF_KIT_$(corner)).result: $(HANDOFF)/sdc/$(1)_$(mode)_$(HANDOFF_KIT_$(corner)).sdc \
  $(HANDOFF)/spef/$(1)_$(HANDOFF_KIT_$(corner)).spef $(HANDOFF)/netlist/$(1).v $(call handoff_libs,$(1),$(corner)) \
  $(HANDOFF_FLOW)/readback_timing.tcl
	@mkdir -p $$(@D)
	@$$(call handoff_run,readback_$(1)_$(mode)_$(corner),HANDOFF_LIBERTY="$(call handoff_libs,$(1),$(corner))" \
	  HANDOFF_NETLIST=$(HANDOFF)/netlist/$(1).v HANDOFF_TOP=$(1) \
	  HANDOFF_SPEF=$(HANDOFF)/spef/$(1)_$(HANDOFF_KIT_$(corner)).spef HANDOFF_SDC=$$< \
	  HANDOFF_RESULT=$$@ HANDOFF_REPORT=$$(@:.result=.rpt) $(STA) -no_splash -threads 1 -exit $(HANDOFF_FLOW)/readback_timing.tcl)
))
endef
$(foreach level,napoli_dsc dsc_slice,$(eval $(call HANDOFF_LEVEL,$(level))))

HANDOFF_RESULTS := $(foreach level,napoli_dsc dsc_slice,$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/readback/$(level)_$(mode)_$(HANDOFF_KIT_$(corner)).result)))

# Worst setup and hold of every level, mode and corner against the sign-off's reports
$(HANDOFF)/readback/timing.ok: $(HANDOFF_RESULTS) $(HANDOFF_ROOT)/scripts/handoff_timing.py
	$(PYTHON) $(HANDOFF_ROOT)/scripts/handoff_timing.py --level napoli_dsc=$(HANDOFF_TOP_SIGNOFF) \
	  --level dsc_slice=$(HANDOFF_SLICE_SIGNOFF) --results $(@D) --tolerance $(HANDOFF_TOLERANCE) \
	  --modes $(call handoff_commas,$(HANDOFF_MODES)) \
	  --corners $(call handoff_commas,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_KIT_$(corner)))) \
	  --report $(@D)/timing.rpt
	touch $@

# ------------------------------------------------------------------------------
# Abstract and Liberty of the top

# One session for each corner, as for the partition, from the sign-off's
# export of the routed top, its extraction of that corner and its functional
# constraints. The driving cells are left out, since write_timing_model
# would count them into every arc, while on the chip the chip's own cells
# drive the ports.
HANDOFF_VIEWS = $(HANDOFF)/views
handoff_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(HANDOFF_ROOT)/flow/napoli_dsc/config.mk \
  WORK_HOME=$(HANDOFF_VIEWS)/$(1) RESULTS_DIR=$(HANDOFF_VIEWS)/$(1)/results LOG_DIR=$(HANDOFF_VIEWS)/$(1)/logs \
  REPORTS_DIR=$(HANDOFF_VIEWS)/$(1)/reports OBJECTS_DIR=$(HANDOFF_VIEWS)/$(1)/objects NUM_CORES=1 \
  SLICE_VIEWS=$(HANDOFF_TOP_SLICE_VIEWS)

define HANDOFF_VIEW
$(HANDOFF_VIEWS)/$(1)/results/napoli_dsc_$(1).lib: $(HANDOFF)/sdc/napoli_dsc_func_$(HANDOFF_KIT_$(1)).sdc \
  $(HANDOFF_TOP_SIGNOFF)/layout/final.odb $(HANDOFF_TOP_SIGNOFF)/parasitics/$(HANDOFF_KIT_$(1)).spef \
  $(HANDOFF_TOP_SLICE_VIEWS)/dsc_slice_$(1).lib $(HANDOFF_TOP_SLICE_VIEWS)/dsc_slice.lef
	rm -rf $(HANDOFF_VIEWS)/$(1)
	mkdir -p $(HANDOFF_VIEWS)/$(1)/results
	ln -s $(HANDOFF_TOP_SIGNOFF)/layout/final.odb $(HANDOFF_VIEWS)/$(1)/results/6_views.odb
	ln -s $(HANDOFF_TOP_SIGNOFF)/parasitics/$(HANDOFF_KIT_$(1)).spef $(HANDOFF_VIEWS)/$(1)/results/6_views.spef
	grep -v '^set_driving_cell' $$< > $(HANDOFF_VIEWS)/$(1)/results/6_views.sdc
	@$$(call handoff_run,views_$(1),$$(call handoff_orfs,$(1)) do-generate_abstract CORNERS=$(1) ABSTRACT_SOURCE=6_views)
	test -s $$@

# write_timing_model gives the supplies as plain inputs
$(HANDOFF)/lib/napoli_dsc_$(1).lib: $(HANDOFF_VIEWS)/$(1)/results/napoli_dsc_$(1).lib $(HANDOFF_ROOT)/scripts/lib_supply_pins.py $(HANDOFF_ROOT)/scripts/liberty_text.py
	@mkdir -p $$(@D)
	$(PYTHON) $(HANDOFF_ROOT)/scripts/lib_supply_pins.py --input $$< --output $$@

$(HANDOFF)/readback/abstract_$(1).result: $(HANDOFF)/napoli_dsc.lef $(HANDOFF)/lib/napoli_dsc_$(1).lib \
  $(HANDOFF_FLOW)/wrapper.v $(HANDOFF_FLOW)/readback_abstract.tcl
	@mkdir -p $$(@D)
	@$$(call handoff_run,readback_abstract_$(1),TECH_LEF=$(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef \
	  SC_LEF=$(HANDOFF_PLATFORM)/lef/sg13g2_stdcell.lef PLATFORM_DIR=$(HANDOFF_PLATFORM) \
	  HANDOFF_LEF=$(HANDOFF)/napoli_dsc.lef HANDOFF_BLOCK=napoli_dsc HANDOFF_SUPPLIES="VDD VSS" \
	  HANDOFF_LIBERTY="$(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_$(HANDOFF_KIT_$(1)).lib $(HANDOFF)/lib/napoli_dsc_$(1).lib" \
	  HANDOFF_CLOSED_LAYERS="$(HANDOFF_CLOSED_LAYERS)" HANDOFF_WRAPPER=$(HANDOFF_FLOW)/wrapper.v \
	  HANDOFF_RESULT=$$@ HANDOFF_REPORT=$$(@:.result=.rpt) \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit $(HANDOFF_FLOW)/readback_abstract.tcl)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call HANDOFF_VIEW,$(corner))))

# Every session writes the same abstract, and the slow one's is kept. The
# flow's abstract obstructs only the extent of the top's own shapes, and the
# whole outline is closed on every layer the top uses.
$(HANDOFF)/napoli_dsc.lef: $(HANDOFF_VIEWS)/slow/results/napoli_dsc_slow.lib $(HANDOFF_ROOT)/scripts/abstract_lef.py
	$(PYTHON) $(HANDOFF_ROOT)/scripts/abstract_lef.py --input $(HANDOFF_VIEWS)/slow/results/napoli_dsc.lef \
	  --output $@ --tech $(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef --layers $(call handoff_commas,$(HANDOFF_CLOSED_LAYERS))

$(HANDOFF)/pins.rst: $(HANDOFF)/napoli_dsc.lef $(HANDOFF_ROOT)/scripts/lef_pins.py
	$(PYTHON) $(HANDOFF_ROOT)/scripts/lef_pins.py --lef $< --source napoli_dsc.lef --output $@

# ------------------------------------------------------------------------------
# Density of each layer after fill, over the chip and the kit's 800 um windows

$(HANDOFF)/reports/density_napoli_dsc.txt: $(HANDOFF)/napoli_dsc.gds $(HANDOFF_ROOT)/scripts/density_windows.py
	@mkdir -p $(@D)
	@$(call handoff_run,density_napoli_dsc,klayout -b -r $(HANDOFF_ROOT)/scripts/density_windows.py \
	  -rd input=$< -rd top=napoli_dsc -rd output=$@ -rd threads=4)

$(HANDOFF)/reports/density_dsc_slice.txt: $(HANDOFF_SLICE_FINAL)/6_final.gds $(HANDOFF_ROOT)/scripts/density_windows.py
	@mkdir -p $(@D)
	@$(call handoff_run,density_dsc_slice,klayout -b -r $(HANDOFF_ROOT)/scripts/density_windows.py \
	  -rd input=$< -rd top=dsc_slice -rd output=$@ -rd threads=4)

HANDOFF_REPORTS = $(HANDOFF)/reports/density_napoli_dsc.txt $(HANDOFF)/reports/density_dsc_slice.txt

# ------------------------------------------------------------------------------
# The whole hand-off, with a checksum of every file in it

HANDOFF_FILES = $(HANDOFF)/napoli_dsc.gds $(HANDOFF)/napoli_dsc.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/napoli_dsc_$(corner).lib $(HANDOFF)/lib/dsc_slice_$(corner).lib) \
  $(foreach level,napoli_dsc dsc_slice,$(HANDOFF)/netlist/$(level).v $(HANDOFF)/netlist/$(level).pg.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/$(level)_$(HANDOFF_KIT_$(corner)).spef \
      $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sdc/$(level)_$(mode)_$(HANDOFF_KIT_$(corner)).sdc)))

.PHONY: handoff handoff-doc
handoff: $(HANDOFF)/handoff.ok

$(HANDOFF)/handoff.ok: $(HANDOFF_FILES) $(HANDOFF_REPORTS) $(HANDOFF)/pins.rst $(HANDOFF)/readback/timing.ok \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/readback/abstract_$(corner).result)
	cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)) > SHA256SUMS
	cat $(HANDOFF)/readback/abstract_*.result
	tail -1 $(HANDOFF)/readback/timing.rpt
	tail -n 1 $(HANDOFF_REPORTS)
	touch $@

# The pin tables of the integration notes, from the abstract just written
handoff-doc: $(HANDOFF)/pins.rst
	cp $< $(HANDOFF_ROOT)/doc/integration_pins.rst
