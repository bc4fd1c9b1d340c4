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

SIGNOFF_CHECKS ?= check-flat-timing check-clock check-vt check-utilization check-scan-lengths check-lockup-clocks \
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

# ----------------------------------------------------------------------------
# The step runner on bad steps
# ----------------------------------------------------------------------------

# Each bad step must be judged as tests/cases/signoff_steps/expected.txt
# says, and the summary must fail on them, on a step that never ran and on
# a results line it cannot read and on a recorded step that is not listed;
# one passing step alone must pass.
SIGNOFF_CASE := $(BUILD)/signoff_case
SIGNOFF_CASE_STEP = $(PYTHON) checks/signoff_steps.py run --dir $(SIGNOFF_CASE)

.PHONY: check-signoff-steps-case
check-signoff-steps-case:
	rm -rf $(SIGNOFF_CASE)
	mkdir -p $(SIGNOFF_CASE)
	$(SIGNOFF_CASE_STEP) --name pass --verdict -- sh -c 'echo "SIGNOFF PASS case: 1 passed"'
	$(SIGNOFF_CASE_STEP) --name open --verdict -- sh -c 'echo "SIGNOFF OPEN case: 1 failed, listed"'
	$(SIGNOFF_CASE_STEP) --name partial --verdict -- sh -c 'echo "SIGNOFF PARTIAL case: 1 passed"'
	$(SIGNOFF_CASE_STEP) --name error --verdict -- sh -c 'echo "SIGNOFF ERROR case: bad key"; exit 2'
	$(SIGNOFF_CASE_STEP) --name crash -- sh -c 'echo "half a report"; exit 1'
	$(SIGNOFF_CASE_STEP) --name trailing --verdict -- sh -c 'echo "SIGNOFF PASS case"; echo "Traceback"'
	$(SIGNOFF_CASE_STEP) --name own_open -- sh -c 'echo "flat timing: OPEN"'
	$(SIGNOFF_CASE_STEP) --name own_pass -- sh -c 'echo "flat timing: PASS"'
	$(SIGNOFF_CASE_STEP) --name after_crash --after crash -- sh -c 'echo "must not run"'
	grep -v '^#' tests/cases/signoff_steps/expected.txt > $(SIGNOFF_CASE)/expected.txt
	cut -f1,2 $(SIGNOFF_CASE)/results.txt | diff $(SIGNOFF_CASE)/expected.txt -
	! grep -q 'must not run' $(SIGNOFF_CASE)/after_crash.log 2>/dev/null
	! $(PYTHON) checks/signoff_steps.py summary --results $(SIGNOFF_CASE)/results.txt --steps pass \
	  --out $(SIGNOFF_CASE)/unlisted.txt
	grep -q '^open .*step not in the list' $(SIGNOFF_CASE)/unlisted.txt
	! $(PYTHON) checks/signoff_steps.py summary --results $(SIGNOFF_CASE)/results.txt \
	  --steps pass open partial error crash trailing own_open own_pass after_crash --out $(SIGNOFF_CASE)/all.txt
	grep -q '^make signoff: FAIL, 2 of 9 steps passed$$' $(SIGNOFF_CASE)/all.txt
	grep pass $(SIGNOFF_CASE)/results.txt | head -1 > $(SIGNOFF_CASE)/only_pass.txt
	$(PYTHON) checks/signoff_steps.py summary --results $(SIGNOFF_CASE)/only_pass.txt --steps pass \
	  --out $(SIGNOFF_CASE)/only_pass_summary.txt
	! $(PYTHON) checks/signoff_steps.py summary --results $(SIGNOFF_CASE)/only_pass.txt \
	  --steps pass layout --out $(SIGNOFF_CASE)/missing.txt
	grep -q '^layout .*NOT-RUN' $(SIGNOFF_CASE)/missing.txt
	printf 'pass\tMAYBE\t0\t1\tunreadable\n' > $(SIGNOFF_CASE)/bad_line.txt
	! $(PYTHON) checks/signoff_steps.py summary --results $(SIGNOFF_CASE)/bad_line.txt --steps pass \
	  --out $(SIGNOFF_CASE)/bad_line_summary.txt
	@echo "signoff steps case: PASS, every bad step and summary judged as expected"
