# ----------------------------------------------------------------------
# layout.mk  layout stages from floorplan to ECO, and their checks
# ----------------------------------------------------------------------

LAYOUT_DIR    := $(BUILD)/layout
LAYOUT_COMMON := $(LAYOUT_SETTINGS) flow/common.tcl constraints/func.sdc
SCAN_SCRIPTS  := flow/scan_swap.tcl flow/scan_stitch.tcl flow/scan_trace.tcl
FIGURES       := flow/figures.tcl flow/scan_trace.tcl
SPARES        := flow/spares.tcl
MACROS        := flow/macros.tcl
# Detailed routing threads, pinned per level so that a layout repeats:
# the derivative's layouts at the 1.2 GHz constraints were judged at 4.
level_route_threads.chroma_sampler       := 8
level_route_threads.chroma_sampler_2lane := 4
ROUTE_THREADS ?= $(level_route_threads.$(LEVEL))
LAYOUT_ENV     = $(LAYOUT_PERIODS) LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_NETLIST=$(BUILD)/synth/$(TOP).v LAYOUT_AREA=$(BUILD)/synth/area.txt LAYOUT_TRIAL=$(LAYOUT_TRIAL) KIT_DIR=$(BUILD)/kit THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS) \
                 ROUTER_SETUP='$(PNR_SETUP)' ROUTER_HOLD_ARGS='$(PNR_HOLD_ARGS)' ROUTER_SETUP_ARGS='$(PNR_SETUP_ARGS)'

# A stage that fails keeps its log and loses its database.
define run_stage
	mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_ENV) $(PNR_RUN) $(1) > $(LAYOUT_DIR)/$(2).log 2>&1 \
	    || { grep -E '^(FAIL|Error)' $(LAYOUT_DIR)/$(2).log; tail -5 $(LAYOUT_DIR)/$(2).log; rm -f $(3); exit 1; }
endef

.PHONY: pdn eco layout check-floorplan layout-picture spare-picture

# Stages ---------------------------------------------------------------

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn:       $(LAYOUT_DIR)/2_pdn.odb
place:     $(LAYOUT_DIR)/3_place.odb
cts:       $(LAYOUT_DIR)/4_cts.odb
route:     $(LAYOUT_DIR)/5_route.odb
finish:    $(LAYOUT_DIR)/6_finish.odb
eco:       $(LAYOUT_DIR)/7_eco.odb
layout:    $(LAYOUT_END)

$(LAYOUT_DIR)/1_floorplan.odb: $(BUILD)/synth/$(TOP).v $(FLOORPLAN_SCRIPT) $(LAYOUT_COMMON)
	$(call run_stage,$(FLOORPLAN_SCRIPT),floorplan,$@)

$(LAYOUT_DIR)/2_pdn.odb: $(LAYOUT_DIR)/1_floorplan.odb flow/pdn.tcl flow/pdn_grid.tcl $(LAYOUT_COMMON)
	$(call run_stage,flow/pdn.tcl,pdn,$@)

$(LAYOUT_DIR)/3_place.odb: $(LAYOUT_DIR)/2_pdn.odb flow/place.tcl $(SCAN_SCRIPTS) $(SPARES) $(MACROS) \
                           scripts/region_density.tcl $(LAYOUT_COMMON)
	$(call run_stage,flow/place.tcl,place,$@)
	grep -E '^(scan |trial |.* worst slack |tns |wns |region |channels |middle_band |east |all |spare)' \
	    $(LAYOUT_DIR)/place.log

$(LAYOUT_DIR)/3_place.def $(LAYOUT_DIR)/3_place.v: $(LAYOUT_DIR)/3_place.odb

$(LAYOUT_DIR)/4_cts.odb: $(LAYOUT_DIR)/3_place.odb flow/cts.tcl flow/scan_reorder.tcl $(FIGURES) $(SPARES) $(MACROS) $(LAYOUT_COMMON)
	$(call run_stage,flow/cts.tcl,cts,$@)
	grep -E '^(macro clock|figure|spare)' $(LAYOUT_DIR)/cts.log

# Track usage by layer and region comes from the guides of the last
# global route, with a small picture of it.
$(LAYOUT_DIR)/5_route.odb: $(LAYOUT_DIR)/4_cts.odb flow/route.tcl $(FIGURES) $(SPARES) scripts/route_usage.py $(LAYOUT_COMMON)
	$(call run_stage,flow/route.tcl,route,$@)
	grep -E '^figure' $(LAYOUT_DIR)/route.log
	python3 scripts/route_usage.py --guide $(LAYOUT_DIR)/route.guide --def $(LAYOUT_DIR)/5_route.def \
	    --platform $(PLATFORM_DIR) --kit $(BUILD)/kit --router-log $(LAYOUT_DIR)/route.log \
	    --out $(LAYOUT_DIR)/reports/route_usage.txt --png $(LAYOUT_DIR)/reports/route_usage.png \
	    || { rm -f $@; exit 1; }

