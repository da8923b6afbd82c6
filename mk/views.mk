# ----------------------------------------------------------------------
# views.mk  hand-off views of the finished layout
# ----------------------------------------------------------------------

# The 1.2 GHz grade has constraints and timing models of its own. Both
# grades share the rest.
VIEW_LAYOUT_DIR := $(LAYOUT_DIR)
FINISHED        := $(LAYOUT_DIR)/7_eco.odb $(LAYOUT_DIR)/final.gds
VIEWS_BASE      := $(BUILD)/views
VIEWS_DIR       := $(VIEWS_BASE)$(GRADE_FOLDER)
COMMITTED_DIR   := $(VIEW_FOLDER)$(GRADE_FOLDER)
VIEW_CORNERS    := ss tt ff
VIEW_MODES      := func shift
VIEWS_ENV        = LAYOUT_DIR=$(VIEW_LAYOUT_DIR) KIT_DIR=$(KIT_DIR) VIEWS_DIR=$(VIEWS_DIR) THREADS=$(THREADS) \
                   SPARE_USE_RECORD=$(SPARE_USE_RECORD)
VIEWS_SCRIPTS   := flow/views.tcl flow/view_sessions.tcl $(LAYOUT_SETTINGS) flow/common.tcl flow/scan_trace.tcl \
                   flow/spares.tcl scripts/check_views.tcl
ABSTRACT_VIEWS  := $(addprefix $(VIEWS_DIR)/,$(TOP).lef macros.txt pins.txt scan_chains.txt spares.txt)
MODE_SDC        := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)
TIMING_MODELS   := $(foreach mode,$(VIEW_MODES),\
                       $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(mode)_$(corner).lib))
PARASITICS      := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEWS           := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).v $(ABSTRACT_VIEWS) $(MODE_SDC) \
                   $(TIMING_MODELS) $(PARASITICS)

# The small text views are committed, so that the integrator gets them
# with the repository. GDS, netlist and parasitics stay in the build.
COMMITTED_VIEWS := $(notdir $(if $(GRADE_FOLDER),,$(ABSTRACT_VIEWS)) $(MODE_SDC) $(TIMING_MODELS))

.PHONY: views-commit

# One session writes the views and a fresh one reads them back. A
# session that fails either way leaves none of its views behind.
define view_session
	mkdir -p $(VIEWS_DIR)/logs
	rm -f $(2)
	$(VIEWS_ENV) VIEW_SESSION=$(1) $(PNR_RUN) flow/views.tcl > $(VIEWS_DIR)/logs/$(1).log 2>&1 \
	    || { grep -E '^(FAIL|Error|\[ERROR)' $(VIEWS_DIR)/logs/$(1).log; tail -5 $(VIEWS_DIR)/logs/$(1).log; \
	         rm -f $(2); exit 1; }
	$(VIEWS_ENV) VIEW_SESSION=$(1) $(3) scripts/check_views.tcl > $(VIEWS_DIR)/logs/$(1)_check.log 2>&1 \
	    || { grep -E '^(FAIL|Error|\[ERROR)' $(VIEWS_DIR)/logs/$(1)_check.log; tail -5 $(VIEWS_DIR)/logs/$(1)_check.log; \
	         rm -f $(2); exit 1; }
	grep -h '^views:' $(VIEWS_DIR)/logs/$(1).log $(VIEWS_DIR)/logs/$(1)_check.log
endef

# Views ----------------------------------------------------------------

views: $(VIEWS)
	@ls -l $(VIEWS)

# The abstract views are the same in both grades, and every
# configuration reads them from the folder of the 1.05 GHz grade.
ifneq ($(GRADE_FOLDER),)
.PHONY: shared-abstract
views: shared-abstract
shared-abstract:
	$(MAKE) --no-print-directory GRADE=1050 $(addprefix $(VIEWS_BASE)/,$(TOP).lef macros.txt pins.txt scan_chains.txt spares.txt)
endif

views-commit: $(VIEWS)
	mkdir -p $(COMMITTED_DIR)
	cp $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)) $(COMMITTED_DIR)/
	@ls -l $(addprefix $(COMMITTED_DIR)/,$(COMMITTED_VIEWS))

$(VIEWS_DIR)/$(TOP).gds: $(VIEW_LAYOUT_DIR)/final.gds scripts/check_gds.py
	mkdir -p $(VIEWS_DIR)/logs
	cp $< $@
	cmp $< $@ && $(GDS_READ_RUN) scripts/check_gds.py -rd gds=$@ -rd defin=$(VIEW_LAYOUT_DIR)/final.def -rd top=$(TOP) \
	    > $(VIEWS_DIR)/logs/gds_check.log 2>&1 || { cat $(VIEWS_DIR)/logs/gds_check.log; rm -f $@; exit 1; }
	grep -h '^views:' $(VIEWS_DIR)/logs/gds_check.log

# The netlist is read back in each timing session.
$(VIEWS_DIR)/$(TOP).v: $(FINISHED)
	mkdir -p $(VIEWS_DIR)
	cp $(VIEW_LAYOUT_DIR)/final.v $@

# Abstract, macro placement, pin order and scan chains
$(ABSTRACT_VIEWS) &: $(FINISHED) $(VIEWS_SCRIPTS)
	$(call view_session,abstract,$(ABSTRACT_VIEWS),$(PNR_RUN))

# Constraints of each mode, as the final database holds them
$(VIEWS_DIR)/$(TOP)_%.sdc: $(FINISHED) $(VIEWS_SCRIPTS) constraints/%.sdc $(ABSTRACT_VIEWS)
	$(call view_session,$*,$@,$(PNR_RUN))

# Timing models, one session for each mode and corner. The functional
# session of a corner also writes its parasitics, which the shift
# session reads.
$(VIEWS_DIR)/$(TOP)_func_%.lib $(VIEWS_DIR)/$(TOP)_%.spef: $(FINISHED) $(VIEWS_SCRIPTS) constraints/views.sdc \
                                                           $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_func.sdc \
                                                           $(ABSTRACT_VIEWS)
	$(call view_session,func_$*,$(VIEWS_DIR)/$(TOP)_func_$*.lib $(VIEWS_DIR)/$(TOP)_$*.spef,$(TIMER_RUN))

$(VIEWS_DIR)/$(TOP)_shift_%.lib: $(VIEWS_DIR)/$(TOP)_%.spef $(FINISHED) $(VIEWS_SCRIPTS) constraints/views_shift.sdc \
                                 $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_shift.sdc $(ABSTRACT_VIEWS)
	$(call view_session,shift_$*,$@,$(TIMER_RUN))
