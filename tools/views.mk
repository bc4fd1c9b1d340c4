# ============================================================================
# views.mk : hand-off views of both levels and their readback
# ============================================================================

VIEWS            := $(BUILD)/views
VIEW_THREADS     ?= 4
VIEW_CORNERS     := slow fast typ
VIEW_TIMEOUT     ?= 1800
READBACK         := $(VIEWS)/readback

# Layout outputs that the views are taken from
PART_VIEW_SPEF   := $(PART)/route.spef
TOP_VIEW_SPEF    := $(TOP)/eco.spef
PART_VIEW_INPUTS := $(PART)/final.odb $(PART)/final.def $(PART)/sbu_part.gds $(PART)/sbu_part.v \
                    $(PART)/sbu_part_scan_chains.txt $(PART_VIEW_SPEF) $(PART_VIEWS)
TOP_VIEW_INPUTS  := $(TOP)/final.odb $(TOP)/final.def $(TOP)/sbu.gds $(TOP)/sbu.v \
                    $(TOP)/sbu_scan_chains.txt $(TOP_VIEW_SPEF)

PART_MODES       := func bist shift capture
TOP_MODES        := func bist tap shift capture

.PHONY: views views-part views-top views-readback

# The views are taken from what the layout flow has built, and never start
# it, so these targets name no layout file as a prerequisite.
# $(call view_need,FILES)
define view_need
	@for file in $(1); do test -s $$file || { echo "views: missing $$file"; exit 1; }; done
endef

