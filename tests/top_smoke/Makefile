# Integration smoke test of napoli_dsc (Verilator, two threads)
#
#   make -C tests/top_smoke            every run below
#   make -C tests/top_smoke one ARGS="+case=workload"

ROOT  := $(abspath ../..)
BUILD := $(ROOT)/build/top/smoke

SOURCES := $(wildcard $(ROOT)/rtl/common/*.sv) \
           $(wildcard $(ROOT)/rtl/top/*.sv) \
           $(wildcard $(ROOT)/rtl/slice/*.sv) \
           $(wildcard $(ROOT)/rtl/lane/*.sv) \
           $(wildcard $(ROOT)/tb/models/*.sv)

SIM := $(BUILD)/Vtop_smoke_tb

RUNS := format_420 \
        malformed \
        workload \
        repeat \
        core_reset \
        link_reset \
        bist_mid_stream \
        bist_fault

ARGS_format_420      := +case=format_420
ARGS_malformed       := +case=malformed
ARGS_workload        := +case=workload
ARGS_repeat          := +case=three_frames +reset=none
ARGS_core_reset      := +case=three_frames +reset=core
ARGS_link_reset      := +case=three_frames +reset=link
ARGS_bist_mid_stream := +case=format_420 +reset=bist
ARGS_bist_fault      := +case=format_422 +bist +fault_mem=u_lane2.u_delay_buffer +bist_expect=4000

.PHONY: all one clean $(RUNS)

all: $(RUNS)

$(SIM): $(SOURCES) top_smoke_tb.sv
	@verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module top_smoke_tb -Mdir $(BUILD) $(SOURCES) $(CURDIR)/top_smoke_tb.sv > $(BUILD).log 2>&1 || (tail -20 $(BUILD).log; false)

$(RUNS): $(SIM)
	@cd $(ROOT) && $(SIM) $(ARGS_$@) > $(BUILD)/$@.log 2>&1; \
	  if grep -q "SMOKE PASS" $(BUILD)/$@.log; then echo "PASS $@"; \
	  else echo "FAIL $@"; grep "SMOKE" $(BUILD)/$@.log | head -5; false; fi

one: $(SIM)
	cd $(ROOT) && $(SIM) $(ARGS) | grep SMOKE

clean:
	rm -rf $(BUILD) $(BUILD).log
