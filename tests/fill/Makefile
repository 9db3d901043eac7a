# Fill script on small layouts written here: make -C tests/fill

ROOT    := $(abspath ../..)
BUILD   ?= $(ROOT)/build/fill_test
KLAYOUT ?= klayout
HERE    := $(ROOT)/tests/fill

FILL  = $(KLAYOUT) -b -r $(ROOT)/scripts/fill_tiles.py -rd threads=2
CHECK = $(KLAYOUT) -b -r $(HERE)/check_fill.py -rd top=tiny

# $(call expect,NAME,CODE,COMMAND) runs one case and fails unless it exits
# with CODE
define expect
	@$(3) > $(BUILD)/$(1).out 2>&1; code=$$?; \
	  if [ $$code -eq $(2) ]; then echo "$(1): exit $$code as expected"; \
	  else cat $(BUILD)/$(1).out; echo "$(1): exit $$code, expected $(2)"; exit 1; fi
endef

# $(call find,NAME,TEXT) fails unless the case's output holds TEXT
define find
	@grep -q -- "$(2)" $(BUILD)/$(1).out || { cat $(BUILD)/$(1).out; echo "$(1): no line with '$(2)'"; exit 1; }
endef

.PHONY: all clean

all:
	@rm -rf $(BUILD) && mkdir -p $(BUILD)
	$(call expect,cases,0,$(KLAYOUT) -b -r $(HERE)/make_case.py -rd out=$(BUILD))
	$(call expect,fill,0,$(FILL) -rd input=$(BUILD)/tiny.gds -rd output=$(BUILD)/tiny_filled.gds -rd top=tiny)
	$(call find,fill,warning: 1 Metal4 fill shapes from outside the blocks reach into a block outline)
	$(call expect,check,0,$(CHECK) -rd before=$(BUILD)/tiny.gds -rd after=$(BUILD)/tiny_filled.gds)
	$(call find,check,Metal5 fill over tiny_memory)
	$(call find,check,TopMetal1 fill over tiny_memory)
	$(call find,check,Activ .* [1-9][0-9]* new fill shapes)
	$(call find,check,GatPoly .* [1-9][0-9]* new fill shapes)
	$(call expect,spoil,0,$(KLAYOUT) -b -r $(HERE)/spoil.py -rd input=$(BUILD)/tiny_filled.gds -rd output=$(BUILD)/tiny_spoiled.gds)
	$(call expect,check_spoiled,1,$(CHECK) -rd before=$(BUILD)/tiny.gds -rd after=$(BUILD)/tiny_spoiled.gds)
	$(call find,check_spoiled,FAIL Activ outline)
	$(call find,check_spoiled,FAIL Metal2 own)
	$(call find,check_spoiled,FAIL Metal3 size)
	$(call find,check_spoiled,FAIL Metal4 grid)
	$(call find,check_spoiled,FAIL Metal1 block)
	$(call find,check_spoiled,FAIL Metal5 nofill)
	$(call expect,missing_top,1,$(FILL) -rd input=$(BUILD)/tiny.gds -rd output=$(BUILD)/x.gds -rd top=absent)
	$(call find,missing_top,top cell absent not found)
	$(call expect,missing_input,1,$(FILL) -rd input=$(BUILD)/absent.gds -rd output=$(BUILD)/x.gds -rd top=tiny)
	$(call find,missing_input,input .*absent.gds not found)
	$(call expect,missing_layer,1,$(FILL) -rd input=$(BUILD)/no_metal3.gds -rd output=$(BUILD)/x.gds -rd top=tiny)
	$(call find,missing_layer,layer Metal3 (30/0) has no shapes)
	$(call expect,unwritable,1,$(FILL) -rd input=$(BUILD)/tiny.gds -rd output=$(BUILD)/absent/x.gds -rd top=tiny)
	$(call find,unwritable,cannot write output)
	$(call expect,poly_short,1,$(FILL) -rd input=$(BUILD)/poly_short.gds -rd output=$(BUILD)/poly_short_filled.gds -rd top=tiny)
	$(call find,poly_short,GatPoly .* is under the minimum 15%)
	$(call expect,over_maximum,1,$(FILL) -rd input=$(BUILD)/metal5_plate.gds -rd output=$(BUILD)/metal5_plate_filled.gds -rd top=tiny)
	$(call find,over_maximum,Metal5 .* is over the maximum 60%)
	@echo "fill test: 11 steps as expected"

clean:
	rm -rf $(BUILD)
