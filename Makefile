# ----------------------------------------------------------------------
# Makefile  build, layout and checks of the chroma sampler
# ----------------------------------------------------------------------

TOP      := chroma_sampler
BUILD    := build
THREADS  ?= 4

# Speed grades ---------------------------------------------------------

# GRADE picks the configuration that sign-off, the views, the paths and
# the own checks judge: 1050 (1.05 GHz) or 1200. One layout serves both,
# built at the constraints of LAYOUT_GRADE, the faster grade.
GRADES       := 1050 1200
GRADE        ?= 1050
LAYOUT_GRADE ?= 1200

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
# 52.2 ps at 952 ps; the 1.2 GHz grade keeps 48 ps over its 46.2 ps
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
