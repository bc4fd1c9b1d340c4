# ============================================================================
# signoff.mk : whole sign-off of both levels and own checks
# ============================================================================

.PHONY: signoff

# The top's levels check reads the partition's run from build/signoff, so
# the runs keep the sign-off command's own folders.
SIGNOFF_DIR     := $(BUILD)/signoff
SIGNOFF_RESULTS := $(SIGNOFF_DIR)/results.txt
SIGNOFF_SUMMARY := $(SIGNOFF_DIR)/summary.txt

# Thread and job counts of the recorded runs
SIGNOFF_THREADS       ?= 8
SIGNOFF_CHECK_THREADS ?= 4
SIGNOFF_JOBS_PART     ?= 6
SIGNOFF_JOBS_TOP      ?= 4
# SIGNOFF_RELEASE=--release applies the release bars to both whole runs.
# A release compares its figures with runs/signoff.csv and may not write
# them, so it records nothing: the record comes from an earlier plain run.
SIGNOFF_RELEASE       ?=
SIGNOFF_RECORD        ?= $(if $(SIGNOFF_RELEASE),,--record)

SIGNOFF_CHECKS ?= check-flat-timing check-clock check-vt check-utilization check-scan-lengths \
    check-scan-shift-part check-scan-shift-top check-bist-netlist check-xprop check-equivalence \
    check-floorplan check-bumps

SIGNOFF_STEPS = layout signoff-sbu_part signoff-sbu $(SIGNOFF_CHECKS)

# The step lines name make only through this variable, because make -n
# would run a line that names it directly, layout and sign-off included.
SIGNOFF_MAKE = $(MAKE) --no-print-directory
SIGNOFF_STEP = $(PYTHON) checks/signoff_steps.py run --dir $(SIGNOFF_DIR)

define signoff_newline


endef

# ----------------------------------------------------------------------------
# Layout, sign-off runs, own checks and summary
# ----------------------------------------------------------------------------

# Every step runs and records its result, a failed one included. Nothing
# runs after a failed layout, because the gate-level checks would start the
# layout again. The own checks get -k, so that one failing level does not
# hide the other.
signoff:
	mkdir -p $(SIGNOFF_DIR)
	rm -f $(SIGNOFF_DIR)/*.log $(SIGNOFF_RESULTS) $(SIGNOFF_SUMMARY)
	-$(SIGNOFF_STEP) --name layout -- $(SIGNOFF_MAKE) THREADS=$(SIGNOFF_THREADS) part top
	-$(SIGNOFF_STEP) --name signoff-sbu_part --after layout --verdict -- \
	  signoff run signoff/sbu_part.toml -j $(SIGNOFF_JOBS_PART) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) --out $(SIGNOFF_DIR)/sbu_part
	-$(SIGNOFF_STEP) --name signoff-sbu --after layout --verdict -- \
	  signoff run signoff/sbu.toml -j $(SIGNOFF_JOBS_TOP) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) --out $(SIGNOFF_DIR)/sbu
	$(foreach check,$(SIGNOFF_CHECKS),-$(SIGNOFF_STEP) --name $(check) --after layout -- \
	  $(SIGNOFF_MAKE) -k THREADS=$(SIGNOFF_CHECK_THREADS) $(check)$(signoff_newline))
	$(PYTHON) checks/signoff_steps.py summary --results $(SIGNOFF_RESULTS) --steps $(SIGNOFF_STEPS) \
	  --out $(SIGNOFF_SUMMARY)
