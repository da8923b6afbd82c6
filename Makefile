# ----------------------------------------------------------------------
# Makefile  build, layout and checks of the chroma sampler
# ----------------------------------------------------------------------

THREADS  ?= 4

# Levels ---------------------------------------------------------------

# LEVEL picks the design: the four-lane block (default) or the two-lane
# derivative. Each level has its own design file, layout settings,
# floorplan and build folder, so that one checkout builds both.
LEVELS := chroma_sampler chroma_sampler_2lane
LEVEL  ?= chroma_sampler

ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL must be one of $(LEVELS))
endif

TOP := $(LEVEL)

level_build.chroma_sampler             := build
level_build.chroma_sampler_2lane       := build/2lane
level_design.chroma_sampler            := design.json
level_design.chroma_sampler_2lane      := designs/chroma_sampler_2lane.json
level_settings.chroma_sampler          := flow/settings.tcl
level_settings.chroma_sampler_2lane    := flow/2lane/settings.tcl
level_floorplan.chroma_sampler         := flow/floorplan.tcl
level_floorplan.chroma_sampler_2lane   := flow/2lane/floorplan.tcl
level_grades.chroma_sampler            := 1050 1200
level_grades.chroma_sampler_2lane      := 1050 1200
level_layout_grade.chroma_sampler      := 1200
level_layout_grade.chroma_sampler_2lane := 1200
# The derivative's layout ends with its ECO, which keeps a region or
# hold floor miss as a figure and completes. Each level's hand-off
# views go to a folder of its own.
level_layout_end.chroma_sampler        := eco
level_layout_end.chroma_sampler_2lane  := eco
level_views.chroma_sampler             := views
level_views.chroma_sampler_2lane       := views
level_view_folder.chroma_sampler       := views
level_view_folder.chroma_sampler_2lane := views/2lane

BUILD    := $(level_build.$(LEVEL))
DESIGN   ?= $(level_design.$(LEVEL))
export LAYOUT_SETTINGS := $(level_settings.$(LEVEL))
FLOORPLAN_SCRIPT := $(level_floorplan.$(LEVEL))
LAYOUT_END       := $(level_layout_end.$(LEVEL))
LEVEL_VIEWS      := $(level_views.$(LEVEL))
VIEW_FOLDER      := $(level_view_folder.$(LEVEL))

# Speed grades ---------------------------------------------------------

# GRADE picks the configuration that sign-off, the views, the paths and
# the own checks judge: 1050 (1.05 GHz) or 1200. One layout of each
# level serves both, built at the constraints of LAYOUT_GRADE, the
# faster grade.
GRADES       := $(level_grades.$(LEVEL))
GRADE        ?= 1050
LAYOUT_GRADE ?= $(level_layout_grade.$(LEVEL))

ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE must be one of $(GRADES))
endif
ifeq ($(filter $(LAYOUT_GRADE),$(GRADES)),)
$(error LAYOUT_GRADE must be one of $(GRADES))
endif

core_period_ps.1050 := 952
core_period_ps.1200 := 832
reset_bound_ps.1050 := 1250
reset_bound_ps.1200 := 832
# duty-cycle allowance of the paths between the edges of clk_core,
# specification section 6.3: 5 % of the period plus the tree's part,
# 52.2 ps at 952 ps; the 1.2 GHz grade keeps 48 ps over its 46.2 ps.
# The derivative's tree part is smaller, so both levels take these.
duty_allowance_ps.1050 := 53
duty_allowance_ps.1200 := 48
grade_name.1050     := $(TOP)
grade_name.1200     := $(TOP)_1200

# results of the 1.2 GHz grade go into folders of their own
GRADE_FOLDER   := $(if $(filter-out 1050,$(GRADE)),/$(GRADE))

GRADE_NAME     := $(grade_name.$(GRADE))
SIGNOFF_CONFIG := signoff/$(GRADE_NAME).toml

# The constraints read these; synthesis and layout get the values of
# LAYOUT_GRADE.
export CORE_PERIOD_PS      := $(core_period_ps.$(GRADE))
export FILL_RESET_BOUND_PS := $(reset_bound_ps.$(GRADE))
export DUTY_ALLOWANCE_PS   := $(duty_allowance_ps.$(GRADE))
LAYOUT_PERIODS := CORE_PERIOD_PS=$(core_period_ps.$(LAYOUT_GRADE)) FILL_RESET_BOUND_PS=$(reset_bound_ps.$(LAYOUT_GRADE)) \
                  DUTY_ALLOWANCE_PS=$(duty_allowance_ps.$(LAYOUT_GRADE))

.PHONY: all ci synth floorplan place cts route finish views signoff checks clean

all: finish

include tools/tools.mk
include $(wildcard mk/*.mk)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/layout $(BUILD)/checks
