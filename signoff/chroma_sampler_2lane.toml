# ----------------------------------------------------------------------
# chroma_sampler_2lane.toml  sign-off configuration of the two-lane sampler
# ----------------------------------------------------------------------

include = ["signoff/chroma_sampler_2lane.limits.toml"]
design  = "designs/chroma_sampler_2lane.json"

[files]
synth = "build/2lane/synth/chroma_sampler_2lane.v"
def   = "build/2lane/layout/final.def"
gds   = "build/2lane/layout/final.gds"

# Modes ----------------------------------------------------------------

# The constraints are the four-lane block's, at the 1.05 GHz grade's
# core period, bound of rst_fill_n and duty-cycle allowance, in ps.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "952", FILL_RESET_BOUND_PS = "1250", DUTY_ALLOWANCE_PS = "53" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "952", FILL_RESET_BOUND_PS = "1250" }

# Crossings ------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_sampler.u_fill_fifo.write_gray", "u_sampler.u_fill_fifo.read_gray",
          "u_sampler.u_fill_fifo.fill_request", "u_sampler.u_fill_fifo.core_flush",
          "u_sampler.u_fill_fifo.fill_ack"]
reason = "Gray FIFO pointers and the flush request and acknowledge, each through a two-stage sync_cell"

[[crossing]]
scheme = "qualified"
from   = ["u_sampler.u_fill_fifo.g_entry[*].held"]
reason = "fill FIFO words, read on the core side only behind the synchronized Gray write pointer"

# Shift mode needs no entry: with the chains stitched it only shifts
# them, and the crossings are searched in the functional mode alone.
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_fill_n"]
to     = ["u_sampler.u_reset_core.u_sync.capture", "u_sampler.u_reset_core_fill.u_sync.capture",
          "u_sampler.u_reset_fill.u_sync.capture"]
modes  = ["func"]
reason = "asynchronous reset pins, each into the first stage of a two-stage reset_sync"

# Structure ------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["req_data[60]", "req_data[61]", "req_data[62]", "req_data[63]", "req_data[64]", "req_data[65]",
          "req_data[66]", "req_data[67]", "req_data[68]", "req_data[69]", "req_data[70]", "req_data[71]",
          "req_data[72]", "req_data[73]", "req_data[74]", "req_data[75]", "req_data[76]", "req_data[77]",
          "req_data[78]", "req_data[79]", "req_data[80]", "req_data[81]", "req_data[82]", "req_data[83]",
          "req_data[84]", "req_data[85]", "req_data[86]", "req_data[87]", "req_data[88]", "req_data[89]",
          "req_data[90]", "req_data[91]", "req_data[92]", "req_data[93]", "req_data[94]", "req_data[95]"]
reason = "bits above the last field of any request kind are reserved and ignored (Chroma sampler interface, section 2)"

# Scan -----------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# Power ----------------------------------------------------------------

# The bump checkerboard of the four-lane block, VDD and VSS alternating
# every 25 um, each rail every 50 um. The feed points are written from
# the derivative's own DEF by scripts/power_sources.py.
[power]
workload = "test=workload,seed=2"
corner   = "TT"
sources.VDD = []
sources.VSS = []

# The block keeps 1.0 % of the specification's 2 % drop per rail and
# leaves 1.0 % to the texture unit (Chroma sampler specification,
# section 10).
[[goal]]
figure = "ir_drop_pct"
max    = 1.0

# Setup at SS and hold at FF in both modes, as for the four-lane block.
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.020

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.005

# Macros ---------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"
