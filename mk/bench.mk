# ----------------------------------------------------------------------
# bench.mk  port traces of the testbench versions
# ----------------------------------------------------------------------

# Each testbench version plays its own design file's runs on the RTL of
# PORTS_RTL, and its port trace is compared with the version before it,
# edge by edge. GRADE=1200 takes the runs of that grade's design file.
PORTS_RTL     ?= 1f563b2
PORTS_BENCHES ?= 1f563b2 5f665e0 e057792 6e80e38 4593ad3
PORTS_DESIGN  ?= $(if $(filter 1200,$(GRADE)),designs/$(TOP)_1200.json,$(DESIGN))
PORTS_DIR     ?= $(BUILD)/ports$(GRADE_FOLDER)

.PHONY: bench-ports

bench-ports: kit
	python3 scripts/bench_ports.py --command '$(SIM_RTL_RUN)' --rtl $(PORTS_RTL) \
	    $(addprefix --bench ,$(PORTS_BENCHES)) --design $(PORTS_DESIGN) --trace tb/port_trace.sv \
	    $(MACRO_MODELS) --out $(PORTS_DIR)
