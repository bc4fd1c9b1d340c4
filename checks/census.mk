# ============================================================================
# census.mk : threshold, utilization and scan chain census
# ============================================================================

CENSUS_LOGS = $(BUILD)/eq/census

# The specification's limits: SLVT share, chain count and chain balance
SLVT_MAX_PCT      := 25
PART_SCAN_CHAINS  := 8
TOP_SCAN_CHAINS   := 32
SCAN_SPREAD_PCT   := 2

CENSUS_BLOCKS := fakeram_256x128 fakeram7_64x256 fakeregfile_64x64 fakeram_256x64 sbu_part

CENSUS_PART_NETLIST = $(BUILD)/sbu_part/sbu_part.v
CENSUS_TOP_NETLIST  = $(BUILD)/sbu/sbu.v
CENSUS_PART_DEF     = $(BUILD)/sbu_part/final.def
CENSUS_TOP_DEF      = $(BUILD)/sbu/final.def

.PHONY: census check-vt check-vt-case check-utilization check-utilization-part check-utilization-top \
    check-utilization-case check-scan-lengths check-scan-lengths-part check-scan-lengths-top \
    check-scan-lengths-case census-case check-lockup-clocks check-lockup-clocks-case

census: check-vt check-utilization check-scan-lengths check-lockup-clocks
census-case: check-vt-case check-utilization-case check-scan-lengths-case check-lockup-clocks-case

$(CENSUS_LOGS):
	mkdir -p $@

# The checks read what the flow has built and never start it themselves.
# $(call need,FILES)
define need
	@for file in $(1); do test -f $$file || { echo "missing $$file"; exit 1; }; done
endef

# Every expected line must stand in the log of a check that has failed.
# $(call expect_lines,EXPECT,LOG)
define expect_lines
	@while IFS= read -r line; do \
	  grep -qxF -- "$$line" $(2) || { echo "missing in $(2): $$line"; exit 1; }; \
	done < $(1)
	@echo "$(2): failed as expected"
endef

# ----------------------------------------------------------------------------
# Threshold mix
# ----------------------------------------------------------------------------

check-vt:
	$(call need,$(CENSUS_PART_NETLIST) $(CENSUS_TOP_NETLIST))
	$(PYTHON) checks/vt_census.py --level sbu_part $(CENSUS_PART_NETLIST) --level sbu $(CENSUS_TOP_NETLIST) \
	  --blocks $(CENSUS_BLOCKS) --max-slvt-pct $(SLVT_MAX_PCT)

VT_CASE := tests/cases/vt_census_slvt_over

check-vt-case: | $(CENSUS_LOGS)
	! $(PYTHON) checks/vt_census.py --level sbu_part $(VT_CASE)/sbu_part.v \
	  --blocks $(CENSUS_BLOCKS) --max-slvt-pct $(SLVT_MAX_PCT) > $(CENSUS_LOGS)/vt_case.log 2>&1
	$(call expect_lines,$(VT_CASE)/expect.txt,$(CENSUS_LOGS)/vt_case.log)

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

check-utilization: check-utilization-part check-utilization-top

# The plan sizes the partition for its utilization, so it is held to that
# figure from both sides. The top's strip is sized by its memories instead.
check-utilization-part:
	$(call need,$(CENSUS_PART_DEF))
	$(PYTHON) checks/utilization.py --level sbu_part --def $(CENSUS_PART_DEF) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(PART_MACROS)) \
	  --plan flow/settings_sbu_part.tcl --outline flow/settings_sbu_part.tcl --margin-key core_margin --least

check-utilization-top:
	$(call need,$(CENSUS_TOP_DEF) $(BUILD)/sbu_part/sbu_part.lef)
	$(PYTHON) checks/utilization.py --level sbu --def $(CENSUS_TOP_DEF) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(TOP_MACROS)) $(BUILD)/sbu_part/sbu_part.lef \
	  --plan flow/settings_sbu_part.tcl --outline flow/settings_sbu.tcl --margin-key die_margin --blocks sbu_part

UTILIZATION_CASE := tests/cases/utilization_oversize

check-utilization-case: | $(CENSUS_LOGS)
	! $(PYTHON) checks/utilization.py --level sbu_part --def $(UTILIZATION_CASE)/sbu_part.def \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(PART_MACROS)) \
	  --plan flow/settings_sbu_part.tcl --outline flow/settings_sbu_part.tcl --margin-key core_margin --least \
	  > $(CENSUS_LOGS)/utilization_case.log 2>&1
	$(call expect_lines,$(UTILIZATION_CASE)/expect.txt,$(CENSUS_LOGS)/utilization_case.log)

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

