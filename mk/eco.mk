# ----------------------------------------------------------------------
# eco.mk  proofs and records of a metal-only ECO
# ----------------------------------------------------------------------

# A metal-only ECO on the routed layout leaves three records beside its
# layout: the spare use record (SPARE_USE_RECORD, which the spare check,
# chain trace, views, floorplan check, four-state reset check and the
# picture read), the list of moved nets below, and the proof of its
# netlist against the netlist that it starts from.

# A later ECO compares its netlist with the netlist that it starts from,
# in the functional mode with scan_en at 0 and the scan outputs left
# out, since new registers lengthen chains. The output bits whose
# function the change is meant to alter are named in ECO_CHANGED_BITS.
ECO_DIR           ?= $(BUILD)/eco
REFERENCE_NETLIST ?=
ECO_NETLIST       ?= $(FINAL_NETLIST)
ECO_CHANGED_BITS  ?=

.PHONY: equiv-reference lane-paths

equiv-reference: $(ECO_NETLIST) $(BUILD)/kit/.done
	@test -n "$(REFERENCE_NETLIST)" || { echo "equiv-reference: REFERENCE_NETLIST is not set"; exit 1; }
	tclsh scripts/kit_macros.tcl check $(ECO_NETLIST)
	$(EQUIV_NETLISTS_RUN) $(PLATFORM_DIR) $(KIT_DIR) $(REFERENCE_NETLIST) $(ECO_NETLIST) '$(ECO_CHANGED_BITS)' \
	    $(ECO_DIR)/equiv-reference $(EQUIV_WALL_S) $(THREADS)

# Worst S10 and S11 paths of each lane on sign-off's parasitics of the
# final layout, at SS and FF in the grade, to hold beside those of a
# changed layout.
LANE_PATHS_DIR   := $(CHECKS_DIR)/lane_paths
LANE_PATH_CASES  := $(foreach corner,SS FF,$(LANE_PATHS_DIR)/$(corner).txt)

lane-paths: $(LANE_PATH_CASES)

$(LANE_PATHS_DIR)/%.txt: $(FINAL_DEF) scripts/eco_paths.tcl scripts/corner_layout.tcl constraints/func.sdc
	mkdir -p $(LANE_PATHS_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT_DIR) REPORT_DEF=$(FINAL_DEF) \
	    REPORT_SPEF=$(SIGNOFF_DIR)/parasitics/$*.spef REPORT_CORNER=$* REPORT_SDC=constraints/func.sdc \
	    REPORT_OUT=$@ $(CHECK_TIMER_RUN) scripts/eco_paths.tcl > $(LANE_PATHS_DIR)/$*.log 2>&1 \
	    || { tail -5 $(LANE_PATHS_DIR)/$*.log; rm -f $@; exit 1; }

# Nets whose wires an ECO changed, by cause: touched by an edit, new,
# or moved by the router without an edit. NET_CHANGES_START is the
# layout that the ECO starts from, NET_CHANGES_ECO its layout and
# NET_CHANGES_EDITS its list of edited nets.
NET_CHANGES_START ?= $(BUILD)/layout/final.def
NET_CHANGES_ECO   ?=
NET_CHANGES_EDITS ?=
NET_CHANGES_OUT   ?= $(ECO_DIR)/net_changes.txt

.PHONY: net-changes

net-changes:
	@test -n "$(NET_CHANGES_ECO)" -a -n "$(NET_CHANGES_EDITS)" \
	    || { echo "net-changes: NET_CHANGES_ECO and NET_CHANGES_EDITS must be set"; exit 1; }
	mkdir -p $(dir $(NET_CHANGES_OUT))
	python3 scripts/net_changes.py --start $(NET_CHANGES_START) --eco $(NET_CHANGES_ECO) \
	    --edits $(NET_CHANGES_EDITS) --out $(NET_CHANGES_OUT)
