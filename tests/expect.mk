# Case runners shared by the script tests; BUILD is the test's output folder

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