# $(call view_sdc,LEVEL,MODES,SHARED_FOLDER)
define view_sdc
	rm -rf $(VIEWS)/$(1)/constraints
	mkdir -p $(VIEWS)/$(1)/constraints/$(3)
	cp -p $(foreach mode,$(2),constraints/$(1)_$(mode).sdc) $(VIEWS)/$(1)/constraints/
	cp -p constraints/$(3)/*.sdc $(VIEWS)/$(1)/constraints/$(3)/
endef

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

views-part:
	$(call view_need,$(PART_VIEW_INPUTS))
	mkdir -p $(VIEWS)/sbu_part
	cp -p $(PART)/sbu_part.gds $(PART)/sbu_part.lef $(PART)/sbu_part.v $(VIEWS)/sbu_part/
	cp -p $(filter %.lib,$(PART_VIEWS)) $(VIEWS)/sbu_part/
	cp -p $(PART_VIEW_SPEF) $(VIEWS)/sbu_part/sbu_part.spef
	$(call view_sdc,sbu_part,$(PART_MODES),part)
	$(PYTHON) flow/scan_def.py --chains $(PART)/sbu_part_scan_chains.txt --netlist $(PART)/sbu_part.v \
	  --lef $(CELL_LEFS) $(PART_MACRO_LEFS) --chain-count $(PART_SCAN_CHAINS) \
	  --out $(VIEWS)/sbu_part/sbu_part_scan_chains.txt

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

# The top's timing views come from its layout SDC, which times every mode's
# paths at the functional clock, in a copy without set_driving_cell, because
# the timing model would count the driving cell into every arc.
TOP_VIEW_SDC := $(VIEWS)/work/sbu_flow.sdc

$(VIEWS)/work:
	mkdir -p $@

# $(call view_session,CORNER,CELL_LIBS)
define view_session
	@echo "views: sbu $(1)"
	@LEVEL=sbu STAGE_DIR=$(TOP) VIEW_DIR=$(VIEWS)/sbu VIEW_CORNER=$(1) VIEW_SPEF=$(TOP_VIEW_SPEF) \
	VIEW_ARRIVAL=$(VIEWS)/work/sbu_$(1)_arrival.tcl \
	PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	MACRO_LEFS="$(TOP_MACRO_LEFS) $(PART)/sbu_part.lef" CELL_LIBS="$(2)" \
	MACRO_LIBS="$(TOP_MACRO_LIBS) $(PART)/sbu_part_$(1).lib" SDC_FILE=$(TOP_VIEW_SDC) \
	timeout $(VIEW_TIMEOUT) laypnr -threads $(VIEW_THREADS) -no_splash -exit tools/views_abstract.tcl \
	  > $(VIEWS)/work/sbu_$(1).log 2>&1 || { tail -20 $(VIEWS)/work/sbu_$(1).log; exit 1; }
	@test -s $(VIEWS)/sbu/sbu_$(1).lib || { echo "views: no sbu_$(1).lib"; exit 1; }
endef

views-top: | $(VIEWS)/work
	$(call view_need,$(TOP_VIEW_INPUTS) $(PART_VIEWS))
	mkdir -p $(VIEWS)/sbu
	cp -p $(TOP)/sbu.gds $(TOP)/sbu.v $(VIEWS)/sbu/
	cp -p $(TOP_VIEW_SPEF) $(VIEWS)/sbu/sbu.spef
	$(call view_sdc,sbu,$(TOP_MODES),top)
	rm -rf $(VIEWS)/work/top
	cp -rp constraints/top $(VIEWS)/work/top
	sed -i '/^ *set_driving_cell /d' $(VIEWS)/work/top/boundary.sdc
	cp -p constraints/sbu_flow.sdc $(TOP_VIEW_SDC)
	rm -f $(VIEWS)/sbu/sbu.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/sbu/sbu_$(corner).lib)
	$(call view_session,slow,$(SLOW_CELL_LIBS))
	$(call view_session,fast,$(FAST_CELL_LIBS))
	$(call view_session,typ,$(TYP_CELL_LIBS))
	@test -s $(VIEWS)/sbu/sbu.lef || { echo "views: no sbu.lef"; exit 1; }
	$(PYTHON) flow/scan_def.py --chains $(TOP)/sbu_scan_chains.txt --netlist $(TOP)/sbu.v \
	  --block sbu_part=$(PART)/sbu_part.v --lef $(CELL_LEFS) $(TOP_MACRO_LEFS) $(PART)/sbu_part.lef \
	  --chain-count $(TOP_SCAN_CHAINS) --out $(VIEWS)/sbu/sbu_scan_chains.txt

# ----------------------------------------------------------------------------
# Readback as a chip reads the top
# ----------------------------------------------------------------------------

# The open tool reads the technology and cell LEFs, the top's abstract, one
# corner's Liberty and a chip netlist with one instance of sbu, and times it
# against the functional SDC's interface files from the view folder: setup
# and hold at SS, then in a session of its own hold and setup at FF. The
# wrapper is written only where netlist, LEF and Liberty agree on every pin.
READBACK_CORNERS := slow fast

# $(call readback_session,CORNER,CELL_LIBS)
define readback_session
	@echo "readback: sbu_chip $(1)"
	@TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" CELL_LIBS="$(2)" \
	VIEW_DIR=$(VIEWS)/sbu PART_VIEW_DIR=$(VIEWS)/sbu_part READBACK_DIR=$(READBACK) \
	READBACK_CORNER=$(1) READBACK_ARRIVAL=$(VIEWS)/work/sbu_$(1)_arrival.tcl \
	timeout 600 $(OPENROAD) -threads $(VIEW_THREADS) -no_init -no_splash -exit flow/views_readback.tcl \
	  > $(READBACK)/readback_$(1).log 2>&1 || { tail -20 $(READBACK)/readback_$(1).log; exit 1; }
	@grep -q '^views_readback.tcl: done' $(READBACK)/readback_$(1).log \
	  || { tail -20 $(READBACK)/readback_$(1).log; echo "views: readback at $(1) did not finish"; exit 1; }
endef

views-readback: views-part views-top
	mkdir -p $(READBACK)
	rm -f $(READBACK)/readback*.log
	$(PYTHON) flow/views_wrapper.py --netlist $(VIEWS)/sbu/sbu.v --module sbu --lef $(VIEWS)/sbu/sbu.lef \
	  --lib $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/sbu/sbu_$(corner).lib) \
	  --settings flow/settings_sbu.tcl --wrapper sbu_chip --out $(READBACK)/sbu_chip.v
	$(call readback_session,slow,$(SLOW_CELL_LIBS))
	$(call readback_session,fast,$(FAST_CELL_LIBS))

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

views: views-part views-top views-readback
	$(PYTHON) flow/views_manifest.py --views $(VIEWS) --levels sbu_part sbu \
	  --expect gds lef liberty netlist spef sdc scan --out $(VIEWS)/manifest.txt
