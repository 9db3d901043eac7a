# Lane latency on the netlists: make -C tests/lane_netlist [final|synth|models|self-test]

ROOT      := $(abspath ../..)
BUILD     := $(ROOT)/build/lane_netlist
FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3
TYP_LIB   := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

RUN := $(PYTHON) run_lane_netlist.py
SYNTH_NETLISTS := --top-netlist $(ROOT)/build/napoli_dsc/results/1_2_yosys.v \
  --partition-netlist $(ROOT)/build/dsc_slice/results/1_synth.v

# $(call expect,NAME,CODE,COMMAND) fails unless COMMAND exits with CODE
define expect
	@$(3) > $(BUILD)/$(1).out 2>&1; code=$$?; \
	  if [ $$code -eq $(2) ]; then echo "$(1): exit $$code as expected"; tail -2 $(BUILD)/$(1).out; \
	  else tail -20 $(BUILD)/$(1).out; echo "$(1): exit $$code, expected $(2)"; exit 1; fi
endef

.PHONY: final synth models self-test

final: models
	$(RUN) --out $(BUILD)/final

synth: models
	$(RUN) $(SYNTH_NETLISTS) --out $(BUILD)/synth

models:
	$(PYTHON) check_models.py $(TYP_LIB) --out $(BUILD)/models

# Each check once on a bad input: a NAND modelled as an AND, a limit one
# step below the design's latency, and a step net that does not exist
self-test:
	@mkdir -p $(BUILD)
	sed 's/function : "!(A\*B)";/function : "(A*B)";/' $(TYP_LIB) > $(BUILD)/nand_as_and.lib
	$(call expect,models_nand_as_and,1,$(PYTHON) check_models.py $(BUILD)/nand_as_and.lib --out $(BUILD)/models_bad)
	$(call expect,latency_limit_2572,1,$(RUN) $(SYNTH_NETLISTS) --out $(BUILD)/synth --cases workload --latency 2572)
	$(call expect,step_net_missing,2,$(RUN) $(SYNTH_NETLISTS) --out $(BUILD)/synth --step-net 'u_lane{lane}.lane_step')
	@echo "lane netlist self-test: 3 bad inputs caught"
