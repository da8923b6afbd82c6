# ----------------------------------------------------------------------
# chroma_sampler_1200.toml  sign-off configuration of the 1.2 GHz speed grade
# ----------------------------------------------------------------------

include = ["signoff/chroma_sampler_1200.limits.toml", "signoff/chroma_sampler_common.toml"]
design  = "designs/chroma_sampler_1200.json"

# Modes ----------------------------------------------------------------

# The constraints take the core period, the bound of rst_fill_n and,
# in the functional mode, the duty-cycle allowance, in ps, from these
# variables.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "832", FILL_RESET_BOUND_PS = "832", DUTY_ALLOWANCE_PS = "48" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "832", FILL_RESET_BOUND_PS = "832" }

# Hand-off views -------------------------------------------------------

# constraints and timing models of this grade
[[rebuilt]]
committed = "views/1200/*.lib"
built     = "build/views/1200/*.lib"

[[rebuilt]]
committed = "views/1200/*.sdc"
built     = "build/views/1200/*.sdc"

# Goals of revision C --------------------------------------------------

# setup at SS at 0.832 ns, and hold at FF in both modes
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.020

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.005
