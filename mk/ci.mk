# ----------------------------------------------------------------------
# ci.mk  checks of every landing
# ----------------------------------------------------------------------

CI_CONFIG       := signoff/$(TOP).toml
GRADE_CONFIG    := signoff/$(TOP)_1200.toml
PLACED_DEF      ?= $(BUILD)/layout/3_place.def
PLACED_NETLIST  ?= $(BUILD)/layout/3_place.v
level_ci_only.chroma_sampler       := lock,design,bench,coverage,mutants
level_ci_only.chroma_sampler_2lane := lock,design,bench,coverage,mutants
CI_SIGNOFF_ONLY := $(level_ci_only.$(LEVEL))
CI_2LANE_STEPS  := signoff grade place equiv early floorplan simulation
CI_STEPS        := model signoff grade place equiv early floorplan simulation frozen \
                   $(addprefix 2lane-,$(CI_2LANE_STEPS))

.PHONY: $(addprefix ci-,$(CI_STEPS))

# Steps ----------------------------------------------------------------

ci-model:
	$(MAKE) --no-print-directory model-test

# A folder of its own keeps the last full sign-off run and its
# extraction, which the clock tree check reads.
ci-signoff:
	signoff run $(CI_CONFIG) --only $(CI_SIGNOFF_ONLY) --out $(BUILD)/signoff/$(TOP).ci

# The 1.2 GHz grade runs the same RTL and bench at its own core period.
ci-grade:
	signoff run $(GRADE_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/$(TOP)_1200.ci

# The layout scripts stop on an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro or an unconnected supply.
ci-place:
	$(MAKE) --no-print-directory place
	test $(PLACED_DEF) -nt $(SYNTH_DIR)/$(TOP).v
	test $(PLACED_NETLIST) -nt $(SYNTH_DIR)/$(TOP).v
	tclsh scripts/kit_macros.tcl check $(PLACED_NETLIST) $(PLACED_DEF)

# The steps after placement take its results as they are, so that a
# failed placement is not run again.
ci-equiv:
	test -f $(PLACED_NETLIST)
	$(MAKE) --no-print-directory -o $(PLACED_NETLIST) equiv NETLIST=$(PLACED_NETLIST)

ci-early:
	test -f $(PLACED_DEF)
	signoff run $(CI_CONFIG) --early $(PLACED_DEF)

ci-floorplan:
	test -f $(PLACED_DEF)
	$(MAKE) --no-print-directory -o $(PLACED_DEF) check-floorplan

# The chains are stitched at placement, so the shift and reset runs of
# the sign-off checks serve on the placed netlist too.
ci-simulation:
	test -f $(PLACED_NETLIST)
	$(MAKE) --no-print-directory check-scan_shift check-reset_four_state \
	    FINAL_NETLIST=$(PLACED_NETLIST) CHECKS_DIR=$(BUILD)/checks/placed

# The four-lane RTL at head must keep the function of 17dd9ad: its
# synthesized netlist is proved against the RTL at head and then against
# the RTL of that commit.
ci-frozen:
	$(MAKE) --no-print-directory equiv-frozen

# The derivative's steps are the same steps at its level. They are
# named one by one, because make looks for no pattern rule of a phony
# target, and such a step would pass with nothing run.
$(addprefix ci-2lane-,$(CI_2LANE_STEPS)):
	$(MAKE) --no-print-directory LEVEL=chroma_sampler_2lane $(patsubst ci-2lane-%,ci-%,$@)

# Summary --------------------------------------------------------------

# Every step runs, also after a failure, so that one landing shows all
# that is broken. A step whose input is missing fails.
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    echo "ci: $$step"; \
	    if $(MAKE) --no-print-directory ci-$$step; then \
	        passed=$$((passed + 1)); verdict=passed; \
	    else \
	        failed=$$((failed + 1)); verdict=FAILED; \
	    fi; \
	    echo "ci: $$step $$verdict in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
