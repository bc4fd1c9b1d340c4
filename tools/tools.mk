# ============================================================================
# tools.mk : commands of the synthesis and layout tools
# ============================================================================

SYNTH_TIMEOUT  ?= 3600
LAYOUT_TIMEOUT ?= 5400

TOOL_HOOKS := tools/hooks

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call run_synth,LEVEL,FILES,SDC,BLACKBOXES,MACRO_LIBS,LEFS)
define run_synth
	@echo "synthesis: $(1)"
	@SYNTH_TOP=$(1) SYNTH_DIR=$(BUILD)/$(1) SYNTH_THREADS=$(THREADS) \
	SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_BLACKBOX="$(4)" \
	SYNTH_CELL_LIBS="$(SLOW_CELL_LIBS)" SYNTH_MACRO_LIBS="$(5)" \
	TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEFS) $(6)" SYNTH_DONT_USE="$(DONT_USE)" \
	timeout $(SYNTH_TIMEOUT) gatesyn tools/synth.tcl > $(BUILD)/$(1)/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/synth.log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# $(call run_layout,LEVEL,SCRIPT,LOG,ENVIRONMENT)
define run_layout
	@echo "layout: $(1) $(2) $(3)"
	@LEVEL=$(1) STAGE_DIR=$(BUILD)/$(1) FLOW_HOOKS=$(TOOL_HOOKS) PLATFORM_DIR=$(PLATFORM_DIR) \
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" DONT_USE="$(DONT_USE)" TAP_CELL=$(TAP_CELL) $(4) \
	timeout $(LAYOUT_TIMEOUT) laypnr -threads $(THREADS) -no_splash -exit $(2) > $(BUILD)/$(1)/$(3) 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/$(3); exit 1; }
endef
