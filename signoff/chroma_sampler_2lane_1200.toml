# ----------------------------------------------------------------------
# chroma_sampler_2lane_1200.toml  two-lane sampler, 1.2 GHz speed grade
# ----------------------------------------------------------------------

include = ["signoff/chroma_sampler_2lane_1200.limits.toml"]
design  = "designs/chroma_sampler_2lane_1200.json"

[files]
synth = "build/2lane/synth/chroma_sampler_2lane.v"
def   = "build/2lane/layout/final.def"
gds   = "build/2lane/layout/final.gds"

# Modes ----------------------------------------------------------------

# The constraints are the four-lane block's, at the 1.2 GHz grade's
# core period, bound of rst_fill_n and duty-cycle allowance, in ps. The
# derivative's own tree gives a smaller allowance (45.5 ps) than the
# four-lane block's (46.2 ps), so the grade keeps the four-lane 48 ps.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "832", FILL_RESET_BOUND_PS = "832", DUTY_ALLOWANCE_PS = "48" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "832", FILL_RESET_BOUND_PS = "832" }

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

# The derivative's bump plan: 16 um pads, 50 um apart for each rail,
# the rails 25 um apart in x and y, with the array 10.92 um west and
# 14.445 um north of its place centred on the die. VDD pads stand at
# x = 46, 96, 146 and 196 um and y = 42.905 and 92.905 um, VSS pads at
# x = 21, 71, 121 and 171 um and y = 17.905 and 67.905 um.
# scripts/power_sources.py writes the feed points from the derivative's
# DEF (make power-sources LEVEL=chroma_sampler_2lane).
[power]
workload = "test=workload,seed=2"
corner   = "TT"
sources.VDD = [
    ["M9", 38.229, 42.905], ["M9", 38.229, 92.905], ["M9", 39.340, 42.905],
    ["M9", 39.340, 92.905], ["M9", 40.451, 42.905], ["M9", 40.451, 92.905],
    ["M9", 41.562, 42.905], ["M9", 41.562, 92.905], ["M9", 42.673, 42.905],
    ["M9", 42.673, 92.905], ["M9", 43.784, 42.905], ["M9", 43.784, 92.905],
    ["M9", 44.895, 42.905], ["M9", 44.895, 92.905], ["M9", 46.006, 42.905],
    ["M9", 46.006, 92.905], ["M9", 47.117, 42.905], ["M9", 47.117, 92.905],
    ["M9", 48.228, 42.905], ["M9", 48.228, 92.905], ["M9", 49.339, 42.905],
    ["M9", 49.339, 92.905], ["M9", 50.450, 42.905], ["M9", 50.450, 92.905],
    ["M9", 51.561, 42.905], ["M9", 51.561, 92.905], ["M9", 52.672, 42.905],
    ["M9", 52.672, 92.905], ["M9", 53.783, 42.905], ["M9", 53.783, 92.905],
    ["M9", 88.224, 42.905], ["M9", 88.224, 92.905], ["M9", 89.335, 42.905],
    ["M9", 89.335, 92.905], ["M9", 90.446, 42.905], ["M9", 90.446, 92.905],
    ["M9", 91.557, 42.905], ["M9", 91.557, 92.905], ["M9", 92.668, 42.905],
    ["M9", 92.668, 92.905], ["M9", 93.779, 42.905], ["M9", 93.779, 92.905],
    ["M9", 94.890, 42.905], ["M9", 94.890, 92.905], ["M9", 96.001, 42.905],
    ["M9", 96.001, 92.905], ["M9", 97.112, 42.905], ["M9", 97.112, 92.905],
    ["M9", 98.223, 42.905], ["M9", 98.223, 92.905], ["M9", 99.334, 42.905],
    ["M9", 99.334, 92.905], ["M9", 100.445, 42.905], ["M9", 100.445, 92.905],
    ["M9", 101.556, 42.905], ["M9", 101.556, 92.905], ["M9", 102.667, 42.905],
    ["M9", 102.667, 92.905], ["M9", 103.778, 42.905], ["M9", 103.778, 92.905],
    ["M9", 138.219, 42.905], ["M9", 138.219, 92.905], ["M9", 139.330, 42.905],
    ["M9", 139.330, 92.905], ["M9", 140.441, 42.905], ["M9", 140.441, 92.905],
    ["M9", 141.552, 42.905], ["M9", 141.552, 92.905], ["M9", 142.663, 42.905],
    ["M9", 142.663, 92.905], ["M9", 143.774, 42.905], ["M9", 143.774, 92.905],
    ["M9", 144.885, 42.905], ["M9", 144.885, 92.905], ["M9", 145.996, 42.905],
    ["M9", 145.996, 92.905], ["M9", 147.107, 42.905], ["M9", 147.107, 92.905],
    ["M9", 148.218, 42.905], ["M9", 148.218, 92.905], ["M9", 149.329, 42.905],
    ["M9", 149.329, 92.905], ["M9", 150.440, 42.905], ["M9", 150.440, 92.905],
    ["M9", 151.551, 42.905], ["M9", 151.551, 92.905], ["M9", 152.662, 42.905],
    ["M9", 152.662, 92.905], ["M9", 153.773, 42.905], ["M9", 153.773, 92.905],
    ["M9", 188.214, 42.905], ["M9", 188.214, 92.905], ["M9", 189.325, 42.905],
    ["M9", 189.325, 92.905], ["M9", 190.436, 42.905], ["M9", 190.436, 92.905],
    ["M9", 191.547, 42.905], ["M9", 191.547, 92.905], ["M9", 192.658, 42.905],
    ["M9", 192.658, 92.905], ["M9", 193.769, 42.905], ["M9", 193.769, 92.905],
    ["M9", 194.880, 42.905], ["M9", 194.880, 92.905], ["M9", 195.991, 42.905],
    ["M9", 195.991, 92.905], ["M9", 197.102, 42.905], ["M9", 197.102, 92.905],
    ["M9", 198.213, 42.905], ["M9", 198.213, 92.905], ["M9", 199.324, 42.905],
    ["M9", 199.324, 92.905], ["M9", 200.435, 42.905], ["M9", 200.435, 92.905],
    ["M9", 201.546, 42.905], ["M9", 201.546, 92.905], ["M9", 202.657, 42.905],
    ["M9", 202.657, 92.905], ["M9", 203.768, 42.905], ["M9", 203.768, 92.905],
]
sources.VSS = [
    ["M9", 13.232, 17.905], ["M9", 13.232, 67.905], ["M9", 14.343, 17.905],
    ["M9", 14.343, 67.905], ["M9", 15.454, 17.905], ["M9", 15.454, 67.905],
    ["M9", 16.565, 17.905], ["M9", 16.565, 67.905], ["M9", 17.676, 17.905],
    ["M9", 17.676, 67.905], ["M9", 18.787, 17.905], ["M9", 18.787, 67.905],
    ["M9", 19.898, 17.905], ["M9", 19.898, 67.905], ["M9", 21.009, 17.905],
    ["M9", 21.009, 67.905], ["M9", 22.120, 17.905], ["M9", 22.120, 67.905],
    ["M9", 23.231, 17.905], ["M9", 23.231, 67.905], ["M9", 24.342, 17.905],
    ["M9", 24.342, 67.905], ["M9", 25.453, 17.905], ["M9", 25.453, 67.905],
    ["M9", 26.564, 17.905], ["M9", 26.564, 67.905], ["M9", 27.675, 17.905],
    ["M9", 27.675, 67.905], ["M9", 28.786, 17.905], ["M9", 28.786, 67.905],
    ["M9", 63.227, 17.905], ["M9", 63.227, 67.905], ["M9", 64.338, 17.905],
    ["M9", 64.338, 67.905], ["M9", 65.449, 17.905], ["M9", 65.449, 67.905],
    ["M9", 66.560, 17.905], ["M9", 66.560, 67.905], ["M9", 67.671, 17.905],
    ["M9", 67.671, 67.905], ["M9", 68.782, 17.905], ["M9", 68.782, 67.905],
    ["M9", 69.893, 17.905], ["M9", 69.893, 67.905], ["M9", 71.004, 17.905],
    ["M9", 71.004, 67.905], ["M9", 72.115, 17.905], ["M9", 72.115, 67.905],
    ["M9", 73.226, 17.905], ["M9", 73.226, 67.905], ["M9", 74.337, 17.905],
    ["M9", 74.337, 67.905], ["M9", 75.448, 17.905], ["M9", 75.448, 67.905],
    ["M9", 76.559, 17.905], ["M9", 76.559, 67.905], ["M9", 77.670, 17.905],
    ["M9", 77.670, 67.905], ["M9", 78.781, 17.905], ["M9", 78.781, 67.905],
    ["M9", 113.222, 17.905], ["M9", 113.222, 67.905], ["M9", 114.333, 17.905],
    ["M9", 114.333, 67.905], ["M9", 115.444, 17.905], ["M9", 115.444, 67.905],
    ["M9", 116.555, 17.905], ["M9", 116.555, 67.905], ["M9", 117.666, 17.905],
    ["M9", 117.666, 67.905], ["M9", 118.777, 17.905], ["M9", 118.777, 67.905],
    ["M9", 119.888, 17.905], ["M9", 119.888, 67.905], ["M9", 120.999, 17.905],
    ["M9", 120.999, 67.905], ["M9", 122.110, 17.905], ["M9", 122.110, 67.905],
    ["M9", 123.221, 17.905], ["M9", 123.221, 67.905], ["M9", 124.332, 17.905],
    ["M9", 124.332, 67.905], ["M9", 125.443, 17.905], ["M9", 125.443, 67.905],
    ["M9", 126.554, 17.905], ["M9", 126.554, 67.905], ["M9", 127.665, 17.905],
    ["M9", 127.665, 67.905], ["M9", 128.776, 17.905], ["M9", 128.776, 67.905],
    ["M9", 163.217, 17.905], ["M9", 163.217, 67.905], ["M9", 164.328, 17.905],
    ["M9", 164.328, 67.905], ["M9", 165.439, 17.905], ["M9", 165.439, 67.905],
    ["M9", 166.550, 17.905], ["M9", 166.550, 67.905], ["M9", 167.661, 17.905],
    ["M9", 167.661, 67.905], ["M9", 168.772, 17.905], ["M9", 168.772, 67.905],
    ["M9", 169.883, 17.905], ["M9", 169.883, 67.905], ["M9", 170.994, 17.905],
    ["M9", 170.994, 67.905], ["M9", 172.105, 17.905], ["M9", 172.105, 67.905],
    ["M9", 173.216, 17.905], ["M9", 173.216, 67.905], ["M9", 174.327, 17.905],
    ["M9", 174.327, 67.905], ["M9", 175.438, 17.905], ["M9", 175.438, 67.905],
    ["M9", 176.549, 17.905], ["M9", 176.549, 67.905], ["M9", 177.660, 17.905],
    ["M9", 177.660, 67.905], ["M9", 178.771, 17.905], ["M9", 178.771, 67.905],
]

# The block keeps 1.0 % of the specification's 2 % drop per rail and
# leaves 1.0 % to the texture unit (Chroma sampler specification,
# section 10).
[[goal]]
figure = "ir_drop_pct"
max    = 1.0

# Setup at SS at 0.832 ns and hold at FF in both modes, as for the
# four-lane block's grade.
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

# make views LEVEL=chroma_sampler_2lane GRADE=1200 builds the grade's
# constraints and timing models into build/2lane/views/1200, and make
# views-commit copies them into views/2lane/1200. Both grades share the
# abstract, macro placement, spares, pin order and scan chains.
[[rebuilt]]
committed = "views/2lane/*.lef"
built     = "build/2lane/views/*.lef"

# macro placement, spares, pin order and scan chains
[[rebuilt]]
committed = "views/2lane/*.txt"
built     = "build/2lane/views/*.txt"

[[rebuilt]]
committed = "views/2lane/1200/*.lib"
built     = "build/2lane/views/1200/*.lib"

[[rebuilt]]
committed = "views/2lane/1200/*.sdc"
built     = "build/2lane/views/1200/*.sdc"
