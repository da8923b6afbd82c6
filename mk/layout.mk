# ----------------------------------------------------------------------
# layout.mk  floorplan, power grid, placement and their checks
# ----------------------------------------------------------------------

LAYOUT_DIR    := $(BUILD)/layout
LAYOUT_COMMON := flow/settings.tcl constraints/func.sdc
SCAN_SCRIPTS  := flow/scan_swap.tcl flow/scan_stitch.tcl flow/scan_trace.tcl
LAYOUT_ENV     = LAYOUT_DIR=$(LAYOUT_DIR) KIT_DIR=$(BUILD)/kit THREADS=$(THREADS)

# A stage that fails keeps its log and loses its database.
define run_stage
	mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_ENV) $(PNR_RUN) $(1) > $(LAYOUT_DIR)/$(2).log 2>&1 \
	    || { grep -E '^(FAIL|Error)' $(LAYOUT_DIR)/$(2).log; tail -5 $(LAYOUT_DIR)/$(2).log; rm -f $(3); exit 1; }
endef

.PHONY: pdn check-floorplan layout-picture

# Stages ---------------------------------------------------------------

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn:       $(LAYOUT_DIR)/2_pdn.odb
place:     $(LAYOUT_DIR)/3_place.odb

$(LAYOUT_DIR)/1_floorplan.odb: $(BUILD)/synth/$(TOP).v flow/floorplan.tcl $(LAYOUT_COMMON)
	$(call run_stage,flow/floorplan.tcl,floorplan,$@)

$(LAYOUT_DIR)/2_pdn.odb: $(LAYOUT_DIR)/1_floorplan.odb flow/pdn.tcl $(LAYOUT_COMMON)
	$(call run_stage,flow/pdn.tcl,pdn,$@)

$(LAYOUT_DIR)/3_place.odb: $(LAYOUT_DIR)/2_pdn.odb flow/place.tcl $(SCAN_SCRIPTS) \
                           scripts/region_density.tcl $(LAYOUT_COMMON)
	$(call run_stage,flow/place.tcl,place,$@)
	grep -E '^(scan |trial |.* worst slack |tns |wns |region |channels |middle_band |east |all )' \
	    $(LAYOUT_DIR)/place.log

$(LAYOUT_DIR)/3_place.def $(LAYOUT_DIR)/3_place.v: $(LAYOUT_DIR)/3_place.odb

# Checks ---------------------------------------------------------------

check-floorplan: $(LAYOUT_DIR)/3_place.def
	$(LAYOUT_ENV) DEF=$< $(PNR_RUN) scripts/check_floorplan.tcl > $(LAYOUT_DIR)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(ok|FAIL|check_floorplan|Error)' $(LAYOUT_DIR)/check_floorplan.log; exit $$status

# Picture --------------------------------------------------------------

LAYOUT_PICTURE_DEF ?= $(LAYOUT_DIR)/3_place.def

layout-picture: $(LAYOUT_PICTURE_DEF)
	$(PICTURE_RUN) scripts/layout_picture.py -rd defin=$< -rd png=$(LAYOUT_DIR)/layout.png \
	    -rd width=800 -rd kit=$(BUILD)/kit
