# ----------------------------------------------------------------------
# synth.mk  run-time kit, synthesis and equivalence
# ----------------------------------------------------------------------

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_DIR      := $(BUILD)/kit
SYNTH_DIR    := $(BUILD)/synth
SYNTH_SDC    := constraints/func.sdc
RTL_FILES    := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')

.PHONY: kit equiv equiv-frozen

# Run-time macro set ---------------------------------------------------

kit: $(KIT_DIR)/.done

$(KIT_DIR)/.done: $(DESIGN) scripts/kit_macros.tcl
	tclsh scripts/kit_macros.tcl kit $(PLATFORM_DIR) $(DESIGN) $(KIT_DIR)
	touch $@

# Synthesis ------------------------------------------------------------

synth: $(SYNTH_DIR)/$(TOP).v

# The grade that the layout is built for is kept in a stamp that
# changes only with it, so that a change of LAYOUT_GRADE reruns
# synthesis and every stage after it.
GRADE_STAMP := $(BUILD)/layout_grade.txt

$(GRADE_STAMP): FORCE
	@mkdir -p $(BUILD)
	@echo '$(LAYOUT_PERIODS)' | cmp -s - $@ || echo '$(LAYOUT_PERIODS)' > $@

.PHONY: FORCE
FORCE:

# A run writes into a folder of its own and replaces the last result
# only once it has passed, so that a failed run leaves the layout its
# netlist.
$(SYNTH_DIR)/$(TOP).v: $(RTL_FILES) $(DESIGN) $(SYNTH_SDC) $(SYNTH_SCRIPT) $(KIT_DIR)/.done $(GRADE_STAMP)
	rm -rf $(SYNTH_DIR).next
	mkdir -p $(SYNTH_DIR).next
	$(LAYOUT_PERIODS) $(SYNTH_RUN) $(DESIGN) $(PLATFORM_DIR) $(KIT_DIR) $(SYNTH_SDC) $(SYNTH_DIR).next $(THREADS) \
	    > $(SYNTH_DIR).next/synth.log 2>&1 || { tail -20 $(SYNTH_DIR).next/synth.log; exit 1; }
	grep -E '$(SYNTH_SUMMARY)' $(SYNTH_DIR).next/synth.log
	tclsh scripts/kit_macros.tcl check $(SYNTH_DIR).next/$(TOP).v
	rm -rf $(SYNTH_DIR)
	mv $(SYNTH_DIR).next $(SYNTH_DIR)

# Equivalence ----------------------------------------------------------

# The netlist defaults to synthesis; give NETLIST= for a later one.
NETLIST    ?= $(SYNTH_DIR)/$(TOP).v
EQUIV_DIR  ?= $(SYNTH_DIR)/equiv/$(basename $(notdir $(NETLIST)))

equiv: $(NETLIST) $(KIT_DIR)/.done
	tclsh scripts/kit_macros.tcl check $(NETLIST)
	$(EQUIV_RUN) $(DESIGN) $(PLATFORM_DIR) $(KIT_DIR) $(NETLIST) $(SYNTH_DIR)/stages \
	    $(EQUIV_DIR) $(EQUIV_WALL_S) $(THREADS)

# Equivalence with the frozen RTL --------------------------------------

# A change of RTL after the freeze must leave the function as it was.
# The netlist of the changed RTL is proved against that RTL first, and
# then against the RTL of the frozen commit, which git extracts with its
# design description. The function was frozen at 01a02c7 and changed
# twice since, by the clip flag of release 1.3, which 6d9dfe0 folded
# into the sources, and by its mask in release 1.5, which 17dd9ad
# folded.
FROZEN_COMMIT    := 17dd9ad
FROZEN_DIR       ?= $(BUILD)/frozen/$(FROZEN_COMMIT)
FROZEN_EQUIV_DIR ?= $(SYNTH_DIR)/equiv/frozen-$(notdir $(FROZEN_DIR))

$(FROZEN_DIR)/.done:
	rm -rf $(FROZEN_DIR)
	mkdir -p $(FROZEN_DIR)
	git archive $(FROZEN_COMMIT) rtl design.json | tar -x -C $(FROZEN_DIR)
	touch $@

equiv-frozen: equiv $(FROZEN_DIR)/.done
	$(EQUIV_RUN) $(FROZEN_DIR)/design.json $(PLATFORM_DIR) $(KIT_DIR) $(NETLIST) $(SYNTH_DIR)/stages \
	    $(FROZEN_EQUIV_DIR) $(EQUIV_WALL_S) $(THREADS)
