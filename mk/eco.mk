# ----------------------------------------------------------------------
# eco.mk  functional ECO 1 on the routed release 1.2 layout
# ----------------------------------------------------------------------

ECO_DIR     := $(BUILD)/eco1
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/eco1/*.patch))

.PHONY: eco-sources

# Patched copies ---------------------------------------------------------

# The base keeps its RTL, bench, model and vectors. The ECO's copies are
# patched in the build, and the patched model writes the vectors that
# the patched bench reads.
eco-sources: $(ECO_SRC)/.done

$(ECO_SRC)/.done: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/models/*.v model/*.py)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests/cases
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	cd $(ECO_SRC) && $(MODEL_PYTHON) model/make_vectors.py
	touch $@

# Synthesis of the patched RTL -------------------------------------------

# Sign-off compares the ECO netlist with this netlist register by
# register; it is not laid out.
ECO_DESIGN    := designs/chroma_sampler_eco1.json
ECO_SYNTH_DIR := $(ECO_DIR)/synth

.PHONY: eco-synth

eco-synth: $(ECO_SYNTH_DIR)/$(TOP).v

# synth.mk is read after this file, so its folder names are written out
$(ECO_SYNTH_DIR)/$(TOP).v: $(ECO_SRC)/.done $(ECO_DESIGN) constraints/func.sdc $(SYNTH_SCRIPT) $(BUILD)/kit/.done \
                           $(BUILD)/layout_grade.txt
	rm -rf $(ECO_SYNTH_DIR).next
	mkdir -p $(ECO_SYNTH_DIR).next
	$(LAYOUT_PERIODS) $(SYNTH_RUN) $(ECO_DESIGN) $(PLATFORM_DIR) $(KIT_DIR) constraints/func.sdc $(ECO_SYNTH_DIR).next $(THREADS) \
	    > $(ECO_SYNTH_DIR).next/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR).next/synth.log; exit 1; }
	grep -E '$(SYNTH_SUMMARY)' $(ECO_SYNTH_DIR).next/synth.log
	tclsh scripts/kit_macros.tcl check $(ECO_SYNTH_DIR).next/$(TOP).v
	rm -rf $(ECO_SYNTH_DIR)
	mv $(ECO_SYNTH_DIR).next $(ECO_SYNTH_DIR)

# Start database -------------------------------------------------------

# The ECO starts from the rebuilt release 1.2 layout, which must be run
# 018's byte for byte.
BASE_DEF_MD5 := 02364cd030d5e2424c53500428b2d557

.PHONY: eco-base

eco-base: $(ECO_DIR)/base.md5

$(ECO_DIR)/base.md5: $(BUILD)/layout/final.def
	mkdir -p $(ECO_DIR)
	md5sum $< | cut -d' ' -f1 > $@.next
	test "$$(cat $@.next)" = "$(BASE_DEF_MD5)" \
	    || { echo "$< is not the release 1.2 layout: md5 $$(cat $@.next), expected $(BASE_DEF_MD5)"; rm -f $@.next; exit 1; }
	mv $@.next $@

# Tap proof ------------------------------------------------------------

# Files that other stages leave beside their own results
$(BUILD)/layout/final.v: $(BUILD)/layout/7_eco.odb
$(BUILD)/synth/registers.tsv: $(BUILD)/synth/$(TOP).v

# Each net that the ECO taps is proved equal to its RTL compare, or to
# the complement, on the routed netlist of release 1.2.
ECO_TAPS_DIR := $(ECO_DIR)/taps

.PHONY: eco-taps

eco-taps: $(ECO_TAPS_DIR)/taps.tsv

$(ECO_TAPS_DIR)/taps.tsv: $(ECO_DIR)/base.md5 $(BUILD)/layout/final.v $(BUILD)/synth/registers.tsv scripts/eco_taps.py
	rm -f $@
	python3 scripts/eco_taps.py --netlist $(BUILD)/layout/final.v --registers $(BUILD)/synth/registers.tsv \
	    --out $(ECO_TAPS_DIR) > $(ECO_TAPS_DIR).log 2>&1 || { tail -5 $(ECO_TAPS_DIR).log; rm -f $@; exit 1; }
	grep '^eco_taps: ' $(ECO_TAPS_DIR).log

# ECO stage ------------------------------------------------------------

ECO_LAYOUT := $(ECO_DIR)/layout

.PHONY: eco1

eco1: $(ECO_LAYOUT)/8_eco1.odb

$(ECO_LAYOUT)/8_eco1.odb: $(BUILD)/layout/7_eco.odb $(ECO_DIR)/base.md5 $(ECO_TAPS_DIR)/taps.tsv flow/eco1.tcl \
                          flow/settings.tcl flow/common.tcl flow/figures.tcl flow/scan_trace.tcl constraints/func.sdc \
                          scripts/stream_gds.py scripts/eco_picture.py
	mkdir -p $(ECO_LAYOUT)
	$(LAYOUT_ENV) ECO_LAYOUT_DIR=$(ECO_LAYOUT) ECO_TAPS=$(ECO_TAPS_DIR)/taps.tsv $(PNR_RUN) flow/eco1.tcl \
	    > $(ECO_LAYOUT)/eco1.log 2>&1 \
	    || { grep -E '^(FAIL|Error)' $(ECO_LAYOUT)/eco1.log; tail -5 $(ECO_LAYOUT)/eco1.log; rm -f $@; exit 1; }
	grep -E '^(eco1|figure)' $(ECO_LAYOUT)/eco1.log
	$(STREAM_RUN) scripts/stream_gds.py -rd defin=$(ECO_LAYOUT)/final.def \
	    -rd gds=$(ECO_LAYOUT)/final.gds -rd kit=$(BUILD)/kit || { rm -f $@; exit 1; }
	$(PICTURE_RUN) scripts/eco_picture.py -rd defin=$(ECO_LAYOUT)/final.def -rd cells=$(ECO_LAYOUT)/reports/eco1_cells.txt \
	    -rd png=$(ECO_LAYOUT)/eco1_cells.png -rd width=800 -rd kit=$(BUILD)/kit || { rm -f $@; exit 1; }

$(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/final.v: $(ECO_LAYOUT)/8_eco1.odb

# Equivalence with release 1.2 -------------------------------------------

# The function is compared at scan_en = 0 without scan_out, because the
# clip registers lengthen some chains. The flag bits are the only
# outputs whose function changes.
BASE_NETLIST       ?= $(BUILD)/layout/final.v
ECO_NETLIST        ?= $(ECO_LAYOUT)/final.v
ECO_FLAG_BITS      := res_data[31] res_data[63] res_data[95] res_data[127]
ECO_BASE_EQUIV_DIR ?= $(ECO_DIR)/equiv-base

.PHONY: equiv-base

equiv-base: $(BASE_NETLIST) $(ECO_NETLIST) $(BUILD)/kit/.done
	tclsh scripts/kit_macros.tcl check $(ECO_NETLIST)
	$(EQUIV_NETLISTS_RUN) $(PLATFORM_DIR) $(KIT_DIR) $(BASE_NETLIST) $(ECO_NETLIST) '$(ECO_FLAG_BITS)' \
	    $(ECO_BASE_EQUIV_DIR) $(EQUIV_WALL_S) $(THREADS)

# Paths before and after -------------------------------------------------

# Worst S10 and S11 paths of each lane on sign-off's parasitics, on the
# release 1.2 layout and on the ECO layout, at SS and FF in the grade.
# The release 1.2 parasitics come from a sign-off run of its own.
ECO_PATHS_DIR   := $(ECO_DIR)/paths$(GRADE_FOLDER)
BASE_PARASITICS := $(BUILD)/signoff/base_parasitics/parasitics
ECO_PATH_CASES  := $(foreach layout,base eco,$(foreach corner,SS FF,$(ECO_PATHS_DIR)/$(layout)_$(corner).txt))

.PHONY: eco-paths

eco-paths: $(ECO_PATH_CASES)

$(BASE_PARASITICS)/SS.spef $(BASE_PARASITICS)/FF.spef &: $(BUILD)/layout/final.def
	signoff run signoff/$(TOP).toml --only parasitics --out $(BUILD)/signoff/base_parasitics -j $(THREADS)

$(ECO_PATHS_DIR)/base_%.txt: $(BASE_PARASITICS)/SS.spef scripts/eco_paths.tcl scripts/corner_layout.tcl constraints/func.sdc
	mkdir -p $(ECO_PATHS_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT_DIR) REPORT_DEF=$(BUILD)/layout/final.def \
	    REPORT_SPEF=$(BASE_PARASITICS)/$*.spef REPORT_CORNER=$* REPORT_SDC=constraints/func.sdc REPORT_OUT=$@ \
	    $(CHECK_TIMER_RUN) scripts/eco_paths.tcl > $(ECO_PATHS_DIR)/base_$*.log 2>&1 \
	    || { tail -5 $(ECO_PATHS_DIR)/base_$*.log; rm -f $@; exit 1; }

$(ECO_PATHS_DIR)/eco_%.txt: $(ECO_LAYOUT)/final.def scripts/eco_paths.tcl scripts/corner_layout.tcl constraints/func.sdc
	mkdir -p $(ECO_PATHS_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT_DIR) REPORT_DEF=$(ECO_LAYOUT)/final.def \
	    REPORT_SPEF=$(BUILD)/signoff/$(GRADE_NAME)/parasitics/$*.spef REPORT_CORNER=$* REPORT_SDC=constraints/func.sdc \
	    REPORT_OUT=$@ $(CHECK_TIMER_RUN) scripts/eco_paths.tcl > $(ECO_PATHS_DIR)/eco_$*.log 2>&1 \
	    || { tail -5 $(ECO_PATHS_DIR)/eco_$*.log; rm -f $@; exit 1; }
