# Flat-timing script on a two-level netlist of kit cells: make -C tests/flat_timing

ROOT      := $(abspath ../..)
BUILD     := $(ROOT)/build/flat_timing_test
FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3
HERE      := $(ROOT)/tests/flat_timing
KIT_LIB   := $(FLOW_HOME)/platforms/ihp-sg13g2/lib

FLAT = $(PYTHON) $(ROOT)/scripts/flat_timing.py --top tiny_top --instances u_part0,u_part1 \
  --liberty slow=$(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
  --liberty fast=$(KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  --sdc '$(HERE)/{mode}.sdc' --sdc-units library --paths 3 --jobs 2
GOOD = --top-netlist $(HERE)/tiny_top.v --partition-netlist $(HERE)/tiny_part.v \
  --top-spef $(HERE)/tiny_top.spef --partition-spef $(HERE)/tiny_part.spef

# $(call expect,NAME,CODE,ARGUMENTS) runs one case and fails unless the
# script exits with CODE
define expect
	@$(FLAT) --out $(BUILD)/$(1) $(3) > $(BUILD)/$(1).out 2>&1; code=$$?; \
	  if [ $$code -eq $(2) ]; then echo "$(1): exit $$code as expected"; \
	  else cat $(BUILD)/$(1).out; echo "$(1): exit $$code, expected $(2)"; exit 1; fi
endef

.PHONY: all clean

all:
	@mkdir -p $(BUILD)
	$(call expect,clean_pass,0,$(GOOD) --modes func)
	@grep -q "^Startpoint: u_part1/u_reg" $(BUILD)/clean_pass/func_slow.rpt \
	  || { echo "clean_pass: no path leaving u_part1 in the report"; exit 1; }
	@grep -q "^Endpoint: u_part0/u_reg" $(BUILD)/clean_pass/func_fast.rpt \
	  || { echo "clean_pass: no path entering u_part0 in the report"; exit 1; }
	$(call expect,setup_and_hold_miss,1,$(GOOD) --modes tight)
	@test $$(grep -c "MISS" $(BUILD)/setup_and_hold_miss.out) -eq 2 \
	  || { echo "setup_and_hold_miss: expected both corners to miss"; exit 1; }
	$(call expect,missing_spef,2,$(GOOD) --modes func --top-spef $(HERE)/absent.spef)
	$(call expect,wrong_spef,2,$(GOOD) --modes func --partition-spef $(HERE)/tiny_top.spef)
	@grep -q "parasitics cover" $(BUILD)/wrong_spef.out \
	  || { echo "wrong_spef: the annotation check did not fire"; exit 1; }
	$(call expect,unlinked_partition,2,$(GOOD) --modes func --partition-netlist $(HERE)/tiny_top.v)
	@grep -q "without a cell model" $(BUILD)/unlinked_partition.out \
	  || { echo "unlinked_partition: the link check did not fire"; exit 1; }
	$(call expect,broken_sdc,2,$(GOOD) --modes broken)
	$(call expect,typo_sdc,2,$(GOOD) --modes typo)
	$(call expect,no_verdict,2,$(GOOD) --modes func --sta false)
	$(call expect,signoff_units,0,$(GOOD) --modes func_fF --sdc-units signoff)
	@for corner in slow fast; do \
	  a=$$(grep '^worst_slack' $(BUILD)/clean_pass/func_$$corner.result); \
	  b=$$(grep '^worst_slack' $(BUILD)/signoff_units/func_fF_$$corner.result); \
	  [ -n "$$a" ] && [ "$$a" = "$$b" ] \
	    || { echo "signoff_units: $$corner gives '$$b', clean_pass '$$a'"; exit 1; }; done
	$(call expect,units_ignored,1,$(GOOD) --modes func_fF --sdc-units library)
	@echo "flat timing test: 10 cases as expected"

clean:
	rm -rf $(BUILD)
