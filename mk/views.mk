# ----------------------------------------------------------------------
# views.mk  hand-off views of the finished layout
# ----------------------------------------------------------------------

VIEWS_DIR      := $(BUILD)/views
VIEW_CORNERS   := ss tt ff
VIEWS_ENV       = LAYOUT_DIR=$(LAYOUT_DIR) KIT_DIR=$(KIT_DIR) VIEWS_DIR=$(VIEWS_DIR) THREADS=$(THREADS)
VIEWS_SCRIPTS  := flow/views.tcl flow/settings.tcl flow/common.tcl scripts/check_views.tcl
FINISHED       := $(LAYOUT_DIR)/7_eco.odb $(LAYOUT_DIR)/final.gds
ABSTRACT_VIEWS := $(addprefix $(VIEWS_DIR)/,$(TOP).lef $(TOP).sdc macros.txt pins.txt)
TIMING_VIEWS   := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEWS          := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).v $(ABSTRACT_VIEWS) $(TIMING_VIEWS)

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

$(VIEWS_DIR)/$(TOP).gds: $(LAYOUT_DIR)/final.gds scripts/check_gds.py
	mkdir -p $(VIEWS_DIR)/logs
	cp $< $@
	cmp $< $@ && $(GDS_READ_RUN) scripts/check_gds.py -rd gds=$@ -rd top=$(TOP) > $(VIEWS_DIR)/logs/gds_check.log 2>&1 \
	    || { cat $(VIEWS_DIR)/logs/gds_check.log; rm -f $@; exit 1; }
	grep -h '^views:' $(VIEWS_DIR)/logs/gds_check.log

# The netlist is read back with each corner's parasitics.
$(VIEWS_DIR)/$(TOP).v: $(FINISHED)
	mkdir -p $(VIEWS_DIR)
	cp $(LAYOUT_DIR)/final.v $@

$(ABSTRACT_VIEWS) &: $(FINISHED) $(VIEWS_SCRIPTS) constraints/func.sdc
	$(call view_session,abstract,$(ABSTRACT_VIEWS),$(PNR_RUN))

$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef: $(FINISHED) $(VIEWS_SCRIPTS) constraints/views.sdc \
                                                      $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).sdc $(VIEWS_DIR)/pins.txt
	$(call view_session,$*,$(VIEWS_DIR)/$(TOP)_$*.lib $(VIEWS_DIR)/$(TOP)_$*.spef,$(TIMER_RUN))
