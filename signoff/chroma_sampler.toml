# ----------------------------------------------------------------------
# chroma_sampler.toml  sign-off configuration of the chroma sampler at 1.05 GHz
# ----------------------------------------------------------------------

include = ["signoff/chroma_sampler.limits.toml", "signoff/chroma_sampler_common.toml"]
design  = "design.json"

# Modes ----------------------------------------------------------------

# The constraints take the core period, the bound of rst_fill_n and,
# in the functional mode, the duty-cycle allowance, in ps, from these
# variables.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "952", FILL_RESET_BOUND_PS = "1250", DUTY_ALLOWANCE_PS = "53" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "952", FILL_RESET_BOUND_PS = "1250" }

# Hand-off views -------------------------------------------------------

# constraints and timing models of this grade
[[rebuilt]]
committed = "views/*.lib"
built     = "build/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built     = "build/views/*.sdc"

# Goals of revision C --------------------------------------------------

# setup at SS at 0.952 ns, and hold at FF in both modes
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.060

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.005
