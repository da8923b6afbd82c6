# ----------------------------------------------------------------------
# tools.mk  tool commands and options of the flow
# ----------------------------------------------------------------------

# Synthesis ------------------------------------------------------------

SYNTH         := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_RUN      = $(SYNTH) $(SYNTH_SCRIPT)
# lines of the log that give the slack estimate and the summary
SYNTH_SUMMARY := ^(Note: \[FLOW-04[0-2]\]|synth:)

# Equivalence ----------------------------------------------------------

EQUIV         := eqcheck
EQUIV_SCRIPT  := tools/equiv.tcl
EQUIV_WALL_S  := 1200
EQUIV_RUN      = tclsh $(EQUIV_SCRIPT) $(SYNTH) $(EQUIV)

# A netlist against another, at scan_en = 0, with listed output bits
# left out of the comparison.
EQUIV_NETLISTS_SCRIPT := tools/equiv_netlists.tcl
EQUIV_NETLISTS_RUN     = tclsh $(EQUIV_NETLISTS_SCRIPT) $(EQUIV)

# Layout ---------------------------------------------------------------

PNR           := laypnr
PNR_RUN        = $(PNR) -threads $(THREADS) -exit
PICTURE_RUN   := klayout -zz -r
STREAM_RUN    := klayout -zz -r

# Settings of laypnr's own, handed to every layout stage. Its repairs
# cure crosstalk on macro inputs and wires over the macros, which no
# limit of this block asks for, so the cures are turned off.
PNR_SETUP     := set_signoff_parts -noise_cures 0
# Hold repair pads the ends that miss the margin and leaves the rest.
PNR_HOLD_ARGS := -hold_missed_only
# Setup repair on global routes and in the ECO changes the cells of
# failing paths alone, a few at a time; by default it sizes every cell
# for slack and area, which at 1.2 GHz took the middle band and the east
# over their budgets.
PNR_SETUP_ARGS := -few_cells

# The project's own checks time the final layout with the router's
# timer, one thread a case, as the layout stages do.
CHECK_TIMER_RUN = $(PNR) -threads 1 -exit
# The drop breakdown runs the router's grid analysis, one thread a case.
GRID_RUN        = $(PNR) -threads 1 -exit

# Simulation -----------------------------------------------------------

# The checks fill in {top} and {files}. Netlists run at zero delay,
# without the specify blocks of the cell models.
SIM              := poppy
SIM_RTL_RUN      = $(SIM) sim --threads $(THREADS) --top {top} {files}
SIM_NETLIST_RUN  = $(SIM) sim --threads $(THREADS) -nospecify --top {top} {files}

# Views ----------------------------------------------------------------

# The router writes the views and reads its abstract back. The timing
# views and the GDS are read back by tools of their own, as the
# texture unit would read them.
TIMER_RUN      = sta -no_init -no_splash -threads $(THREADS) -exit
GDS_READ_RUN  := klayout -zz -r
