# Four-state reset check on the synthesized netlists (Icarus, about a minute a run)
#
#   make -C tests/reset check      the netlists pass, and a copy with a cut reset fails

ROOT   := $(abspath ../..)
BUILD  ?= $(ROOT)/build/reset_tb
PYTHON ?= python3
CHECK  := $(PYTHON) $(ROOT)/scripts/reset_x_check.py

TOP_NETLIST   ?= $(ROOT)/build/napoli_dsc/results/1_2_yosys.v
SLICE_NETLIST ?= $(ROOT)/build/dsc_slice/results/1_synth.v

# The link FIFO's write side holds its pointers while the link is idle, so
# without their reset link_ready stays unknown.
CUT_WITHIN ?= u_link_fifo.u_write.

.PHONY: check netlists cut-reset clean

check: netlists cut-reset
	@echo "reset tests: 2 passed"

netlists:
	@mkdir -p $(BUILD)/netlists
	@$(CHECK) --netlist $(TOP_NETLIST) --netlist $(SLICE_NETLIST) --work $(BUILD)/netlists \
	  > $(BUILD)/netlists/check.log || { cat $(BUILD)/netlists/check.log; false; }
	@echo "PASS netlists: $$(grep 'unknown control bits' $(BUILD)/netlists/check.log)"

cut-reset:
	@mkdir -p $(BUILD)/cut_reset
	@$(PYTHON) $(ROOT)/tests/cases/reset/cut_reset.py $(TOP_NETLIST) $(BUILD)/cut_reset/napoli_dsc.v \
	  --within $(CUT_WITHIN) > $(BUILD)/cut_reset/check.log
	@! $(CHECK) --netlist $(BUILD)/cut_reset/napoli_dsc.v --netlist $(SLICE_NETLIST) --work $(BUILD)/cut_reset \
	  >> $(BUILD)/cut_reset/check.log
	@grep -q "RESET X: link_ready" $(BUILD)/cut_reset/check.log
	@echo "PASS cut-reset: $$(head -1 $(BUILD)/cut_reset/check.log), $$(grep 'unknown control bits' $(BUILD)/cut_reset/check.log)"

clean:
	rm -rf $(BUILD)
