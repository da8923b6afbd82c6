# ----------------------------------------------------------------------
# eco.mk  metal-only ECO 2 and the proofs of a routed change
# ----------------------------------------------------------------------

# ECO 2 --------------------------------------------------------------

# ECO 2 masks the clip flag from the spare cells of release 1.4's routed
# layout. The base keeps its RTL, bench, model and vectors; the ECO's
# copies are patched in the build, and the patched model writes the
# vectors that the patched bench reads.
ECO2_DIR     := $(BUILD)/eco2
ECO2_SRC     := $(ECO2_DIR)/src
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))

.PHONY: eco2-sources

eco2-sources: $(ECO2_SRC)/.done

$(ECO2_SRC)/.done: $(ECO2_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/models/*.v model/*.py)
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)/tests/cases
	cp -r rtl tb model $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_SRC) < $$patch || exit 1; done
	cd $(ECO2_SRC) && $(MODEL_PYTHON) model/make_vectors.py
	touch $@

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