SYNC_SETTINGS := flow/settings_sbu_part.tcl flow/settings_sbu.tcl

check-scan-lengths: check-scan-lengths-part check-scan-lengths-top

check-scan-lengths-part:
	$(call need,$(BUILD)/sbu_part/sbu_part_scan_chains.txt)
	$(PYTHON) checks/scan_lengths.py $(BUILD)/sbu_part/sbu_part_scan_chains.txt --count $(PART_SCAN_CHAINS) \
	  --max-spread-pct $(SCAN_SPREAD_PCT) --settings $(SYNC_SETTINGS)

# Each top chain passes one partition chain, which counts into its length.
check-scan-lengths-top:
	$(call need,$(BUILD)/sbu/sbu_scan_chains.txt $(BUILD)/sbu_part/sbu_part_scan_chains.txt)
	$(PYTHON) checks/scan_lengths.py $(BUILD)/sbu/sbu_scan_chains.txt --count $(TOP_SCAN_CHAINS) \
	  --max-spread-pct $(SCAN_SPREAD_PCT) --settings $(SYNC_SETTINGS) \
	  --partition-chains $(BUILD)/sbu_part/sbu_part_scan_chains.txt

SCAN_CASE     := tests/cases/scan_lengths_unbalanced
SCAN_LENGTHS_TOP_CASE := tests/cases/scan_lengths_top_segments

check-scan-lengths-case: | $(CENSUS_LOGS)
	! $(PYTHON) checks/scan_lengths.py $(SCAN_CASE)/sbu_part_scan_chains.txt --count $(PART_SCAN_CHAINS) \
	  --max-spread-pct $(SCAN_SPREAD_PCT) --settings $(SYNC_SETTINGS) > $(CENSUS_LOGS)/scan_case.log 2>&1
	$(call expect_lines,$(SCAN_CASE)/expect.txt,$(CENSUS_LOGS)/scan_case.log)
	! $(PYTHON) checks/scan_lengths.py $(SCAN_LENGTHS_TOP_CASE)/sbu_scan_chains.txt --count $(TOP_SCAN_CHAINS) \
	  --max-spread-pct $(SCAN_SPREAD_PCT) --settings $(SYNC_SETTINGS) \
	  --partition-chains $(SCAN_LENGTHS_TOP_CASE)/sbu_part_scan_chains.txt > $(CENSUS_LOGS)/scan_top_case.log 2>&1
	$(call expect_lines,$(SCAN_LENGTHS_TOP_CASE)/expect.txt,$(CENSUS_LOGS)/scan_top_case.log)

# ----------------------------------------------------------------------------
# Lockup latch clocks
# ----------------------------------------------------------------------------

# Each top chain has a latch into and one out of its partition. Each
# partition scan input comes from a gate that scan_en opens, which is the
# reason the top's layout constraints give for leaving out its setup.
TOP_LOCKUP    := DLLx1_ASAP7_75t_L
LOCKUP_CASE   := tests/cases/lockup_clock_capture
SCAN_GATE_CASE := tests/cases/scan_gate_enable

check-lockup-clocks:
	$(call need,$(CENSUS_TOP_NETLIST) $(BUILD)/sbu_part/sbu_part.lef)
	$(PYTHON) checks/lockup_clocks.py $(CENSUS_TOP_NETLIST) --lef $(CELL_LEFS) $(TOP_MACRO_LEFS) \
	  $(BUILD)/sbu_part/sbu_part.lef --lockup $(TOP_LOCKUP) --block sbu_part --at-least $$(( 2 * $(TOP_SCAN_CHAINS) )) \
	  --gated-pin scan_in --enable scan_en

check-lockup-clocks-case: | $(CENSUS_LOGS)
	! $(PYTHON) checks/lockup_clocks.py $(LOCKUP_CASE)/sbu.v --lef $(LOCKUP_CASE)/cells.lef --lockup $(TOP_LOCKUP) \
	  --block sbu_part --at-least 2 > $(CENSUS_LOGS)/lockup_case.log 2>&1
	$(call expect_lines,$(LOCKUP_CASE)/expect.txt,$(CENSUS_LOGS)/lockup_case.log)
	! $(PYTHON) checks/lockup_clocks.py $(SCAN_GATE_CASE)/sbu.v --lef $(SCAN_GATE_CASE)/cells.lef --lockup $(TOP_LOCKUP) \
	  --block sbu_part --at-least 0 --gated-pin scan_in --enable scan_en > $(CENSUS_LOGS)/scan_gate_case.log 2>&1
	$(call expect_lines,$(SCAN_GATE_CASE)/expect.txt,$(CENSUS_LOGS)/scan_gate_case.log)
