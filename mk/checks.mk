# ----------------------------------------------------------------------
# checks.mk  sign-off run and the project's own checks
# ----------------------------------------------------------------------

CHECKS_DIR        ?= $(BUILD)/checks$(GRADE_FOLDER)
FINAL_DEF         ?= $(BUILD)/layout/final.def
FINAL_NETLIST     ?= $(BUILD)/layout/final.v
SCAN_CHAINS       ?= $(BUILD)/layout/scan_chains.txt
SIGNOFF_DIR       := $(BUILD)/signoff/$(GRADE_NAME)
SIGNOFF_QUICK_DIR := $(BUILD)/signoff/$(GRADE_NAME).quick
CELL_MODELS       := $(CHECKS_DIR)/cells/models.f
KIT_MACROS         = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["macros"]))')
MACRO_MODELS       = $(foreach macro,$(KIT_MACROS),--macro $(KIT_DIR)/$(macro).v)
CHECK_DESIGN      ?= $(DESIGN)
CHECKS            := clock_tree slvt macro_halves utilisation withdrawn_macro scan_shift reset_four_state floorplan

.PHONY: signoff-quick power-sources paths $(addprefix check-,$(CHECKS))

# Sign-off -------------------------------------------------------------

# The own checks run also after a failed sign-off, so that one run
# shows every miss; the target fails if either did. RECORD=1 writes the
# run's figures into runs/signoff.csv, and RELEASE=1 applies the release
# bars.
SIGNOFF_ARGS := $(if $(filter 1,$(RECORD)),--record) $(if $(filter 1,$(RELEASE)),--release)

signoff: layout $(LEVEL_VIEWS)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_DIR) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

signoff-quick:
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical --out $(SIGNOFF_QUICK_DIR) -j $(THREADS)

# Own checks -----------------------------------------------------------

# Each check prints one verdict line, 'NAME: pass, ...' or 'NAME: FAIL,
# ...'. A check that stops without one fails. The floorplan check
# judges the final layout here and the placed one in CI.
checks: export FLOORPLAN_DEF = $(FINAL_DEF)
checks: export FLOORPLAN_STAGE = final
checks:
	@mkdir -p $(CHECKS_DIR); rm -f $(CHECKS_DIR)/verdicts.txt; passed=0; failed=0; \
	for check in $(CHECKS); do \
	    log=$(CHECKS_DIR)/$$check.log; \
	    $(MAKE) --no-print-directory check-$$check > $$log 2>&1; status=$$?; \
	    verdict=$$(grep -E "^$$check: (pass|FAIL), " $$log | tail -1); \
	    if [ -z "$$verdict" ]; then \
	        verdict="$$check: FAIL, no verdict; see $$log"; \
	    elif [ $$status -ne 0 ] && [ "$${verdict#$$check: pass}" != "$$verdict" ]; then \
	        verdict="$$check: FAIL, exit status $$status after a pass; see $$log"; \
	    fi; \
	    case "$$verdict" in \
	        "$$check: pass, "*) passed=$$((passed + 1)) ;; \
	        *) failed=$$((failed + 1)) ;; \
	    esac; \
	    echo "$$verdict" | tee -a $(CHECKS_DIR)/verdicts.txt; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

$(CELL_MODELS): scripts/cell_models.py
	python3 scripts/cell_models.py $(PLATFORM_DIR) $(dir $@)

check-clock_tree: kit
	python3 scripts/check_clock_tree.py --def $(FINAL_DEF) \
	    --mode func=constraints/func.sdc --mode shift=constraints/shift.sdc \
	    --spef-dir $(SIGNOFF_DIR)/parasitics --spef-dir $(SIGNOFF_QUICK_DIR)/parasitics --platform $(PLATFORM_DIR) --kit $(KIT_DIR) \
	    --out $(CHECKS_DIR)/clock_tree --jobs $(THREADS) --require-spef -- $(CHECK_TIMER_RUN)

