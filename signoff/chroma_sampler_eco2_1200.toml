# ----------------------------------------------------------------------
# chroma_sampler_eco2_1200.toml  sign-off configuration of ECO 2 at 1.2 GHz
# ----------------------------------------------------------------------

include = ["signoff/chroma_sampler_1200.limits.toml", "signoff/chroma_sampler_eco2_common.toml"]
design  = "designs/chroma_sampler_eco2_1200.json"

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
committed = "views/eco2/1200/*.lib"
built     = "build/eco2/views/1200/*.lib"

[[rebuilt]]
committed = "views/eco2/1200/*.sdc"
built     = "build/eco2/views/1200/*.sdc"

# ECO target ------------------------------------------------------------

# The ECO must leave setup at SS at least 10 ps at 0.832 ns.
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.010
