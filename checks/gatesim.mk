# ============================================================================
# gatesim.mk : gate-level checks on the final netlists
# ============================================================================

GATESIM      := $(BUILD)/gatesim
PART_NETLIST ?= $(BUILD)/sbu_part/sbu_part.v
PART_CHAINS  ?= $(BUILD)/sbu_part/sbu_part_scan_chains.txt
TOP_NETLIST  ?= $(BUILD)/sbu/sbu.v
TOP_CHAINS   ?= $(BUILD)/sbu/sbu_scan_chains.txt

.PHONY: check-gatesim check-gatesim-cases check-scan-shift-part check-scan-shift-top check-bist-netlist \
    check-xprop check-scan-shift-part-case check-scan-shift-top-case check-bist-netlist-case check-xprop-case \
    check-bist-netlist-ready-case check-bist-netlist-log-case

check-gatesim: check-scan-shift-part check-scan-shift-top check-bist-netlist check-xprop

check-gatesim-cases: check-scan-shift-part-case check-scan-shift-top-case check-bist-netlist-case \
    check-bist-netlist-ready-case check-bist-netlist-log-case check-xprop-case

# ----------------------------------------------------------------------------
# Cell and macro models
# ----------------------------------------------------------------------------

CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS    := $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v \
    asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
    asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
