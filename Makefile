# ----------------------------------------------------------------------
# Makefile  build, layout and checks of the chroma sampler
# ----------------------------------------------------------------------

TOP      := chroma_sampler
BUILD    := build
THREADS  ?= 4

.PHONY: all ci synth floorplan place cts route finish views signoff checks clean

all: finish

include tools/tools.mk
include $(wildcard mk/*.mk)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/layout $(BUILD)/checks
