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
sources.VDD = [
    ["M9", 49.148, 28.460], ["M9", 49.148, 78.460], ["M9", 50.259, 28.460],
    ["M9", 50.259, 78.460], ["M9", 51.370, 28.460], ["M9", 51.370, 78.460],
    ["M9", 52.481, 28.460], ["M9", 52.481, 78.460], ["M9", 53.592, 28.460],
    ["M9", 53.592, 78.460], ["M9", 54.703, 28.460], ["M9", 54.703, 78.460],
    ["M9", 55.814, 28.460], ["M9", 55.814, 78.460], ["M9", 56.925, 28.460],
    ["M9", 56.925, 78.460], ["M9", 58.036, 28.460], ["M9", 58.036, 78.460],
    ["M9", 59.147, 28.460], ["M9", 59.147, 78.460], ["M9", 60.258, 28.460],
    ["M9", 60.258, 78.460], ["M9", 61.369, 28.460], ["M9", 61.369, 78.460],
    ["M9", 62.480, 28.460], ["M9", 62.480, 78.460], ["M9", 63.591, 28.460],
    ["M9", 63.591, 78.460], ["M9", 64.702, 28.460], ["M9", 64.702, 78.460],
    ["M9", 99.143, 28.460], ["M9", 99.143, 78.460], ["M9", 100.254, 28.460],
    ["M9", 100.254, 78.460], ["M9", 101.365, 28.460], ["M9", 101.365, 78.460],
    ["M9", 102.476, 28.460], ["M9", 102.476, 78.460], ["M9", 103.587, 28.460],
    ["M9", 103.587, 78.460], ["M9", 104.698, 28.460], ["M9", 104.698, 78.460],
    ["M9", 105.809, 28.460], ["M9", 105.809, 78.460], ["M9", 106.920, 28.460],
    ["M9", 106.920, 78.460], ["M9", 108.031, 28.460], ["M9", 108.031, 78.460],
    ["M9", 109.142, 28.460], ["M9", 109.142, 78.460], ["M9", 110.253, 28.460],
    ["M9", 110.253, 78.460], ["M9", 111.364, 28.460], ["M9", 111.364, 78.460],
    ["M9", 112.475, 28.460], ["M9", 112.475, 78.460], ["M9", 113.586, 28.460],
    ["M9", 113.586, 78.460], ["M9", 114.697, 28.460], ["M9", 114.697, 78.460],
    ["M9", 149.138, 28.460], ["M9", 149.138, 78.460], ["M9", 150.249, 28.460],
    ["M9", 150.249, 78.460], ["M9", 151.360, 28.460], ["M9", 151.360, 78.460],
    ["M9", 152.471, 28.460], ["M9", 152.471, 78.460], ["M9", 153.582, 28.460],
    ["M9", 153.582, 78.460], ["M9", 154.693, 28.460], ["M9", 154.693, 78.460],
    ["M9", 155.804, 28.460], ["M9", 155.804, 78.460], ["M9", 156.915, 28.460],
    ["M9", 156.915, 78.460], ["M9", 158.026, 28.460], ["M9", 158.026, 78.460],
    ["M9", 159.137, 28.460], ["M9", 159.137, 78.460], ["M9", 160.248, 28.460],
    ["M9", 160.248, 78.460], ["M9", 161.359, 28.460], ["M9", 161.359, 78.460],
    ["M9", 162.470, 28.460], ["M9", 162.470, 78.460], ["M9", 163.581, 28.460],
    ["M9", 163.581, 78.460], ["M9", 164.692, 28.460], ["M9", 164.692, 78.460],
]
sources.VSS = [
    ["M9", 24.151, 53.460], ["M9", 25.262, 53.460], ["M9", 26.373, 53.460],
    ["M9", 27.484, 53.460], ["M9", 28.595, 53.460], ["M9", 29.706, 53.460],
    ["M9", 30.817, 53.460], ["M9", 31.928, 53.460], ["M9", 33.039, 53.460],
    ["M9", 34.150, 53.460], ["M9", 35.261, 53.460], ["M9", 36.372, 53.460],
    ["M9", 37.483, 53.460], ["M9", 38.594, 53.460], ["M9", 39.705, 53.460],
    ["M9", 74.146, 53.460], ["M9", 75.257, 53.460], ["M9", 76.368, 53.460],
    ["M9", 77.479, 53.460], ["M9", 78.590, 53.460], ["M9", 79.701, 53.460],
    ["M9", 80.812, 53.460], ["M9", 81.923, 53.460], ["M9", 83.034, 53.460],
    ["M9", 84.145, 53.460], ["M9", 85.256, 53.460], ["M9", 86.367, 53.460],
    ["M9", 87.478, 53.460], ["M9", 88.589, 53.460], ["M9", 89.700, 53.460],
    ["M9", 124.141, 53.460], ["M9", 125.252, 53.460], ["M9", 126.363, 53.460],
    ["M9", 127.474, 53.460], ["M9", 128.585, 53.460], ["M9", 129.696, 53.460],
    ["M9", 130.807, 53.460], ["M9", 131.918, 53.460], ["M9", 133.029, 53.460],
    ["M9", 134.140, 53.460], ["M9", 135.251, 53.460], ["M9", 136.362, 53.460],
    ["M9", 137.473, 53.460], ["M9", 138.584, 53.460], ["M9", 139.695, 53.460],
    ["M9", 174.136, 53.460], ["M9", 175.247, 53.460], ["M9", 176.358, 53.460],
    ["M9", 177.469, 53.460], ["M9", 178.580, 53.460], ["M9", 179.691, 53.460],
    ["M9", 180.802, 53.460], ["M9", 181.913, 53.460], ["M9", 183.024, 53.460],
    ["M9", 184.135, 53.460], ["M9", 185.246, 53.460], ["M9", 186.357, 53.460],
    ["M9", 187.468, 53.460], ["M9", 188.579, 53.460], ["M9", 189.690, 53.460],
]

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

# Hand-off views -------------------------------------------------------

# make views LEVEL=chroma_sampler_2lane builds them into build/2lane/views,
# and make views-commit copies the small text views into views/2lane.
# GDS, netlist and parasitics are not committed.
[[rebuilt]]
committed = "views/2lane/*.lef"
built     = "build/2lane/views/*.lef"

# macro placement, spares, pin order and scan chains
[[rebuilt]]
committed = "views/2lane/*.txt"
built     = "build/2lane/views/*.txt"

[[rebuilt]]
committed = "views/2lane/*.lib"
built     = "build/2lane/views/*.lib"

[[rebuilt]]
committed = "views/2lane/*.sdc"
built     = "build/2lane/views/*.sdc"
