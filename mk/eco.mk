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

# Synthesis of the patched RTL --------------------------------------------

# Sign-off compares the ECO netlist with this netlist register by
# register; it is not laid out. synth.mk is read after this file, so
# its folder names are written out.
ECO2_DESIGN    := designs/chroma_sampler_eco2.json
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth

.PHONY: eco2-synth

eco2-synth: $(ECO2_SYNTH_DIR)/$(TOP).v

$(ECO2_SYNTH_DIR)/$(TOP).v: $(ECO2_SRC)/.done $(ECO2_DESIGN) constraints/func.sdc $(SYNTH_SCRIPT) $(BUILD)/kit/.done \
                            $(BUILD)/layout_grade.txt
	rm -rf $(ECO2_SYNTH_DIR).next
	mkdir -p $(ECO2_SYNTH_DIR).next
	$(LAYOUT_PERIODS) $(SYNTH_RUN) $(ECO2_DESIGN) $(PLATFORM_DIR) $(KIT_DIR) constraints/func.sdc $(ECO2_SYNTH_DIR).next \
	    $(THREADS) > $(ECO2_SYNTH_DIR).next/synth.log 2>&1 || { tail -20 $(ECO2_SYNTH_DIR).next/synth.log; exit 1; }
	grep -E '$(SYNTH_SUMMARY)' $(ECO2_SYNTH_DIR).next/synth.log
	tclsh scripts/kit_macros.tcl check $(ECO2_SYNTH_DIR).next/$(TOP).v
	rm -rf $(ECO2_SYNTH_DIR)
	mv $(ECO2_SYNTH_DIR).next $(ECO2_SYNTH_DIR)

# Start database of ECO 2 -------------------------------------------------

# The ECO starts from the rebuilt release 1.4 layout, which must be run
# 025's byte for byte.
ECO2_BASE_MD5 := bfd443acb0d00431294804d728eb7725

.PHONY: eco2-base eco2

eco2-base: $(ECO2_DIR)/base.md5

$(ECO2_DIR)/base.md5: $(BUILD)/layout/final.def
	mkdir -p $(ECO2_DIR)
	md5sum $< | cut -d' ' -f1 > $@.next
	test "$$(cat $@.next)" = "$(ECO2_BASE_MD5)" \
	    || { echo "$< is not the release 1.4 layout: md5 $$(cat $@.next), expected $(ECO2_BASE_MD5)"; rm -f $@.next; exit 1; }
	mv $@.next $@

# ECO 2 stage ------------------------------------------------------------

ECO2_LAYOUT := $(ECO2_DIR)/layout

eco2: $(ECO2_LAYOUT)/8_eco2.odb

# layout.mk is read after this file, so its lists are written out
$(ECO2_LAYOUT)/8_eco2.odb: $(BUILD)/layout/7_eco.odb $(ECO2_DIR)/base.md5 flow/eco2.tcl flow/figures.tcl \
                           flow/scan_trace.tcl flow/spares.tcl flow/settings.tcl flow/common.tcl constraints/func.sdc \
                           scripts/stream_gds.py
	mkdir -p $(ECO2_LAYOUT)
	$(LAYOUT_ENV) ECO_LAYOUT_DIR=$(ECO2_LAYOUT) $(PNR_RUN) flow/eco2.tcl > $(ECO2_LAYOUT)/eco2.log 2>&1 \
	    || { grep -E '^(FAIL|Error)' $(ECO2_LAYOUT)/eco2.log; tail -5 $(ECO2_LAYOUT)/eco2.log; rm -f $@; exit 1; }
	grep -E '^(eco2|figure|spares)' $(ECO2_LAYOUT)/eco2.log
	python3 scripts/net_changes.py --start $(BUILD)/layout/final.def --eco $(ECO2_LAYOUT)/final.def \
	    --edits $(ECO2_LAYOUT)/reports/eco2_edits.txt --out $(ECO2_LAYOUT)/reports/eco2_net_changes.txt \
	    || { rm -f $@; exit 1; }
	$(STREAM_RUN) scripts/stream_gds.py -rd defin=$(ECO2_LAYOUT)/final.def \
	    -rd gds=$(ECO2_LAYOUT)/final.gds -rd kit=$(BUILD)/kit || { rm -f $@; exit 1; }

$(ECO2_LAYOUT)/final.def $(ECO2_LAYOUT)/final.gds $(ECO2_LAYOUT)/final.v $(ECO2_LAYOUT)/spares_used.txt: \
    $(ECO2_LAYOUT)/8_eco2.odb

# Picture of the ECO layout with the spare clusters framed and the used
# spares marked
.PHONY: eco2-picture

eco2-picture: $(ECO2_LAYOUT)/final.def $(ECO2_LAYOUT)/spares_used.txt
	$(PICTURE_RUN) scripts/layout_picture.py -rd defin=$< -rd spares=$(BUILD)/layout/spares.txt \
	    -rd used=$(ECO2_LAYOUT)/spares_used.txt -rd png=$(ECO2_LAYOUT)/spares_used.png -rd width=1200 -rd kit=$(BUILD)/kit
