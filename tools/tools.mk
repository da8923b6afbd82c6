# ----------------------------------------------------------------------
# tools.mk  tool commands and options of the flow
# ----------------------------------------------------------------------

# Synthesis ------------------------------------------------------------

SYNTH         := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_RUN      = $(SYNTH) $(SYNTH_SCRIPT)

# Equivalence ----------------------------------------------------------

EQUIV         := eqcheck
EQUIV_SCRIPT  := tools/equiv.tcl
EQUIV_WALL_S  := 1200
EQUIV_RUN      = tclsh $(EQUIV_SCRIPT) $(SYNTH) $(EQUIV)

# Layout ---------------------------------------------------------------

PNR           := laypnr
PNR_RUN        = $(PNR) -threads $(THREADS) -exit
PICTURE_RUN   := klayout -zz -r

# Simulation -----------------------------------------------------------

SIM           := poppy
