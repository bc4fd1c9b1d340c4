# ============================================================================
# sim.mk : simulator commands for the gate-level checks
# ============================================================================

SIM_THREADS ?= $(or $(THREADS),2)
SIM_TIMEOUT ?= 1800

# ----------------------------------------------------------------------------
# Gate-level run
# ----------------------------------------------------------------------------

# $(call gate_sim,HARNESS,FILELIST,LOG,PLUSARGS)
# Four-state, zero delay, every register and memory starting at X. One shell
# command, so it also serves in loops. The exit status goes into the log as
# its last line, where the checkers read it, so a crash or a time-out never
# passes.
gate_sim = timeout $(SIM_TIMEOUT) poppy sim -f $(2) --top $(1) -nospecify --threads $(SIM_THREADS) $(4) \
    < /dev/null > $(3) 2>&1; echo "simulation exit $$?" >> $(3)

# $(call run_gate_sim,HARNESS,FILELIST,LOG,PLUSARGS)
define run_gate_sim
	@echo "simulation: $(1) $(4)"
	@rm -f $(3)
	@$(call gate_sim,$(1),$(2),$(3),$(4))
endef