# Both halves of every macro at the layout's period (0.832 ns for the
# four-lane block, whichever grade is judged; 0.952 ns for the
# derivative) at SS on sign-off's parasitics, and for the four-lane
# block the sum of row pair 0's vertical table at release 1.3's figure
# at least.
MACRO_HALF_FLOOR_PS ?= 20
level_macros.chroma_sampler          := 22
level_macros.chroma_sampler_2lane    := 19
level_result_bits.chroma_sampler       := 128
level_result_bits.chroma_sampler_2lane := 64
level_half_sums.chroma_sampler       := u_coefficient_store.g_pair[0].u_vertical.u_ram=66
level_half_sums.chroma_sampler_2lane :=
MACRO_HALF_SUMS     ?= $(level_half_sums.$(LEVEL))
MACRO_HALF_PERIOD   := $(core_period_ps.$(LAYOUT_GRADE))
MACRO_HALVES_DIR    := $(CHECKS_DIR)/macro_halves

# The extraction must be newer than the layout: the full run's, or the
# quick run's.
MACRO_HALVES_SPEF = $(firstword $(foreach dir,$(SIGNOFF_DIR) $(SIGNOFF_QUICK_DIR),\
                        $(shell test $(dir)/parasitics/SS.spef -nt $(FINAL_DEF) && echo $(dir)/parasitics/SS.spef)))

check-macro_halves: kit
	@mkdir -p $(MACRO_HALVES_DIR)
	@test -n "$(MACRO_HALVES_SPEF)" || { echo "macro_halves: FAIL, no SS extraction newer than $(FINAL_DEF)"; exit 1; }
	@$(LAYOUT_PERIODS) PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT_DIR) REPORT_DEF=$(FINAL_DEF) \
	    REPORT_SPEF=$(MACRO_HALVES_SPEF) REPORT_CORNER=SS REPORT_MODE=func \
	    REPORT_SDC=constraints/func.sdc REPORT_OUT=$(MACRO_HALVES_DIR)/func_SS_$(MACRO_HALF_PERIOD).txt \
	    $(CHECK_TIMER_RUN) scripts/report_paths.tcl > $(MACRO_HALVES_DIR)/report.log 2>&1 \
	    || { echo "macro_halves: FAIL, the path report stopped; see $(MACRO_HALVES_DIR)/report.log"; exit 1; }
	python3 scripts/check_macro_halves.py $(MACRO_HALVES_DIR)/func_SS_$(MACRO_HALF_PERIOD).txt --floor $(MACRO_HALF_FLOOR_PS) \
	    --macros $(level_macros.$(LEVEL)) \
	    $(addprefix --sum ,$(MACRO_HALF_SUMS))

# Revision C keeps the four-lane block's SLVT share below release 1.4's
# 28.26 % (14,998 of 53,066 cells); the derivative is held to the
# specification's 32 %.
level_slvt_goal.chroma_sampler       := 28.26
level_slvt_goal.chroma_sampler_2lane := 32
SLVT_GOAL_PCT ?= $(level_slvt_goal.$(LEVEL))

check-slvt:
	python3 scripts/check_slvt.py $(FINAL_NETLIST) --top $(TOP) $(addprefix --macro ,$(KIT_MACROS)) --goal-pct $(SLVT_GOAL_PCT)

check-utilisation: kit
	CHECK_SYNTH_AREA=$(SYNTH_DIR)/area.txt CHECK_PLACED_DEF=$(PLACED_DEF) CHECK_FINAL_DEF=$(FINAL_DEF) \
	    LAYOUT_DIR=$(CHECKS_DIR)/utilisation KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(CHECK_TIMER_RUN) scripts/check_utilisation.tcl

check-withdrawn_macro:
	tclsh scripts/kit_macros.tcl check $(FINAL_NETLIST) $(FINAL_DEF)

check-scan_shift: $(CELL_MODELS) kit
	python3 scripts/scan_shift_sim.py --netlist $(FINAL_NETLIST) --top $(TOP) --chains $(SCAN_CHAINS) \
	    --models $(CELL_MODELS) $(MACRO_MODELS) --out $(CHECKS_DIR)/scan_shift '$(SIM_NETLIST_RUN)'

