# ============================================================================
# Makefile : Ossa-SBU partition and top, from RTL to layout views
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 8
BUILD     := build
PYTHON    ?= python3
OPENROAD  ?= openroad

.DEFAULT_GOAL := all

include flow/asap7.mk
include tools/tools.mk
include tools/sim.mk
include tools/eqcheck.mk

.DELETE_ON_ERROR:
.PHONY: all part top route-part final-part route-top eco-top final-top bumps check-bumps counts images check-floorplan check-floorplan-part check-floorplan-top \
    check-floorplan-case check-view-case clean-part clean-top FORCE

all: part top

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

COMMON_PKGS := rtl/common/sbu_pkg.sv rtl/common/sbu_exp_table_pkg.sv
COMMON_RTL  := $(COMMON_PKGS) $(filter-out $(COMMON_PKGS),$(sort $(wildcard rtl/common/*.sv)))
PART_RTL    := $(COMMON_RTL) $(sort $(wildcard rtl/part/*.sv))
TOP_PKGS    := $(sort $(wildcard rtl/top/*_pkg.sv))
TOP_RTL     := $(PART_RTL) $(TOP_PKGS) $(filter-out $(TOP_PKGS),$(sort $(wildcard rtl/top/*.sv)))

PART_SDC := constraints/sbu_part_flow.sdc
TOP_SDC  := constraints/sbu_flow.sdc
# The top's layout stages add one exception on the stitched chains.
TOP_LAYOUT_SDC := constraints/sbu_layout.sdc

# The mode files source their shared parts, which count as inputs too.
PART_SDC_FILES := $(PART_SDC) $(sort $(wildcard constraints/part/*.sdc))
TOP_SDC_FILES  := $(TOP_SDC) $(sort $(wildcard constraints/top/*.sdc))

PART := $(BUILD)/sbu_part
TOP  := $(BUILD)/sbu

LAYOUT_COMMON := flow/common.tcl flow/asap7.mk tools/tools.mk
FLOORPLAN_SCRIPTS = flow/floorplan.py flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl \
    flow/settings_sbu_part.tcl flow/settings_sbu.tcl $(LAYOUT_COMMON)

$(PART) $(TOP):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Partition: synthesis
# ----------------------------------------------------------------------------

PART_MACRO_LIBS := $(call macro_libs,$(PART_MACROS))
PART_MACRO_LEFS := $(call macro_lefs,$(PART_MACROS))

$(PART)/synth.stamp: FORCE | $(PART)
	@$(PYTHON) flow/stamp.py $@ $(PART_RTL) tools/synth.tcl $(PART_SDC_FILES) flow/asap7.mk \
	  -- "$(SLOW_CELL_LIBS) $(PART_MACRO_LIBS) $(DONT_USE)"

$(PART)/synth.v: $(PART)/synth.stamp
	$(call run_synth,sbu_part,$(PART_RTL),$(PART_SDC),,$(PART_MACRO_LIBS),$(PART_MACRO_LEFS))
	$(PYTHON) flow/count_cells.py $@ --level sbu_part --json $(PART)/synth_counts.json

# ----------------------------------------------------------------------------
# Partition: floorplan, power grid and scan swap
# ----------------------------------------------------------------------------

PART_LAYOUT_ENV = SDC_FILE=$(PART_SDC) CELL_LIBS="$(SLOW_CELL_LIBS)" \
    MACRO_LIBS="$(PART_MACRO_LIBS)" MACRO_LEFS="$(PART_MACRO_LEFS)"

$(PART)/floorplan.stamp: $(PART)/synth.v FORCE
	@$(PYTHON) flow/stamp.py $@ $< $(FLOORPLAN_SCRIPTS) flow/pdn_sbu_part.tcl $(PART_SDC_FILES)

$(PART)/floorplan.odb: $(PART)/floorplan.stamp
	$(PYTHON) flow/floorplan.py --level sbu_part --netlist $(PART)/synth.v \
	  --lef $(CELL_LEFS) $(PART_MACRO_LEFS) \
	  --part-settings flow/settings_sbu_part.tcl --top-settings flow/settings_sbu.tcl \
	  --tcl $(PART)/floorplan_macros.tcl --pins-tcl $(PART)/floorplan_pins.tcl \
	  --json $(PART)/floorplan.json
	$(call run_layout,sbu_part,flow/floorplan.tcl,floorplan.log,$(PART_LAYOUT_ENV))

# ----------------------------------------------------------------------------
# Partition: placement
# ----------------------------------------------------------------------------

$(PART)/place.stamp: $(PART)/floorplan.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $< flow/place.tcl flow/pins.tcl tools/hooks/place.tcl $(LAYOUT_COMMON) \
	  flow/settings_sbu_part.tcl $(PART_SDC_FILES)

$(PART)/place.odb: $(PART)/place.stamp
	$(call run_layout,sbu_part,flow/place.tcl,place.log,$(PART_LAYOUT_ENV))

# ----------------------------------------------------------------------------
# Partition: scan chains
# ----------------------------------------------------------------------------

PART_STAGE_INPUTS = $(LAYOUT_COMMON) flow/settings_sbu_part.tcl $(PART_SDC_FILES)

$(PART)/scan.stamp: $(PART)/place.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $< flow/scan.tcl flow/scan_stitch.tcl flow/scan_common.tcl flow/scan_trace.tcl \
	  $(PART_STAGE_INPUTS)

$(PART)/scan.odb: $(PART)/scan.stamp
	$(call run_layout,sbu_part,flow/scan.tcl,scan.log,$(PART_LAYOUT_ENV))

$(PART)/scan_chains.txt: $(PART)/scan.odb

# ----------------------------------------------------------------------------
# Partition: clock tree and timing repair at both corners
# ----------------------------------------------------------------------------

PART_REPAIR_ENV = $(PART_LAYOUT_ENV) CORNERS="slow fast" \
    SLOW_CELL_LIBS="$(SLOW_CELL_LIBS)" FAST_CELL_LIBS="$(FAST_CELL_LIBS)"

$(PART)/cts.stamp: $(PART)/scan.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $< flow/cts.tcl $(wildcard tools/hooks/cts.tcl) $(PART_STAGE_INPUTS)

$(PART)/cts.odb: $(PART)/cts.stamp
	$(call run_layout,sbu_part,flow/cts.tcl,cts.log,$(PART_REPAIR_ENV))

# ----------------------------------------------------------------------------
# Partition: global and detailed routing
# ----------------------------------------------------------------------------

$(PART)/groute.stamp: $(PART)/cts.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $< flow/groute.tcl $(wildcard tools/hooks/groute.tcl tools/hooks/clock_trunk.tcl) \
	  $(PART_STAGE_INPUTS)

$(PART)/groute.odb: $(PART)/groute.stamp
	$(call run_layout,sbu_part,flow/groute.tcl,groute.log,$(PART_REPAIR_ENV))

$(PART)/route.stamp: $(PART)/groute.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $< $(PART)/groute_summary.rpt flow/route.tcl \
	  $(wildcard tools/hooks/route.tcl) $(PART_STAGE_INPUTS)

$(PART)/route.odb: $(PART)/route.stamp
	$(call run_layout,sbu_part,flow/route.tcl,route.log,$(PART_REPAIR_ENV))

# ----------------------------------------------------------------------------
# Partition: fill, final database, netlist and GDS
# ----------------------------------------------------------------------------

$(PART)/final.stamp: $(PART)/route.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $< flow/final.tcl flow/scan_trace.tcl $(PART_STAGE_INPUTS)

$(PART)/final.odb: $(PART)/final.stamp
	$(call run_layout,sbu_part,flow/final.tcl,final.log,$(PART_LAYOUT_ENV))

# The final stage writes these beside its database. The empty recipe makes
# make read their dates again once the stage has run, so the GDS and the
# picture follow a rebuilt database.
$(PART)/final.def $(PART)/sbu_part.v $(PART)/sbu_part_scan_chains.txt: $(PART)/final.odb ;

# The fake memories have no layout, so their cells stay empty in the GDS.
$(PART)/sbu_part.gds: $(PART)/final.def flow/gds_merge.py
	$(PYTHON) flow/gds_merge.py --def $< --top sbu_part --out $@ \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(PART_MACRO_LEFS) \
	  --gds $(CELL_GDS) --allow-empty 'fake.*' > $(PART)/gds.log 2>&1 \
	  || { tail -20 $(PART)/gds.log; exit 1; }

route-part: $(PART)/route.odb
final-part: $(PART)/sbu_part.gds $(PART)/sbu_part.v $(PART)/sbu_part_scan_chains.txt $(PART)/sbu_part.png

# ----------------------------------------------------------------------------
# Partition: abstract and timing views
# ----------------------------------------------------------------------------

PART_VIEWS := $(PART)/sbu_part.lef $(PART)/sbu_part_slow.lib $(PART)/sbu_part_fast.lib \
    $(PART)/sbu_part_typ.lib
VIEW_ENV = $(PART_LAYOUT_ENV) SBU_VIEW_SDC=1
# The layers whose shapes the view keeps exact in the partitions' pin band,
# and those of them that it closes over the whole band, since the top reaches
# the M5 pins from outside the partition
ABSTRACT_DETAIL_LAYERS := M1 M2 M3 M4 M5
ABSTRACT_CLOSED_LAYERS := M1 M2 M3 M4
ABSTRACT_BAND := $(shell awk '$$2 == "abstract_edge_detail" {print $$3}' flow/settings_sbu_part.tcl)
# The M5 line-end keep-out of the technology LEF (LEF58_EOLKEEPOUT): 0.048 um
# along the wire and 0.02425 um beside it, on the 1 nm grid
ABSTRACT_END_KEEPOUT := 0.048 0.025

$(PART)/abstract.stamp: $(PART)/final.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $< $(PART)/route.spef flow/abstract.tcl flow/join_abstract.py \
	  flow/settings_sbu_part.tcl $(LAYOUT_COMMON) $(PART_SDC_FILES) \
	  -- "$(ABSTRACT_DETAIL_LAYERS) / $(ABSTRACT_CLOSED_LAYERS) / $(ABSTRACT_END_KEEPOUT)"

# Each corner's view comes from a session of its own, because a session with
# several corners gives every view the slow clock-to-output.
$(PART)/sbu_part.lef: $(PART)/abstract.stamp
	$(call run_layout,sbu_part,flow/abstract.tcl,abstract_slow.log,$(VIEW_ENV) VIEW_CORNER=slow)
	$(call run_layout,sbu_part,flow/abstract.tcl,abstract_fast.log,\
	  $(VIEW_ENV) VIEW_CORNER=fast CELL_LIBS="$(FAST_CELL_LIBS)")
	$(call run_layout,sbu_part,flow/abstract.tcl,abstract_typ.log,\
	  $(VIEW_ENV) VIEW_CORNER=typ CELL_LIBS="$(TYP_CELL_LIBS)")
	$(PYTHON) flow/join_abstract.py $(PART)/sbu_part_detail.lef --coarse $(PART)/sbu_part_coarse.lef \
	  --detail-layers $(ABSTRACT_DETAIL_LAYERS) --closed-layers $(ABSTRACT_CLOSED_LAYERS) \
	  --band $(ABSTRACT_BAND) --end-keepout $(ABSTRACT_END_KEEPOUT) --out $@

$(filter %.lib,$(PART_VIEWS)): $(PART)/sbu_part.lef

part: $(PART_VIEWS) final-part

# ----------------------------------------------------------------------------
# Top: synthesis with the partitions as black boxes
# ----------------------------------------------------------------------------

TOP_MACRO_LIBS := $(call macro_libs,$(TOP_MACROS))
TOP_MACRO_LEFS := $(call macro_lefs,$(TOP_MACROS))

$(TOP)/synth.stamp: FORCE | $(TOP)
	@$(PYTHON) flow/stamp.py $@ $(TOP_RTL) tools/synth.tcl $(TOP_SDC_FILES) flow/asap7.mk \
	  -- "$(SLOW_CELL_LIBS) $(TOP_MACRO_LIBS) $(DONT_USE)"

$(TOP)/synth.v: $(TOP)/synth.stamp
	$(call run_synth,sbu,$(TOP_RTL),$(TOP_SDC),sbu_part,$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS))
	$(PYTHON) flow/count_cells.py $@ --level sbu --json $(TOP)/synth_counts.json

# ----------------------------------------------------------------------------
# Top: floorplan, power grid and scan swap
# ----------------------------------------------------------------------------

TOP_LAYOUT_ENV = SDC_FILE=$(TOP_LAYOUT_SDC) CELL_LIBS="$(SLOW_CELL_LIBS)" \
    MACRO_LIBS="$(TOP_MACRO_LIBS) $(PART)/sbu_part_slow.lib" \
    MACRO_LEFS="$(TOP_MACRO_LEFS) $(PART)/sbu_part.lef"

$(TOP)/floorplan.stamp: $(TOP)/synth.v $(PART_VIEWS) FORCE
	@$(PYTHON) flow/stamp.py $@ $< $(PART_VIEWS) $(FLOORPLAN_SCRIPTS) flow/pdn_sbu.tcl $(TOP_LAYOUT_SDC) $(TOP_SDC_FILES)

$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	$(PYTHON) flow/floorplan.py --level sbu --netlist $(TOP)/synth.v \
	  --lef $(CELL_LEFS) $(TOP_MACRO_LEFS) $(PART)/sbu_part.lef \
	  --part-settings flow/settings_sbu_part.tcl --top-settings flow/settings_sbu.tcl \
	  --tcl $(TOP)/floorplan_macros.tcl --pins-tcl $(TOP)/floorplan_pins.tcl \
	  --json $(TOP)/floorplan.json
	$(call run_layout,sbu,flow/floorplan.tcl,floorplan.log,$(TOP_LAYOUT_ENV))

# ----------------------------------------------------------------------------
# Top: placement
# ----------------------------------------------------------------------------

$(TOP)/place.stamp: $(TOP)/floorplan.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $< flow/place.tcl flow/pins.tcl tools/hooks/place.tcl $(LAYOUT_COMMON) \
	  flow/settings_sbu.tcl $(TOP_LAYOUT_SDC) $(TOP_SDC_FILES)

$(TOP)/place.odb: $(TOP)/place.stamp
	$(call run_layout,sbu,flow/place.tcl,place.log,$(TOP_LAYOUT_ENV))

# ----------------------------------------------------------------------------
# Top: scan chains through the partitions
# ----------------------------------------------------------------------------

TOP_STAGE_INPUTS = $(LAYOUT_COMMON) flow/settings_sbu.tcl $(TOP_LAYOUT_SDC) $(TOP_SDC_FILES)
TOP_SCAN_ENV = $(TOP_LAYOUT_ENV) SCAN_SEGMENTS=$(PART)/sbu_part_scan_chains.txt

$(TOP)/scan.stamp: $(TOP)/place.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $< $(PART)/sbu_part_scan_chains.txt flow/scan.tcl \
	  flow/scan_stitch_top.tcl flow/scan_common.tcl flow/scan_trace.tcl $(TOP_STAGE_INPUTS)

$(TOP)/scan.odb: $(TOP)/scan.stamp
	$(call run_layout,sbu,flow/scan.tcl,scan.log,$(TOP_SCAN_ENV))

# ----------------------------------------------------------------------------
# Top: clock tree, routing and repair at both corners
# ----------------------------------------------------------------------------

TOP_REPAIR_ENV = $(TOP_LAYOUT_ENV) CORNERS="slow fast" \
    SLOW_CELL_LIBS="$(SLOW_CELL_LIBS)" FAST_CELL_LIBS="$(FAST_CELL_LIBS)" \
    SLOW_MACRO_LIBS="$(TOP_MACRO_LIBS) $(PART)/sbu_part_slow.lib" \
    FAST_MACRO_LIBS="$(TOP_MACRO_LIBS) $(PART)/sbu_part_fast.lib"

$(TOP)/cts.stamp: $(TOP)/scan.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $< flow/cts.tcl $(wildcard tools/hooks/cts.tcl) $(TOP_STAGE_INPUTS)

$(TOP)/cts.odb: $(TOP)/cts.stamp
	$(call run_layout,sbu,flow/cts.tcl,cts.log,$(TOP_REPAIR_ENV))

$(TOP)/groute.stamp: $(TOP)/cts.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $< flow/groute.tcl $(wildcard tools/hooks/groute.tcl tools/hooks/clock_trunk.tcl) $(TOP_STAGE_INPUTS)

$(TOP)/groute.odb: $(TOP)/groute.stamp
	$(call run_layout,sbu,flow/groute.tcl,groute.log,$(TOP_REPAIR_ENV))

$(TOP)/route.stamp: $(TOP)/groute.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $< $(TOP)/groute_summary.rpt flow/route.tcl \
	  $(wildcard tools/hooks/route.tcl) $(TOP_STAGE_INPUTS)

$(TOP)/route.odb: $(TOP)/route.stamp
	$(call run_layout,sbu,flow/route.tcl,route.log,$(TOP_REPAIR_ENV))

# ----------------------------------------------------------------------------
# Top: fill, final database, netlist and GDS
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Top: scan-mode hold repair on the routed database
# ----------------------------------------------------------------------------

TOP_ECO_SDC := constraints/sbu_shift.sdc

# Hold is repaired at the fast corner alone, as sign-off reads it: a session
# with the slow corner loaded too reads the hold of inputs timed from the
# mean clock arrival better than one of the fast corner alone.
TOP_ECO_ENV = $(TOP_LAYOUT_ENV) CORNERS=fast FAST_CELL_LIBS="$(FAST_CELL_LIBS)" \
    FAST_MACRO_LIBS="$(TOP_MACRO_LIBS) $(PART)/sbu_part_fast.lib" ECO_SDC=$(TOP_ECO_SDC)

$(TOP)/eco.stamp: $(TOP)/route.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $< $(TOP)/route_summary.rpt flow/eco.tcl $(wildcard tools/hooks/eco.tcl) \
	  $(TOP_ECO_SDC) $(TOP_STAGE_INPUTS) -- "corners fast"

$(TOP)/eco.odb: $(TOP)/eco.stamp
	$(call run_layout,sbu,flow/eco.tcl,eco.log,$(TOP_ECO_ENV))

$(TOP)/final.stamp: $(TOP)/eco.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $< flow/final.tcl flow/scan_trace.tcl $(PART)/sbu_part_scan_chains.txt \
	  $(TOP_STAGE_INPUTS)

$(TOP)/final.odb: $(TOP)/final.stamp
	$(call run_layout,sbu,flow/final.tcl,final.log,$(TOP_SCAN_ENV) ROUTED_STAGE=eco)

$(TOP)/final.def $(TOP)/sbu.v $(TOP)/sbu_scan_chains.txt: $(TOP)/final.odb ;

# The partitions' cells come from their own stream, the memories stay empty.
$(TOP)/sbu.gds: $(TOP)/final.def $(PART)/sbu_part.gds flow/gds_merge.py
	$(PYTHON) flow/gds_merge.py --def $< --top sbu --out $@ \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) $(PART)/sbu_part.lef \
	  --gds $(CELL_GDS) $(PART)/sbu_part.gds --allow-empty 'fake.*' > $(TOP)/gds.log 2>&1 \
	  || { tail -20 $(TOP)/gds.log; exit 1; }

# Bump feed points for the IR check, from the top's M9 straps
BUMPS := signoff/sbu_bumps.toml

bumps: $(TOP)/floorplan.odb
	$(PYTHON) flow/bumps.py --def $(TOP)/floorplan.def --settings flow/settings_sbu.tcl --out $(BUMPS)

check-bumps: $(TOP)/floorplan.odb
	$(PYTHON) flow/bumps.py --def $(TOP)/floorplan.def --settings flow/settings_sbu.tcl --out $(BUMPS) --check

route-top: $(TOP)/route.odb
eco-top: $(TOP)/eco.odb
final-top: $(TOP)/sbu.gds $(TOP)/sbu.v $(TOP)/sbu_scan_chains.txt $(TOP)/sbu.png

top: final-top

# ----------------------------------------------------------------------------
# Pictures, counts and checks
# ----------------------------------------------------------------------------

# The pictures are drawn by the open tool, of the routed partition and the
# placed top.
define draw_image
	@echo "picture: $(1)"
	@LEVEL=$(1) STAGE_DIR=$(BUILD)/$(1) IMAGE_DEF=$(3) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	MACRO_LEFS="$(2)" QT_QPA_PLATFORM=offscreen \
	  timeout 600 $(OPENROAD) -no_init -no_splash -exit flow/image.tcl > $(BUILD)/$(1)/image.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/image.log; exit 1; }
endef

$(PART)/sbu_part.png: $(PART)/final.def flow/image.tcl
	$(call draw_image,sbu_part,$(PART_MACRO_LEFS),$(PART)/final.def)

$(TOP)/sbu.png: $(TOP)/final.def flow/image.tcl
	$(call draw_image,sbu,$(TOP_MACRO_LEFS) $(PART)/sbu_part.lef,$(TOP)/final.def)

images: $(PART)/sbu_part.png $(TOP)/sbu.png

counts: $(PART)/synth.v $(TOP)/synth.v

check-floorplan: check-floorplan-part check-floorplan-top

check-floorplan-part: $(PART)/place.odb
	$(PYTHON) flow/check_floorplan.py --level sbu_part --def $(PART)/place.def \
	  --lef $(CELL_LEFS) $(PART_MACRO_LEFS) \
	  --settings flow/settings_sbu_part.tcl --top-settings flow/settings_sbu.tcl \
	  --limits signoff/sbu_part.limits.toml

check-floorplan-top: $(TOP)/place.odb
	$(PYTHON) flow/check_floorplan.py --level sbu --def $(TOP)/place.def \
	  --lef $(CELL_LEFS) $(TOP_MACRO_LEFS) $(PART)/sbu_part.lef \
	  --settings flow/settings_sbu.tcl --top-settings flow/settings_sbu.tcl \
	  --limits signoff/sbu.limits.toml

# The floorplan check must reject a partition with a macro turned by 90 degrees.
FLOORPLAN_CASE := tests/cases/floorplan_rotated_macro

check-floorplan-case: | $(PART)
	! $(PYTHON) flow/check_floorplan.py --level sbu_part --def $(FLOORPLAN_CASE)/sbu_part.def \
	  --lef $(CELL_LEFS) $(PART_MACRO_LEFS) \
	  --settings flow/settings_sbu_part.tcl --top-settings flow/settings_sbu.tcl \
	  --limits signoff/sbu_part.limits.toml --checks keepout,pins,orientation,layers \
	  > $(BUILD)/floorplan_case.log
	grep -qxF -f $(FLOORPLAN_CASE)/expect.txt $(BUILD)/floorplan_case.log

# The view's join must stop on an obstruction 24 nm beside a pin, and keep
# one 25 nm away and one inside a pin.
VIEW_CASE := tests/cases/view_pin_keepout

check-view-case: | $(PART)
	! $(PYTHON) flow/join_abstract.py $(VIEW_CASE)/detail.lef --coarse $(VIEW_CASE)/coarse.lef \
	  --detail-layers $(ABSTRACT_DETAIL_LAYERS) --closed-layers $(ABSTRACT_CLOSED_LAYERS) \
	  --band $(ABSTRACT_BAND) --end-keepout $(ABSTRACT_END_KEEPOUT) --out $(BUILD)/view_case.lef \
	  > $(BUILD)/view_case.log 2>&1
	@while read -r line; do grep -qF -e "$$line" $(BUILD)/view_case.log \
	  || { echo "$(VIEW_CASE): '$$line' not found"; exit 1; }; done < $(VIEW_CASE)/expect.txt
	@echo "$(VIEW_CASE): the join stopped as expected"

clean-part:
	rm -rf $(PART)

clean-top:
	rm -rf $(TOP)

FORCE:

# ----------------------------------------------------------------------------
# Own checks on the final views
# ----------------------------------------------------------------------------

include checks/gatesim.mk
include checks/timing.mk
include checks/census.mk
include checks/rate.mk
include checks/signoff.mk
include tools/views.mk
