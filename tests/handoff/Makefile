# Hand-off read-back scripts on small cases: make -C tests/handoff

ROOT      := $(abspath ../..)
BUILD     ?= $(ROOT)/build/handoff_test
FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3
STA       ?= sta
OPENROAD  ?= openroad
HERE      := $(ROOT)/tests/handoff
CASES     := $(ROOT)/tests/cases/handoff
TINY      := $(ROOT)/tests/flat_timing
FLOW      := $(ROOT)/flow/handoff
PLATFORM  := $(FLOW_HOME)/platforms/ihp-sg13g2
CORNER    := slow_1p08V_125C
CELLS     := $(PLATFORM)/lib/sg13g2_stdcell_$(CORNER).lib
comma     := ,

# The tiny partition of the flat-timing test stands in for a level's netlist
TIMED = HANDOFF_LIBERTY=$(CELLS) HANDOFF_NETLIST=$(TINY)/tiny_part.v HANDOFF_TOP=tiny_part
# $(call export_sdc,SIGNOFF_SDC,SDC)
export_sdc = $(TIMED) HANDOFF_SIGNOFF_SDC=$(1) HANDOFF_SDC=$(2) $(STA) -no_splash -exit $(FLOW)/export_sdc.tcl
# $(call readback,SPEF,SDC,FOLDER)
readback = mkdir -p $(3) && $(TIMED) HANDOFF_SPEF=$(1) HANDOFF_SDC=$(2) \
  HANDOFF_RESULT=$(3)/tiny_part_func_$(CORNER).result HANDOFF_REPORT=$(3)/tiny_part_func_$(CORNER).rpt \
  $(STA) -no_splash -exit $(FLOW)/readback_timing.tcl
# $(call compare,SIGNOFF,RESULTS)
compare = $(PYTHON) $(ROOT)/scripts/handoff_timing.py --level tiny_part=$(1) --results $(2) \
  --modes func --corners $(CORNER) --tolerance 0.002
# $(call abstract,LEF,LIBERTY)
abstract = TECH_LEF=$(PLATFORM)/lef/sg13g2_tech.lef SC_LEF=$(PLATFORM)/lef/sg13g2_stdcell.lef \
  PLATFORM_DIR=$(PLATFORM) HANDOFF_LEF=$(1) HANDOFF_BLOCK=napoli_dsc HANDOFF_SUPPLIES="VDD VSS" \
  HANDOFF_LIBERTY="$(CELLS) $(2)" HANDOFF_WRAPPER=$(FLOW)/wrapper.v \
  HANDOFF_CLOSED_LAYERS="Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2" \
  HANDOFF_RESULT=$(BUILD)/abstract.result HANDOFF_REPORT=$(BUILD)/abstract.rpt \
  $(OPENROAD) -no_init -no_splash -threads 1 -exit $(FLOW)/readback_abstract.tcl
SUPPLIES = $(PYTHON) $(ROOT)/scripts/lib_supply_pins.py
PINS = $(PYTHON) $(ROOT)/scripts/lef_pins.py
INPUTS = $(PYTHON) $(ROOT)/scripts/handoff_inputs.py

include $(ROOT)/tests/expect.mk

SHELL := /usr/bin/env bash
.PHONY: all clean

