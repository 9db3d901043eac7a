# Scan stitch and shift tests on the small netlist, without the flow
#
#   make -C tests/scan check     stitch, shift, and the bad inputs that must fail

ROOT   := $(abspath ../..)
BUILD  ?= $(ROOT)/build/scan_tb
CASES  := $(ROOT)/tests/cases/scan
PYTHON ?= python3
SHIFT  := $(PYTHON) $(ROOT)/scripts/scan_shift.py --top scan_small --threads 2

# Three chains over two clock roots; the test clock stays off the chains.
# The layout puts a synchronizer's first stage at the end of chain 2.
PLAN := clk_a:0,1 clk_b:2

# $(call stitch,PLAN,MAX_LENGTH,FOLDER)
stitch = NETLIST=$(CASES)/scan_small.v PROJECT_ROOT=$(ROOT) SCAN_CHAINS=3 \
  SCAN_CHAIN_PLAN="$(1)" SCAN_MAX_LENGTH=$(2) SCAN_EXCLUDE_CLOCKS=tck \
  STITCHED=$(3)/stitched.v REPORTS_DIR=$(3) \
  openroad -no_init -no_splash -exit $(CURDIR)/stitch_small.tcl > $(3)/stitch.log 2>&1

.PHONY: check stitch shift function ungated bad-length bad-plan broken-open broken-skip wrong-length clean

check: stitch shift function ungated bad-length bad-plan broken-open broken-skip wrong-length
	@echo "scan tests: 9 passed"

stitch: $(BUILD)/stitched.v
	@grep -q "FLW-0752" $(BUILD)/stitch.log || { echo "FAIL stitch: no chain end was moved off a first stage"; false; }
	@echo "PASS stitch: $$(grep -c '^chain' $(BUILD)/scan_chains.rpt) chains, $$(grep -c '^  latch' $(BUILD)/scan_chains.rpt) lockup latches"

$(BUILD)/stitched.v: $(CASES)/scan_small.v stitch_small.tcl $(ROOT)/flow/common/scan_stitch.tcl
	@mkdir -p $(BUILD)
	@$(call stitch,$(PLAN),2000,$(BUILD)) || { tail -5 $(BUILD)/stitch.log; false; }

shift: $(BUILD)/stitched.v
	@$(SHIFT) --netlist $< --chains $(BUILD)/scan_chains.rpt --work $(BUILD)/shift > $(BUILD)/shift.log \
	  || { cat $(BUILD)/shift.log; false; }
	@echo "PASS shift: $$(tail -1 $(BUILD)/shift.log)"

# Function mode: test_scan_en low, every scan_out stays 0
function: $(BUILD)/stitched.v
	@$(SHIFT) --function --netlist $< --chains $(BUILD)/scan_chains.rpt --work $(BUILD)/function \
	  > $(BUILD)/function.log || { cat $(BUILD)/function.log; false; }
	@echo "PASS function: $$(tail -1 $(BUILD)/function.log)"

# Bad inputs: each must fail, and for the reason given

# Chain 0's output gate with its enable input tied high: its scan_out shows
# the last flop in function mode
ungated: $(BUILD)/stitched.v
	@mkdir -p $(BUILD)/ungated
	@sed '/scan_out_gate_0 (/,/;/s/\.B(test_scan_en)/.B(1'"'"'b1)/' $< > $(BUILD)/ungated/stitched.v
	@! cmp -s $< $(BUILD)/ungated/stitched.v
	@! $(SHIFT) --function --netlist $(BUILD)/ungated/stitched.v --chains $(BUILD)/scan_chains.rpt \
	  --work $(BUILD)/ungated > $(BUILD)/ungated/function.log
	@grep -q "SCAN chain 0: .* [1-9][0-9]* mismatches" $(BUILD)/ungated/function.log
	@echo "PASS ungated: $$(grep '^SCAN chain 0' $(BUILD)/ungated/function.log)"

bad-length:
	@mkdir -p $(BUILD)/bad_length
	@! $(call stitch,$(PLAN),12,$(BUILD)/bad_length)
	@grep -q "FLW-0741" $(BUILD)/bad_length/stitch.log
	@echo "PASS bad-length: $$(grep -m1 FLW-0741 $(BUILD)/bad_length/stitch.log)"

bad-plan:
	@mkdir -p $(BUILD)/bad_plan
	@! $(call stitch,,2000,$(BUILD)/bad_plan)
	@grep -q "FLW-0737" $(BUILD)/bad_plan/stitch.log
	@echo "PASS bad-plan: $$(grep -m1 FLW-0737 $(BUILD)/bad_plan/stitch.log)"

broken-open broken-skip: broken-%: $(BUILD)/stitched.v
	@$(PYTHON) $(CASES)/break_chain.py $< $(BUILD)/scan_chains.rpt $(BUILD)/broken_$*.v --chain 1 --fault $* \
	  > $(BUILD)/broken_$*.log
	@! $(SHIFT) --netlist $(BUILD)/broken_$*.v --chains $(BUILD)/scan_chains.rpt --work $(BUILD)/broken_$* \
	  >> $(BUILD)/broken_$*.log
	@grep -q "SCAN chain 1: .* [1-9][0-9]* mismatches" $(BUILD)/broken_$*.log
	@echo "PASS broken-$*: $$(grep '^SCAN chain 1' $(BUILD)/broken_$*.log)"

# The report claims one flop more on chain 2 than the netlist holds
wrong-length: $(BUILD)/stitched.v
	@mkdir -p $(BUILD)/wrong_length
	@sed 's/^chain 2 clock clk_b flops \([0-9]*\)/echo "chain 2 clock clk_b flops $$((\1 + 1))"/e' \
	  $(BUILD)/scan_chains.rpt > $(BUILD)/wrong_length/scan_chains.rpt
	@! $(SHIFT) --netlist $< --chains $(BUILD)/wrong_length/scan_chains.rpt --work $(BUILD)/wrong_length \
	  > $(BUILD)/wrong_length/shift.log
	@grep -q "SCAN chain 2: .* [1-9][0-9]* mismatches" $(BUILD)/wrong_length/shift.log
	@echo "PASS wrong-length: $$(grep '^SCAN chain 2' $(BUILD)/wrong_length/shift.log)"

clean:
	rm -rf $(BUILD)