MACRO_MODELS   := $(sort $(wildcard tb/models/*.sv))

# The kit models its RVT cells only. LVT and SLVT cells have the same
# functions, so their models are copies with the suffix changed, kept in the
# build folder and without the primitives that the originals define.
$(GATESIM)/cells.f: $(CELL_MODELS)
	mkdir -p $(GATESIM)/cells
	printf '%s\n' $(CELL_MODELS) > $@.new
	for vt in L SL; do \
	  for model in $(CELL_MODELS); do \
	    copy=$(GATESIM)/cells/$$(basename $$model .v)_$$vt.v; \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $$copy; \
	    echo $$copy >> $@.new; \
	  done; \
	done
	mv $@.new $@

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# $(call gate_files,LIST,FILES): cell models, macro models, then FILES
define gate_files
	mkdir -p $(dir $(1))
	cp $(GATESIM)/cells.f $(1)
	printf '%s\n' $(MACRO_MODELS) $(2) >> $(1)
endef

# $(call judge,COMMAND,REPORT): run a checker, show its report, keep its status
define judge
	@$(1) > $(2); status=$$?; cat $(2); exit $$status
endef

# $(call judge_case,COMMAND,REPORT,CASE): the checker must fail with the case's text
define judge_case
	@if $(1) > $(2); then cat $(2); echo "$(3): the check passed a bad input"; exit 1; fi
	@cat $(2)
	@grep -qE -f $(3)/expect.txt $(2) || { echo "$(3): expected failure text not found"; exit 1; }
	@echo "$(3): the check failed as expected"
endef

# ----------------------------------------------------------------------------
# Scan shift, partition
# ----------------------------------------------------------------------------

SCAN_TB        := tb/gate/scan_pattern_pkg.sv
SCAN_PART_DIR  := $(GATESIM)/scan_part
SCAN_PART_CASE := tests/cases/scan_shift_bypassed_cell
PART_CASE_DIR  := $(GATESIM)/scan_part_case
SCAN_PART      = $(PYTHON) checks/scan_shift.py --chains $(PART_CHAINS)

# $(call scan_part_sim,NETLIST,DIR)
define scan_part_sim
	$(call gate_files,$(2)/files.f,$(1) $(SCAN_TB) tb/gate/scan_shift_part_tb.sv)
	$(SCAN_PART) --netlist $(1) --plusargs >> $(2)/files.f
	$(call run_gate_sim,scan_shift_part_tb,$(2)/files.f,$(2)/sim.log,)
endef

check-scan-shift-part: $(PART_NETLIST) $(PART_CHAINS) $(GATESIM)/cells.f
	$(call scan_part_sim,$(PART_NETLIST),$(SCAN_PART_DIR))
	$(call judge,$(SCAN_PART) --netlist $(PART_NETLIST) --log $(SCAN_PART_DIR)/sim.log,$(SCAN_PART_DIR)/check.log)

# One cell of a chain is bypassed in a copy of the netlist, so the chain is a
# cell shorter than its definition.
check-scan-shift-part-case: $(PART_NETLIST) $(PART_CHAINS) $(GATESIM)/cells.f
	mkdir -p $(PART_CASE_DIR)
	$(PYTHON) checks/scan_shift_case.py --netlist $(PART_NETLIST) --chains $(PART_CHAINS) \
	  --edit $(SCAN_PART_CASE)/edit.txt --out $(PART_CASE_DIR)/sbu_part.v
	$(call scan_part_sim,$(PART_CASE_DIR)/sbu_part.v,$(PART_CASE_DIR))
	$(call judge_case,$(SCAN_PART) --netlist $(PART_CASE_DIR)/sbu_part.v --log $(PART_CASE_DIR)/sim.log,$(PART_CASE_DIR)/check.log,$(SCAN_PART_CASE))

# ----------------------------------------------------------------------------
# Scan shift, top with the partition netlists
# ----------------------------------------------------------------------------

SCAN_TOP_DIR  := $(GATESIM)/scan_top
SCAN_TOP_CASE := tests/cases/scan_shift_top_bypassed_cell
TOP_CASE_DIR  := $(GATESIM)/scan_top_case
SCAN_TOP      = $(PYTHON) checks/scan_shift.py --chains $(TOP_CHAINS) --part-chains $(PART_CHAINS) \
    --part-netlist $(PART_NETLIST)

# $(call scan_top_sim,NETLIST,DIR)
define scan_top_sim
	$(call gate_files,$(2)/files.f,$(1) $(PART_NETLIST) $(SCAN_TB) tb/gate/tap_driver.sv tb/gate/scan_shift_top_tb.sv)
	$(SCAN_TOP) --netlist $(1) --plusargs >> $(2)/files.f
	$(call run_gate_sim,scan_shift_top_tb,$(2)/files.f,$(2)/sim.log,)
endef

check-scan-shift-top: $(TOP_NETLIST) $(TOP_CHAINS) $(PART_NETLIST) $(PART_CHAINS) $(GATESIM)/cells.f
	$(call scan_top_sim,$(TOP_NETLIST),$(SCAN_TOP_DIR))
	$(call judge,$(SCAN_TOP) --netlist $(TOP_NETLIST) --log $(SCAN_TOP_DIR)/sim.log,$(SCAN_TOP_DIR)/check.log)

check-scan-shift-top-case: $(TOP_NETLIST) $(TOP_CHAINS) $(PART_NETLIST) $(PART_CHAINS) $(GATESIM)/cells.f
	mkdir -p $(TOP_CASE_DIR)
	$(PYTHON) checks/scan_shift_case.py --netlist $(TOP_NETLIST) --chains $(TOP_CHAINS) \
	  --edit $(SCAN_TOP_CASE)/edit.txt --out $(TOP_CASE_DIR)/sbu.v
	$(call scan_top_sim,$(TOP_CASE_DIR)/sbu.v,$(TOP_CASE_DIR))
	$(call judge_case,$(SCAN_TOP) --netlist $(TOP_CASE_DIR)/sbu.v --log $(TOP_CASE_DIR)/sim.log,$(TOP_CASE_DIR)/check.log,$(SCAN_TOP_CASE))

# ----------------------------------------------------------------------------
# BIST on the top netlist
# ----------------------------------------------------------------------------

BIST_DIR      := $(GATESIM)/bist
BIST_CASE     := tests/cases/bist_netlist_fail_flag_tied
BIST_CASE_DIR := $(GATESIM)/bist_case
READY_CASE    := tests/cases/bist_netlist_ready_tied
READY_DIR     := $(GATESIM)/bist_ready_case
LOG_CASE      := tests/cases/bist_netlist_bad_logs
LOG_CASE_DIR  := $(GATESIM)/bist_log_case
BIST_TB       := tb/gate/tap_driver.sv tb/gate/bist_tb.sv
BIST_JUDGE    = $(PYTHON) checks/bist_netlist.py

# $(call bist_sims,FILELIST,RUNS,DIR): one run a line of RUNS, 'NAME PLUSARGS'
define bist_sims
	@rm -f $(3)/*.log
	@while read name plusargs; do \
	  echo "simulation: bist_tb $$name $$plusargs"; \
	  $(call gate_sim,bist_tb,$(1),$(3)/$$name.log,$$plusargs); \
	done < $(2)
endef

# $(call bist_case,COMMAND,REPORT,CASE): the checker must fail with every line of the case's text
define bist_case
	@if $(1) > $(2); then cat $(2); echo "$(3): the check passed a bad input"; exit 1; fi
	@cat $(2)
	@while read -r pattern; do \
	  grep -qE -e "$$pattern" $(2) || { echo "$(3): '$$pattern' not found"; exit 1; }; \
	done < $(3)/expect.txt
	@echo "$(3): the check failed as expected"
endef

check-bist-netlist: $(TOP_NETLIST) $(PART_NETLIST) $(GATESIM)/cells.f
	$(call gate_files,$(BIST_DIR)/files.f,$(TOP_NETLIST) $(PART_NETLIST) $(BIST_TB))
	$(BIST_JUDGE) --list > $(BIST_DIR)/runs.txt
	$(call bist_sims,$(BIST_DIR)/files.f,$(BIST_DIR)/runs.txt,$(BIST_DIR))
	$(call judge,$(BIST_JUDGE) --coverage --runs $(BIST_DIR)/runs.txt --logs $(BIST_DIR),$(BIST_DIR)/check.log)

# The partitions' fail flag is tied low in a copy of their netlist, so a
# corrupted partition macro goes unreported.
check-bist-netlist-case: $(TOP_NETLIST) $(PART_NETLIST) $(GATESIM)/cells.f
	mkdir -p $(BIST_CASE_DIR)
	$(PYTHON) checks/bist_netlist_case.py --netlist $(PART_NETLIST) --edit $(BIST_CASE)/edit.txt \
	  --out $(BIST_CASE_DIR)/sbu_part.v
	$(call gate_files,$(BIST_CASE_DIR)/files.f,$(TOP_NETLIST) $(BIST_CASE_DIR)/sbu_part.v $(BIST_TB))
	$(call bist_sims,$(BIST_CASE_DIR)/files.f,$(BIST_CASE)/runs.txt,$(BIST_CASE_DIR))
	$(call judge_case,$(BIST_JUDGE) --runs $(BIST_CASE)/runs.txt --logs $(BIST_CASE_DIR),$(BIST_CASE_DIR)/check.log,$(BIST_CASE))

# tile_ready is tied high in a copy of the top netlist, so the unit would
# take tiles while BIST runs.
check-bist-netlist-ready-case: $(TOP_NETLIST) $(PART_NETLIST) $(GATESIM)/cells.f
	mkdir -p $(READY_DIR)
	$(PYTHON) checks/bist_netlist_case.py --netlist $(TOP_NETLIST) --edit $(READY_CASE)/edit.txt \
	  --out $(READY_DIR)/sbu.v
	$(call gate_files,$(READY_DIR)/files.f,$(READY_DIR)/sbu.v $(PART_NETLIST) $(BIST_TB))
	$(call bist_sims,$(READY_DIR)/files.f,$(READY_CASE)/runs.txt,$(READY_DIR))
	$(call bist_case,$(BIST_JUDGE) --runs $(READY_CASE)/runs.txt --logs $(READY_DIR),$(READY_DIR)/check.log,$(READY_CASE))

# Copies of the logs of check-bist-netlist, each with one defect, and a run
# list without two of its runs. Run check-bist-netlist first.
check-bist-netlist-log-case:
	rm -rf $(LOG_CASE_DIR)
	$(PYTHON) checks/bist_netlist_case.py --runs $(BIST_DIR)/runs.txt --logs $(BIST_DIR) \
	  --edit $(LOG_CASE)/edit.txt --out $(LOG_CASE_DIR)
	$(call bist_case,$(BIST_JUDGE) --coverage --runs $(LOG_CASE_DIR)/runs.txt --logs $(LOG_CASE_DIR),$(LOG_CASE_DIR)/check.log,$(LOG_CASE))

# ----------------------------------------------------------------------------
# Four-state run after minimum-length resets
# ----------------------------------------------------------------------------

XPROP_DIR      := $(GATESIM)/xprop
XPROP_CASE     := tests/cases/xprop_short_reset
XPROP_CASE_DIR := $(GATESIM)/xprop_case

check-xprop: $(TOP_NETLIST) $(PART_NETLIST) $(GATESIM)/cells.f
	$(call gate_files,$(XPROP_DIR)/files.f,$(TOP_NETLIST) $(PART_NETLIST) tb/gate/xprop_tb.sv)
	$(call run_gate_sim,xprop_tb,$(XPROP_DIR)/files.f,$(XPROP_DIR)/sim.log,)
	$(call judge,$(PYTHON) checks/xprop.py --log $(XPROP_DIR)/sim.log,$(XPROP_DIR)/check.log)

# The core reset is a pulse that no clock edge sees
check-xprop-case: $(TOP_NETLIST) $(PART_NETLIST) $(GATESIM)/cells.f
	$(call gate_files,$(XPROP_CASE_DIR)/files.f,$(TOP_NETLIST) $(PART_NETLIST) tb/gate/xprop_tb.sv)
	cat $(XPROP_CASE)/plusargs.txt >> $(XPROP_CASE_DIR)/files.f
	$(call run_gate_sim,xprop_tb,$(XPROP_CASE_DIR)/files.f,$(XPROP_CASE_DIR)/sim.log,)
	$(call judge_case,$(PYTHON) checks/xprop.py --log $(XPROP_CASE_DIR)/sim.log,$(XPROP_CASE_DIR)/check.log,$(XPROP_CASE))
