# ============================================================================
# eqcheck.mk : equivalence of the last netlists against the RTL
# ============================================================================

EQ_TIMEOUT      ?= 1800
EQ_WALL         ?= 1200
EQ_THREADS      ?= 2
EQ_CASE_THREADS ?= 4

# The checker refuses any path through a symbolic link, and build is one.
EQ_ROOT = $(or $(realpath $(BUILD)),$(abspath $(BUILD)))/eq

EQ_PART_LIBS = $(SLOW_CELL_LIBS) $(PART_MACRO_LIBS)
EQ_TOP_LIBS  = $(SLOW_CELL_LIBS) $(TOP_MACRO_LIBS)

# The top is proved on its routed netlist.
EQ_TOP_NETLIST ?= $(BUILD)/sbu/sbu.v

# $(call eq_need,FILES)
define eq_need
	@for file in $(1); do test -f $$file || { echo "missing $$file"; exit 1; }; done
endef

.PHONY: eqcheck eqcheck-part eqcheck-top eqcheck-case eqcheck-part-case eqcheck-top-case check-equivalence

eqcheck: eqcheck-part eqcheck-top

# The name by which the rest of the project asks for the proof
check-equivalence: eqcheck

# ----------------------------------------------------------------------------
# Reference, job and run
# ----------------------------------------------------------------------------

# $(call eq_reference,LEVEL,FILES,LIBS,BLACKBOX,WORK)
define eq_reference
	rm -rf $(5) && mkdir -p $(5)/in
	gatesyn ref --top $(1) $(foreach lib,$(3),--lib $(lib)) $(if $(4),--blackbox $(4)) \
	  --remove-port scan_out --findings $(5)/in/findings.txt -o $(5)/in/ref.v $(2) > $(5)/ref.log 2>&1 \
	  || { tail -20 $(5)/ref.log; exit 1; }
endef

# $(call eq_job,LEVEL,LIBS,CLOCKS,WORK,GOLDEN,OPTIONS)
define eq_job
	$(PYTHON) tools/eqcheck_job.py --top $(1) --golden $(4)/in/$(5) --candidate $(4)/in/net.v \
	  --boxes $(4)/in/ref.v.boxes --libs $(2) --clocks $(3) --constants scan_en=0 \
	  --threads $(EQ_THREADS) --wall $(EQ_WALL) --out $(4)/job.yaml $(6)
endef

# Only exit 0 is a proof, and exit 2 (no answer) fails like a difference.
# $(call eq_run,WORK,EXPECT,LABEL)
define eq_run
	@echo "equivalence: $(3)"
	@rm -f $(1)/exit_code $(1)/report.json
	@cd $(1) && { timeout $(EQ_TIMEOUT) eqcheck --config job.yaml > run.log 2>&1; echo $$? > exit_code; }
	$(PYTHON) tools/eqcheck_verdict.py $(1) --expect $(2) --label $(3)
endef

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

EQ_PART         = $(EQ_ROOT)/sbu_part
EQ_PART_NETLIST = $(BUILD)/sbu_part/sbu_part.v

# The proofs read what the flow has built and never start it themselves.
eqcheck-part:
	$(call eq_need,$(EQ_PART_NETLIST) $(BUILD)/sbu_part/stages/hints.lec)
	$(call eq_reference,sbu_part,$(PART_RTL),$(EQ_PART_LIBS),,$(EQ_PART))
	$(PYTHON) tools/eqcheck_netlist.py $(EQ_PART_NETLIST) --top sbu_part --out $(EQ_PART)/in/net.v --remove-port scan_out
	$(call eq_job,sbu_part,$(EQ_PART_LIBS),clk,$(EQ_PART),ref.v,--hints $(BUILD)/sbu_part/stages)
	$(call eq_run,$(EQ_PART),equivalent,eqcheck-part)

# One AND gate of the final netlist turned into an OR must be found. The
# gate is taken near an output or macro pin, because a gate picked by its
# place in the file sat in an adder that feeds registers alone, and the
# checker found no trace from it to a port in 837 s (exit 2).
EQ_PART_CASE = $(EQ_ROOT)/sbu_part_case

