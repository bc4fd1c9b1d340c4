# ============================================================================
# timing.mk : flat timing and clock checks across both levels
# ============================================================================

.PHONY: check-flat-timing check-flat-timing-case check-clock check-clock-case

STA_DIR  := $(BUILD)/sta
STA_NAME  = $(patsubst $(BUILD)/%,%,$(STA_DIR))

$(STA_DIR):
	mkdir -p $@

# The stamps must outlive each run, or every run would redo every session.
.PRECIOUS: $(STA_DIR)/flat_%.stamp $(STA_DIR)/clock_%.stamp

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

FLAT_TOP_NETLIST  ?= $(BUILD)/sbu/sbu.v
FLAT_TOP_SPEF     ?= $(BUILD)/sbu/eco.spef
FLAT_PART_NETLIST ?= $(BUILD)/sbu_part/sbu_part.v
FLAT_PART_SPEF    ?= $(BUILD)/sbu_part/route.spef
FLAT_INSTANCES    := u_part0 u_part1 u_part2 u_part3
FLAT_MODES        := func bist tap shift capture
FLAT_CORNERS      := ss ff

# A top without parasitics has no clock tree yet, so its clocks stay ideal in
# the timing sessions. The clock check always propagates them.
FLAT_CLOCKS ?= $(if $(FLAT_TOP_SPEF),propagated,ideal)

FLAT_INPUTS     = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_PART_NETLIST) $(FLAT_PART_SPEF)
FLAT_SDCS      := $(filter-out constraints/sbu_part_%,$(wildcard constraints/sbu_*.sdc)) \
    $(sort $(wildcard constraints/top/*.sdc))
FLAT_PART_SDCS := $(wildcard constraints/sbu_part_*.sdc) $(sort $(wildcard constraints/part/*.sdc))
FLAT_COMMON    := checks/flat_timing_load.tcl checks/timing.mk flow/asap7.mk tools/tools.mk

flat_mode   = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))
flat_libs   = $(if $(filter ss,$(1)),$(SLOW_CELL_LIBS),$(FAST_CELL_LIBS))

# $(call flat_env,MODE_CORNER,CLOCKS)
flat_env = SDC_FILE=constraints/sbu_$(call flat_mode,$(1)).sdc \
    FLAT_MODE=$(call flat_mode,$(1)) FLAT_CORNER=$(call flat_corner,$(1)) \
    CELL_LIBS="$(call flat_libs,$(call flat_corner,$(1)))" \
    MACRO_LIBS="$(call macro_libs,$(TOP_MACROS))" MACRO_LEFS="$(call macro_lefs,$(TOP_MACROS))" \
    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF="$(FLAT_TOP_SPEF)" \
    FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) FLAT_PART_SPEF=$(FLAT_PART_SPEF) \
    FLAT_INSTANCES="$(FLAT_INSTANCES)" FLAT_CLOCKS=$(2) \
    FLAT_PART_SDC=$(wildcard constraints/sbu_part_$(call flat_mode,$(1)).sdc)

# ----------------------------------------------------------------------------
# Flat timing, one session a mode and corner
# ----------------------------------------------------------------------------

FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(STA_DIR)/flat_$(mode)_$(corner).rpt))

$(STA_DIR)/flat_%.stamp: FORCE | $(STA_DIR)
	@$(PYTHON) flow/stamp.py $@ $(FLAT_INPUTS) $(FLAT_SDCS) $(FLAT_PART_SDCS) $(FLAT_COMMON) checks/flat_timing.tcl \
	  -- "$* $(FLAT_CLOCKS) $(FLAT_INPUTS)"

$(STA_DIR)/flat_%.rpt: $(STA_DIR)/flat_%.stamp
	$(call run_layout,$(STA_NAME),checks/flat_timing.tcl,flat_$*.log,$(call flat_env,$*,$(FLAT_CLOCKS)))

check-flat-timing: $(FLAT_REPORTS)
	$(PYTHON) checks/flat_timing.py --dir $(STA_DIR) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  --pending signoff/pending

# The checker must reject unlisted negative slack, a missing corner and a
# line it cannot read.
FLAT_TIMING_CASE := tests/cases/flat_timing_bad_reports

check-flat-timing-case: | $(STA_DIR)
	! $(PYTHON) checks/flat_timing.py --dir $(FLAT_TIMING_CASE) --modes func shift --corners $(FLAT_CORNERS) \
	  --pending $(FLAT_TIMING_CASE)/pending > $(STA_DIR)/flat_timing_case.log
	while IFS= read -r line; do grep -qxF -- "$$line" $(STA_DIR)/flat_timing_case.log || \
	  { echo "missing: $$line"; exit 1; }; done < $(FLAT_TIMING_CASE)/expect.txt

# ----------------------------------------------------------------------------
# Clock tree over both levels
# ----------------------------------------------------------------------------

# Insertion and skew are judged in functional mode. A clock-path slew limit
# in the constraints brings every mode in, because each mode switches its
# own clock muxes. Only the top's limits are applied to the flat design, so
# a limit in the partition's files fails the check until it is.
CLOCK_SLEW_SDCS := $(shell grep -lE '^[^\#]*set_max_transition.*-clock_path' $(FLAT_SDCS) $(FLAT_PART_SDCS) 2>/dev/null)
CLOCK_MODES     := $(if $(CLOCK_SLEW_SDCS),$(FLAT_MODES),func)
CLOCK_REPORTS   := $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(FLAT_CORNERS),$(STA_DIR)/clock_$(mode)_$(corner).rpt))

$(STA_DIR)/clock_%.stamp: FORCE | $(STA_DIR)
	@$(PYTHON) flow/stamp.py $@ $(FLAT_INPUTS) $(FLAT_SDCS) $(FLAT_PART_SDCS) $(FLAT_COMMON) checks/clock_tree.tcl \
	  -- "$* $(FLAT_INPUTS)"

$(STA_DIR)/clock_%.rpt: $(STA_DIR)/clock_%.stamp
	$(call run_layout,$(STA_NAME),checks/clock_tree.tcl,clock_$*.log,$(call flat_env,$*,propagated))

check-clock: $(CLOCK_REPORTS)
	$(PYTHON) checks/clock_tree.py --dir $(STA_DIR) --modes $(CLOCK_MODES) --corners $(FLAT_CORNERS) \
	  --all-modes $(FLAT_MODES) --constraints $(FLAT_SDCS) --part-constraints $(FLAT_PART_SDCS) \
	  --pending signoff/pending

# The checker must reject insertion and skew over their limits and a clock
# pin over the slew limit that the constraints set.
CLOCK_CASE := tests/cases/clock_over_limits

check-clock-case: | $(STA_DIR)
	! $(PYTHON) checks/clock_tree.py --dir $(CLOCK_CASE) --modes func --corners $(FLAT_CORNERS) \
	  --all-modes func --constraints $(CLOCK_CASE)/slew.sdc --pending $(CLOCK_CASE)/pending \
	  > $(STA_DIR)/clock_case.log
	while IFS= read -r line; do grep -qxF -- "$$line" $(STA_DIR)/clock_case.log || \
	  { echo "missing: $$line"; exit 1; }; done < $(CLOCK_CASE)/expect.txt
