# Lane-level bench: make -C tests/lane [all|sweep|icarus] [THREADS=n]
# Each run builds its stimulus with the reference model, then simulates the
# four lanes at full rate or with the scheduler held at random.

ROOT      := $(abspath ../..)
BUILD     := $(ROOT)/build/lane_tb
THREADS   ?= 2
VERILATOR ?= verilator
PYTHON    ?= python3

RTL    := $(wildcard $(ROOT)/rtl/common/*.sv) $(wildcard $(ROOT)/rtl/lane/*.sv)
MODELS := $(ROOT)/tb/models/sg13g2_slgcp_1.sv $(ROOT)/tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv
VFLAGS := --binary --timing -j $(THREADS) --assert -Wno-fatal -Wno-lint -Wno-style \
          --x-assign unique --x-initial unique

# name : CHROMA_TAPS : stimulus options : bench options
RUNS := \
  case_format_420:4:--case=format_420: \
  case_format_420_stall:4:--case=format_420:+stall=40 \
  case_format_422:4:--case=format_422:+stall=20 \
  case_frame_change:4:--case=frame_change: \
  case_three_frames:4:--case=three_frames:+stall=30+hold=20 \
  case_malformed:4:--case=malformed: \
  case_workload:4:--case=workload: \
  w640_420:4:--width=640--height=8--format=420--seed=1: \
  w640_420_stall:4:--width=640--height=8--format=420--seed=2:+stall=35+hold=30 \
  w640_422_stall:4:--width=640--height=6--format=422--seed=3:+stall=25+bist \
  bist_fault:4:--width=96--height=4--format=420--seed=12:+bist+fault_mem=g_lane[2].u_lane.u_delay_buffer+expect_fail=20 \
  w638_420:4:--width=638--height=6--format=420--seed=4:+stall=10 \
  w636_420:4:--width=636--height=6--format=420--seed=5: \
  w98_422:4:--width=98--height=40--format=422--seed=6:+stall=20 \
  w104_422_ring:4:--width=104--height=40--format=422--seed=13:+stall=20+hold=20 \
  w640_420_ring:4:--width=640--height=16--format=420--seed=14:+stall=20 \
  w96_420_ring:4:--width=96--height=80--format=420--seed=15:+stall=10 \
  w96_420:4:--width=96--height=40--format=420--seed=7: \
  w100_420_two:4:--width=100--height=6--format=420--frames=2--seed=8:+stall=15 \
  taps2_w640_420:2:--width=640--height=6--format=420--seed=9:+stall=20 \
  taps2_format_422:2:--case=format_422: \
  taps2_w98_420:2:--width=98--height=20--format=420--seed=20:+stall=20 \
  taps3_w640_420:3:--width=640--height=6--format=420--seed=16:+stall=20 \
  taps3_w98_422:3:--width=98--height=20--format=422--seed=17:+hold=20 \
  taps5_w640_420:5:--width=640--height=6--format=420--seed=18:+stall=20 \
  taps5_w626_422:5:--width=626--height=6--format=422--seed=19: \
  taps6_w640_420:6:--width=640--height=6--format=420--seed=10:+stall=20 \
  taps6_w638_422:6:--width=638--height=6--format=422--seed=11: \
  taps6_three_frames:6:--case=three_frames:+stall=10

field = $(word $(2),$(subst :, ,$(subst ::,: :,$(1))))
run_names := $(foreach run,$(RUNS),$(call field,$(run),1))

.PHONY: all sweep icarus clean $(run_names)

all: $(run_names)
	@echo "lane bench: $(words $(run_names)) runs passed"

define RUN_RULE
$(call field,$(1),1): $(BUILD)/taps$(call field,$(1),2)/Vtb_upsampler_lanes
	@$(PYTHON) lane_stimulus.py --taps $(call field,$(1),2) --out $(BUILD)/runs/$(call field,$(1),1) \
	  $(subst --, --,$(subst =, ,$(call field,$(1),3)))
	@cd $(BUILD)/runs/$(call field,$(1),1) && \
	  $$< +dir=. +seed=$(words $(run_names)) $(subst +, +,$(call field,$(1),4)) > sim.log 2>&1; \
	  status=$$$$?; grep -E "FIGURE|PASS|FAIL|Error|error" sim.log | head -30; exit $$$$status
endef

$(foreach run,$(RUNS),$(eval $(call RUN_RULE,$(run))))

$(BUILD)/taps%/Vtb_upsampler_lanes: tb_upsampler_lanes.sv $(RTL) $(MODELS)
	@mkdir -p $(BUILD)/taps$*
	$(VERILATOR) $(VFLAGS) -GCHROMA_TAPS=$* --top-module tb_upsampler_lanes --Mdir $(BUILD)/taps$* \
	  tb_upsampler_lanes.sv $(RTL) $(MODELS) > $(BUILD)/taps$*/build.log 2>&1 \
	  || (tail -30 $(BUILD)/taps$*/build.log; exit 1)

# Every even slice width from 96 to 640 in both formats, six lines, with the
# scheduler held at random. It takes several minutes.
SWEEP_TAPS ?= 4

sweep: $(BUILD)/taps$(SWEEP_TAPS)/Vtb_upsampler_lanes
	@failed=0; runs=0; \
	for width in $$(seq 96 2 640); do for format in 420 422; do \
	  folder=$(BUILD)/sweep$(SWEEP_TAPS)/w$${width}_$${format}; runs=$$((runs + 1)); \
	  $(PYTHON) lane_stimulus.py --taps $(SWEEP_TAPS) --out $$folder --width $$width --height 6 \
	    --format $$format --seed $$width > /dev/null || exit 1; \
	  (cd $$folder && $< +dir=. +seed=$$width +stall=20 +hold=10 > sim.log 2>&1) \
	    || { failed=$$((failed + 1)); echo "FAIL width $$width $$format"; }; \
	done; done; \
	echo "FIGURE lane_sweep_runs $$runs"; echo "FIGURE lane_sweep_failures $$failed"; test $$failed -eq 0

# Two runs in four-state simulation, which also shows that no output is
# unknown after reset.
ICARUS_RUNS := case_format_420 w640_420_stall

icarus: $(BUILD)/icarus/tb.vvp $(ICARUS_RUNS)
	@for run in $(ICARUS_RUNS); do \
	  (cd $(BUILD)/runs/$$run && vvp -n $(BUILD)/icarus/tb.vvp +dir=. +seed=7 +stall=20 > icarus.log 2>&1) \
	    || { tail -5 $(BUILD)/runs/$$run/icarus.log; exit 1; }; \
	  echo "$$run: $$(grep -c FIGURE $(BUILD)/runs/$$run/icarus.log) figures, $$(grep -E 'PASS|FAIL' $(BUILD)/runs/$$run/icarus.log)"; \
	done

$(BUILD)/icarus/tb.vvp: tb_upsampler_lanes.sv $(RTL) $(MODELS)
	@mkdir -p $(BUILD)/icarus
	iverilog -g2012 -o $@ -s tb_upsampler_lanes -P tb_upsampler_lanes.CHROMA_TAPS=4 \
	  tb_upsampler_lanes.sv $(RTL) $(MODELS) > $(BUILD)/icarus/build.log 2>&1 \
	  || (grep -v "sorry: constant selects" $(BUILD)/icarus/build.log | tail -20; exit 1)

clean:
	rm -rf $(BUILD)