all:
	@rm -rf $(BUILD) && mkdir -p $(BUILD)
	@# Reference reports, written with the sign-off's units
	$(call expect,reference,0,CASE_LIBERTY=$(CELLS) CASE_NETLIST=$(TINY)/tiny_part.v CASE_TOP=tiny_part \
	  CASE_SPEF=$(TINY)/tiny_part.spef CASE_SDC=$(CASES)/tiny_part_signoff.sdc \
	  CASE_OUT=$(BUILD)/signoff/timing/func/$(CORNER) $(STA) -no_splash -exit $(HERE)/signoff_reports.tcl)
	@grep -q "slack (" $(BUILD)/signoff/timing/func/$(CORNER)/setup.rpt || { echo "reference: no slack in setup.rpt"; exit 1; }
	@# Constraints in the libraries' units, timed and compared
	$(call expect,export,0,$(call export_sdc,$(CASES)/tiny_part_signoff.sdc,$(BUILD)/tiny_part.sdc))
	$(call find,export,in ns$(comma) pF and kohm)
	@grep -q "set_load -pin_load 0.020000 \[get_ports {dout}\]" $(BUILD)/tiny_part.sdc \
	  || { echo "export: the 20 fF load is not 0.020 pF"; exit 1; }
	$(call expect,readback,0,$(call readback,$(TINY)/tiny_part.spef,$(BUILD)/tiny_part.sdc,$(BUILD)/good))
	$(call expect,compare,0,$(call compare,$(BUILD)/signoff,$(BUILD)/good))
	$(call find,compare,largest difference 0.0000 ns$(comma) all match)
	@# The sign-off's SDC read as it stands takes 20 fF for 20 pF
	$(call expect,raw_readback,0,$(call readback,$(TINY)/tiny_part.spef,$(CASES)/tiny_part_signoff.sdc,$(BUILD)/raw))
	$(call expect,raw_compare,1,$(call compare,$(BUILD)/signoff,$(BUILD)/raw))
	$(call find,raw_compare,setup .* MISMATCH)
	@# Inputs that cannot be read
	$(call expect,missing_spef,2,$(call readback,$(BUILD)/absent.spef,$(BUILD)/tiny_part.sdc,$(BUILD)/missing))
	$(call find,missing_spef,missing or empty file .*absent.spef)
	$(call expect,wrong_spef,2,$(call readback,$(TINY)/tiny_top.spef,$(BUILD)/tiny_part.sdc,$(BUILD)/wrong))
	$(call find,wrong_spef,objects not found)
	$(call expect,typo,2,$(call readback,$(TINY)/tiny_part.spef,$(CASES)/typo.sdc,$(BUILD)/typo))
	$(call find,typo,reading .*typo.sdc: 1 objects not found)
	$(call expect,no_result,2,$(call compare,$(BUILD)/signoff,$(BUILD)/missing))
	$(call find,no_result,UNREADABLE .*missing or empty file .*absent.spef)
	@mkdir -p $(BUILD)/no_hold/timing/func/$(CORNER) $(BUILD)/no_slack/timing/func/$(CORNER)
	@cp $(BUILD)/signoff/timing/func/$(CORNER)/setup.rpt $(BUILD)/no_hold/timing/func/$(CORNER)/
	@cp $(BUILD)/signoff/timing/func/$(CORNER)/setup.rpt $(BUILD)/no_slack/timing/func/$(CORNER)/
	@echo "No paths found." > $(BUILD)/no_slack/timing/func/$(CORNER)/hold.rpt
	$(call expect,no_hold,2,$(call compare,$(BUILD)/no_hold,$(BUILD)/good))
	$(call find,no_hold,UNREADABLE missing .*hold.rpt)
	$(call expect,no_slack,2,$(call compare,$(BUILD)/no_slack,$(BUILD)/good))
	$(call find,no_slack,UNREADABLE no slack line in .*hold.rpt)
	@# Supplies of the block's Liberty view
	$(call expect,supplies,0,$(SUPPLIES) --input $(CASES)/tiny_block.lib --output $(BUILD)/block.lib)
	$(call find,supplies,VDD at 1.08 V and VSS at 0 V)
	$(call expect,supplies_twice,1,$(SUPPLIES) --input $(BUILD)/block.lib --output $(BUILD)/twice.lib)
	$(call find,supplies_twice,already has pg_pin)
	@sed '/nom_voltage/d' $(CASES)/tiny_block.lib > $(BUILD)/no_voltage.lib
	$(call expect,no_voltage,1,$(SUPPLIES) --input $(BUILD)/no_voltage.lib --output $(BUILD)/x.lib)
	$(call find,no_voltage,no nom_voltage)
	$(call expect,no_ground,1,$(SUPPLIES) --ground GND --input $(CASES)/tiny_block.lib --output $(BUILD)/x.lib)
	$(call find,no_ground,no pin GND)
	@test ! -e $(BUILD)/x.lib || { echo "a failed case wrote $(BUILD)/x.lib"; exit 1; }
	@# Pin tables and the abstract in a wrapper
	$(call expect,cases,0,$(PYTHON) $(HERE)/make_cases.py $(BUILD))
	$(call expect,pins,0,$(PINS) --lef $(BUILD)/block.lef --output $(BUILD)/pins.rst)
	$(call find,pins,9 signal pins in 6 rows$(comma) 4 supply taps)
	@grep -q "pix_valid\[3:0\]" $(BUILD)/pins.rst || { echo "pins: no row for pix_valid[3:0]"; exit 1; }
	$(call expect,pins_inset,1,$(PINS) --lef $(BUILD)/block_inset.lef --output $(BUILD)/x.rst)
	$(call find,pins_inset,link_valid does not reach the outline (1.500 um inside the west edge))
	$(call expect,pins_unpowered,1,$(PINS) --lef $(BUILD)/block_unpowered.lef --output $(BUILD)/x.rst)
	$(call find,pins_unpowered,no POWER or GROUND pin)
	$(call expect,abstract,0,$(call abstract,$(BUILD)/block.lef,$(BUILD)/block.lib))
	@grep -q "^taps VDD 2$$" $(BUILD)/abstract.result || { cat $(BUILD)/abstract.result; echo "abstract: not 2 VDD taps"; exit 1; }
	@grep -q "^into u_block/link_valid setup [0-9]" $(BUILD)/abstract.result \
	  || { cat $(BUILD)/abstract.result; echo "abstract: no timed path into the block"; exit 1; }
	@grep -q "^out_of u_block/pix_valid\[0\] setup [0-9]" $(BUILD)/abstract.result \
	  || { cat $(BUILD)/abstract.result; echo "abstract: no timed path out of the block"; exit 1; }
	$(call expect,abstract_open,2,$(call abstract,$(BUILD)/block_open.lef,$(BUILD)/block.lib))
	$(call find,abstract_open,TopMetal2 is not obstructed over the whole outline)
	$(call expect,abstract_plain_supplies,2,$(call abstract,$(BUILD)/block.lef,$(CASES)/tiny_block.lib))
	$(call find,abstract_plain_supplies,VDD is in the Liberty only)
	@# Copies held to the sign-off's inputs
	@printf 'layout' > $(BUILD)/layout.gds
	@printf 'other layout' > $(BUILD)/other.gds
	@printf '{"verdict": "FAIL", "inputs": {"build/results/6_final.gds": "%s"}}' \
	  "$$(sha256sum $(BUILD)/layout.gds | cut -d' ' -f1)" > $(BUILD)/report.json
	$(call expect,inputs,0,$(INPUTS) --report $(BUILD)/report.json --file build/results/6_final.gds=$(BUILD)/layout.gds)
	$(call find,inputs,1 of 1 match; the run's verdict is FAIL)
	$(call expect,inputs_other,1,$(INPUTS) --report $(BUILD)/report.json --file build/results/6_final.gds=$(BUILD)/other.gds)
	$(call find,inputs_other,MISMATCH .*other.gds is not the build/results/6_final.gds)
	$(call expect,inputs_unnamed,2,$(INPUTS) --report $(BUILD)/report.json --file build/results/6_final.odb=$(BUILD)/layout.gds)
	$(call find,inputs_unnamed,names no input build/results/6_final.odb)
	$(call expect,inputs_no_report,2,$(INPUTS) --report $(BUILD)/absent.json --file build/results/6_final.gds=$(BUILD)/layout.gds)
	$(call find,inputs_no_report,cannot read the inputs of)
	@echo "handoff test: 27 steps as expected"

clean:
	rm -rf $(BUILD)
