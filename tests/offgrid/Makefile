# Grid check on small layouts written here: make -C tests/offgrid

ROOT    := $(abspath ../..)
BUILD   ?= $(ROOT)/build/offgrid_test
KLAYOUT ?= klayout
HERE    := $(ROOT)/tests/offgrid
comma   := ,

CHECK = $(KLAYOUT) -b -r $(ROOT)/scripts/check_offgrid.py -rd top=tiny_top
CLEAN = $(CHECK) -rd input=$(BUILD)/clean.gds

include $(ROOT)/tests/expect.mk

.PHONY: all clean

all:
	@rm -rf $(BUILD) && mkdir -p $(BUILD)
	$(call expect,cases,0,$(KLAYOUT) -b -r $(HERE)/make_cases.py -rd out=$(BUILD))
	$(call expect,blackbox,0,$(CLEAN) -rd blackbox=tiny_sram)
	$(call find,blackbox,black box tiny_sram: 5 instances)
	$(call find,blackbox,PASS no shape)
	$(call expect,flat,1,$(CLEAN))
	$(call find,flat,8/2: 10 shapes and 0 texts off grid (by cell: tiny_sram_driver 10))
	$(call find,flat,8/2 shape in tiny_sram_driver at (79.0000$(comma) 17.1030))
	$(call find,flat,50/25: 0 shapes and 5 texts off grid (by cell: tiny_sram 5))
	$(call expect,outside,1,$(CHECK) -rd input=$(BUILD)/outside.gds -rd blackbox=tiny_sram)
	$(call find,outside,134/0: 1 shapes)
	$(call find,outside,134/0 shape in tiny_top at (20.0000$(comma) 97.5030))
	$(call find,outside,FAIL 1 shapes$(comma) 0 texts and 0 instance origins)
	$(call expect,origin,1,$(CHECK) -rd input=$(BUILD)/origin.gds -rd blackbox=tiny_sram)
	$(call find,origin,instance origins: 1 off grid (tiny_cell in tiny_top 1))
	$(call find,origin,instance tiny_cell in tiny_top at (150.0030$(comma) 50.0000))
	$(call find,origin,8/0: 2 shapes)
	$(call expect,array,1,$(CHECK) -rd input=$(BUILD)/array.gds -rd blackbox=tiny_sram)
	$(call find,array,instance origins: 8 off grid)
	$(call expect,label,1,$(CHECK) -rd input=$(BUILD)/label.gds -rd blackbox=tiny_sram)
	$(call find,label,8/25: 0 shapes and 55 texts off grid)
	$(call expect,label_report,0,$(CHECK) -rd input=$(BUILD)/label.gds -rd blackbox=tiny_sram -rd texts=report)
	$(call find,label_report,55 texts off it reported only)
	$(call expect,misspelt,1,$(CLEAN) -rd blackbox=tiny_sram$(comma)tiny_sran)
	$(call find,misspelt,black box tiny_sran not found)
	$(call expect,unplaced,1,$(CLEAN) -rd blackbox=tiny_spare)
	$(call find,unplaced,black box tiny_spare is not placed under tiny_top)
	$(call expect,missing_input,1,$(CHECK) -rd input=$(BUILD)/absent.gds)
	$(call find,missing_input,input .*absent.gds not found)
	$(call expect,missing_top,1,$(CLEAN) -rd top=absent)
	$(call find,missing_top,top cell absent not found)
	$(call expect,layers_metal,0,$(CLEAN) -rd layers=8/0$(comma)10/0)
	$(call find,layers_metal,2 layers)
	$(call expect,layers_pin,1,$(CLEAN) -rd layers=8/2)
	$(call find,layers_pin,8/2: 10 shapes)
	$(call expect,layers_absent,1,$(CLEAN) -rd layers=99/0)
	$(call find,layers_absent,layer 99/0 is not in)
	$(call expect,grid_fine,0,$(CLEAN) -rd grid=0.001)
	$(call expect,grid_dbu,1,$(CLEAN) -rd grid=0.0005)
	$(call find,grid_dbu,not a whole multiple of the database unit)
	$(call expect,texts_mode,1,$(CLEAN) -rd blackbox=tiny_sram -rd texts=ignore)
	$(call find,texts_mode,texts must be check or report)
	@echo "offgrid test: 18 steps as expected"

clean:
	rm -rf $(BUILD)
