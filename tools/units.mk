# Tool command of the synthesis that keeps every unit
# It stands apart from tools.mk, whose content the flow's synthesis stamps follow.

# synthesis with each unit's borders kept: flat netlist named by unit, and the log with each module's cells
define run_unit_synthesis
	@echo "unit synthesis: $(2) into $(1)"; mkdir -p $(dir $(1)) && \
	SYNTH_TOP='$(2)' SYNTH_FILES='$(3)' SYNTH_SDC='$(4)' SYNTH_LIBS='$(SLOW_LIBS)' \
	SYNTH_MACRO_LIBS='$(5)' SYNTH_BLACKBOXES='$(6)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_OUT='$(1)' SYNTH_STAGES='$(dir $(1))stages' SYNTH_THREADS=$(THREADS) \
	$(PIN) gatesyn tools/synth_units.tcl > $(dir $(1))synth.log 2>&1 || { tail -30 $(dir $(1))synth.log; exit 1; }
endef