# Finishing and the ECO both leave final.odb, final.def and final.v;
# each streams them to GDS and draws the picture, or loses its database.
define final_views
	$(STREAM_RUN) scripts/stream_gds.py -rd defin=$(LAYOUT_DIR)/final.def \
	    -rd gds=$(LAYOUT_DIR)/final.gds -rd kit=$(BUILD)/kit || { rm -f $(1); exit 1; }
	$(PICTURE_RUN) scripts/layout_picture.py -rd defin=$(LAYOUT_DIR)/final.def \
	    -rd png=$(LAYOUT_DIR)/layout.png -rd width=800 -rd kit=$(BUILD)/kit || { rm -f $(1); exit 1; }
endef

$(LAYOUT_DIR)/6_finish.odb: $(LAYOUT_DIR)/5_route.odb flow/finish.tcl scripts/stream_gds.py \
                            scripts/layout_picture.py $(FIGURES) $(SPARES) $(LAYOUT_COMMON)
	$(call run_stage,flow/finish.tcl,finish,$@)
	grep -E '^figure' $(LAYOUT_DIR)/finish.log
	$(call final_views,$@)

$(LAYOUT_DIR)/7_eco.odb: $(LAYOUT_DIR)/6_finish.odb flow/eco.tcl scripts/stream_gds.py \
                         scripts/layout_picture.py $(FIGURES) $(SPARES) $(MACROS) $(LAYOUT_COMMON)
	$(call run_stage,flow/eco.tcl,eco,$@)
	grep -E '^(eco|figure)' $(LAYOUT_DIR)/eco.log
	$(call final_views,$@)

# the last stage of the level's layout writes them
LAYOUT_END_DB := $(LAYOUT_DIR)/$(if $(filter eco,$(LAYOUT_END)),7_eco,6_finish).odb

$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds: $(LAYOUT_END_DB)

# Checks ---------------------------------------------------------------

# The placed layout by default, which is made if it is out of date. The
# own checks give the final one, which they take as it is, as the other
# checks do.
FLOORPLAN_DEF ?= $(LAYOUT_DIR)/3_place.def
# placed: spare gates alone; final: the spare flip-flops too
FLOORPLAN_STAGE ?= placed
# The record of the spares that a metal-only ECO used, for the checks,
# views and pictures of its layout; the release's own layout has none.
SPARE_USE_RECORD ?=
FLOORPLAN_LOG  = $(dir $(FLOORPLAN_DEF))check_floorplan_$(basename $(notdir $(FLOORPLAN_DEF))).log

# The record applies to a layout outside this folder, an ECO's, alone.
FLOORPLAN_RECORD = $(if $(filter $(LAYOUT_DIR)/%,$(FLOORPLAN_DEF)),,$(SPARE_USE_RECORD))

check-floorplan: $(filter $(LAYOUT_DIR)/3_place.def,$(FLOORPLAN_DEF))
	$(LAYOUT_ENV) DEF=$(FLOORPLAN_DEF) FLOORPLAN_STAGE=$(FLOORPLAN_STAGE) SPARE_USE_RECORD=$(FLOORPLAN_RECORD) \
	    $(PNR_RUN) scripts/check_floorplan.tcl > $(FLOORPLAN_LOG) 2>&1; \
	    status=$$?; grep -E '^(ok|FAIL|floorplan|spares|Error)' $(FLOORPLAN_LOG); exit $$status

# Picture --------------------------------------------------------------

LAYOUT_PICTURE_DEF ?= $(LAYOUT_DIR)/final.def

# With a spare use record, each used spare of an ECO's layout is marked.
PICTURE_USED = $(if $(filter $(LAYOUT_DIR)/%,$(LAYOUT_PICTURE_DEF)),,$(if $(SPARE_USE_RECORD),-rd used=$(SPARE_USE_RECORD)))

layout-picture: $(LAYOUT_PICTURE_DEF)
	$(PICTURE_RUN) scripts/layout_picture.py -rd defin=$< -rd png=$(LAYOUT_DIR)/layout.png \
	    -rd width=800 -rd kit=$(BUILD)/kit $(PICTURE_USED)

# spare clusters framed on the layout
spare-picture: $(LAYOUT_PICTURE_DEF) $(LAYOUT_DIR)/spares.txt
	$(PICTURE_RUN) scripts/layout_picture.py -rd defin=$< -rd spares=$(LAYOUT_DIR)/spares.txt \
	    -rd png=$(LAYOUT_DIR)/spares.png -rd width=1200 -rd kit=$(BUILD)/kit $(PICTURE_USED)