# The hints no longer fit a changed netlist, so the cases search longer than
# the proofs and get more threads.
eqcheck-part-case eqcheck-top-case: EQ_THREADS = $(EQ_CASE_THREADS)

eqcheck-part-case:
	$(call eq_need,$(EQ_PART_NETLIST) $(BUILD)/sbu_part/stages/hints.lec)
	$(call eq_reference,sbu_part,$(PART_RTL),$(EQ_PART_LIBS),,$(EQ_PART_CASE))
	$(PYTHON) tools/eqcheck_netlist.py $(EQ_PART_NETLIST) --top sbu_part --out $(EQ_PART_CASE)/in/net.v --remove-port scan_out \
	  --change-gate AND2x2:OR2x2 --libs $(EQ_PART_LIBS)
	$(call eq_job,sbu_part,$(EQ_PART_LIBS),clk,$(EQ_PART_CASE),ref.v,--hints $(BUILD)/sbu_part/stages)
	$(call eq_run,$(EQ_PART_CASE),different,eqcheck-part-case)

# ----------------------------------------------------------------------------
# Top, with the partitions as black boxes
# ----------------------------------------------------------------------------

EQ_TOP = $(EQ_ROOT)/sbu

# The partitions' scan inputs carry chain data that only shift uses, and the
# RTL ties them low, so the copy ties them low as well.
EQ_TOP_COPY = --top sbu --remove-port scan_out --tie-box-input 'u_part*/scan_in'

# The row receiver reads past the end of an array, which the reference
# leaves as x, so x may stand for any value there. All three resets are held
# for 16 clk cycles, twice the core reset's minimum, and the datapath
# registers that no reset sets may take any value after it. Runs without the
# x rule or without the last setting gave no answer in 25 to 40 minutes.
EQ_TOP_OPTIONS = --hints $(BUILD)/sbu/stages --several-clocks --golden-x dont_care \
    --reset rst_n=0 axi_rst_n=0 trst_n=0 --reset-cycles 16 --unset-registers chosen_after_reset

# The checker takes only inputs as clocks. axi_clk is divided from clk in
# the top, so its registers tick with clk.
eqcheck-top:
	$(call eq_need,$(EQ_TOP_NETLIST) $(BUILD)/sbu/stages/hints.lec)
	$(call eq_reference,sbu,$(TOP_RTL),$(EQ_TOP_LIBS),sbu_part,$(EQ_TOP))
	$(PYTHON) tools/eqcheck_netlist.py $(EQ_TOP_NETLIST) --out $(EQ_TOP)/in/net.v \
	  --boxes $(EQ_TOP)/in/ref.v.boxes $(EQ_TOP_COPY)
	$(call eq_job,sbu,$(EQ_TOP_LIBS),clk tck,$(EQ_TOP),ref.v,$(EQ_TOP_OPTIONS))
	$(call eq_run,$(EQ_TOP),equivalent,eqcheck-top)

EQ_TOP_CASE = $(EQ_ROOT)/sbu_case

eqcheck-top-case:
	$(call eq_need,$(EQ_TOP_NETLIST) $(BUILD)/sbu/stages/hints.lec)
	$(call eq_reference,sbu,$(TOP_RTL),$(EQ_TOP_LIBS),sbu_part,$(EQ_TOP_CASE))
	$(PYTHON) tools/eqcheck_netlist.py $(EQ_TOP_NETLIST) --out $(EQ_TOP_CASE)/in/net.v \
	  --boxes $(EQ_TOP_CASE)/in/ref.v.boxes $(EQ_TOP_COPY) --change-gate AND2x2:OR2x2 --libs $(EQ_TOP_LIBS)
	$(call eq_job,sbu,$(EQ_TOP_LIBS),clk tck,$(EQ_TOP_CASE),ref.v,$(EQ_TOP_OPTIONS))
	$(call eq_run,$(EQ_TOP_CASE),different,eqcheck-top-case)

eqcheck-case: eqcheck-part-case eqcheck-top-case
