# ----------------------------------------------------------------------
# chroma_sampler_eco2.toml  sign-off configuration of ECO 2 at 1.05 GHz
# ----------------------------------------------------------------------

include = ["signoff/chroma_sampler.limits.toml", "signoff/chroma_sampler_eco2_common.toml"]
design  = "designs/chroma_sampler_eco2.json"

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
committed = "views/eco2/*.lib"
built     = "build/eco2/views/*.lib"

[[rebuilt]]
committed = "views/eco2/*.sdc"
built     = "build/eco2/views/*.sdc"