# The netlist's registers that must also be known after reset: those
# named in RESET_REGISTERS, and the flip-flops of a spare use record.
RESET_REGISTERS ?=
RESET_REGISTER_ARGS = $(addprefix --register ,$(RESET_REGISTERS)) \
                      $(if $(SPARE_USE_RECORD),--spare-use-record $(SPARE_USE_RECORD))

check-reset_four_state: $(CELL_MODELS) kit
	python3 scripts/reset_four_state.py --design $(CHECK_DESIGN) --netlist $(FINAL_NETLIST) \
	    --result-bits $(level_result_bits.$(LEVEL)) \
	    --models $(CELL_MODELS) $(MACRO_MODELS) --out $(CHECKS_DIR)/reset_four_state $(RESET_REGISTER_ARGS) \
	    --rtl-command '$(SIM_RTL_RUN)' --netlist-command '$(SIM_NETLIST_RUN)'

# Paths ----------------------------------------------------------------

# Worst paths of each class for the run record, on sign-off's own
# parasitics, in both modes at SS and FF.
PATHS_DIR   := $(CHECKS_DIR)/paths
PATH_CASES  := func_SS func_FF shift_SS shift_FF

paths: $(addprefix $(PATHS_DIR)/,$(addsuffix .txt,$(PATH_CASES)))

$(PATHS_DIR)/%.txt: $(FINAL_DEF) scripts/report_paths.tcl scripts/corner_layout.tcl constraints/func.sdc constraints/shift.sdc
	mkdir -p $(PATHS_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT_DIR) REPORT_DEF=$(FINAL_DEF) \
	    REPORT_SPEF=$(SIGNOFF_DIR)/parasitics/$(lastword $(subst _, ,$*)).spef \
	    REPORT_CORNER=$(lastword $(subst _, ,$*)) REPORT_MODE=$(firstword $(subst _, ,$*)) \
	    REPORT_SDC=constraints/$(firstword $(subst _, ,$*)).sdc REPORT_OUT=$@ \
	    $(CHECK_TIMER_RUN) scripts/report_paths.tcl > $(PATHS_DIR)/$*.log 2>&1 \
	    || { tail -5 $(PATHS_DIR)/$*.log; rm -f $@; exit 1; }

# Bump feed points of the sign-off configuration, from the final layout.
# The four-lane block's bump array is centred on its die; the
# derivative's is moved east and north by its phase, in um, so that its
# die holds eight columns and four rows of pads.
level_bump_phase.chroma_sampler       := 0 0
level_bump_phase.chroma_sampler_2lane := -10.92 14.445
BUMP_PHASE ?= $(level_bump_phase.$(LEVEL))

power-sources:
	python3 scripts/power_sources.py $(FINAL_DEF) --phase-x $(word 1,$(BUMP_PHASE)) --phase-y $(word 2,$(BUMP_PHASE))

# Drop analysis --------------------------------------------------------

# The drop at the worst macro and logic pins of each rail by layer and
# via level, from the router's grid analysis of the final layout with
# sign-off's instance power, and the currents, worst pins and a drop map
# of each rail from sign-off's drop files.
IR_DIR    := $(BUILD)/ir$(GRADE_FOLDER)
IR_POWER  ?= $(SIGNOFF_DIR)/power/instances.tsv
IR_FILES  ?= $(SIGNOFF_DIR)/ir

.PHONY: ir-layers ir-report

FINAL_ODB ?= $(BUILD)/layout/final.odb

ir-layers: $(FINAL_ODB)
	python3 scripts/ir_breakdown.py layers --config $(SIGNOFF_CONFIG) --db $< --power $(IR_POWER) \
	    --out $(IR_DIR)/layers --jobs $(THREADS) -- env KIT_DIR=$(KIT_DIR) $(GRID_RUN)

ir-report:
	mkdir -p $(IR_DIR)
	python3 scripts/ir_breakdown.py report --config $(SIGNOFF_CONFIG) --ir $(IR_FILES) --power $(IR_POWER) \
	    --def $(FINAL_DEF) --kit $(KIT_DIR) --png-prefix $(IR_DIR)/drop_ --out $(IR_DIR)/report.txt
