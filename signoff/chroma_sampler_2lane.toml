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

# The derivative's bump plan: 16 um pads, 50 um apart for each rail,
# the rails 25 um apart in x and y, with the array 10.92 um west and
# 14.54 um north of its place centred on the die. VDD pads stand at
# x = 46, 96, 146 and 196 um and y = 43 and 93 um, VSS pads at x = 21,
# 71, 121 and 171 um and y = 18 and 68 um. scripts/power_sources.py
# writes the feed points from the derivative's DEF (make power-sources
# LEVEL=chroma_sampler_2lane).
[power]
workload = "test=workload,seed=2"
corner   = "TT"
sources.VDD = [
    ["M9", 38.229, 43.000], ["M9", 38.229, 93.000], ["M9", 39.340, 43.000],
    ["M9", 39.340, 93.000], ["M9", 40.451, 43.000], ["M9", 40.451, 93.000],
    ["M9", 41.562, 43.000], ["M9", 41.562, 93.000], ["M9", 42.673, 43.000],
    ["M9", 42.673, 93.000], ["M9", 43.784, 43.000], ["M9", 43.784, 93.000],
    ["M9", 44.895, 43.000], ["M9", 44.895, 93.000], ["M9", 46.006, 43.000],
    ["M9", 46.006, 93.000], ["M9", 47.117, 43.000], ["M9", 47.117, 93.000],
    ["M9", 48.228, 43.000], ["M9", 48.228, 93.000], ["M9", 49.339, 43.000],
    ["M9", 49.339, 93.000], ["M9", 50.450, 43.000], ["M9", 50.450, 93.000],
    ["M9", 51.561, 43.000], ["M9", 51.561, 93.000], ["M9", 52.672, 43.000],
    ["M9", 52.672, 93.000], ["M9", 53.783, 43.000], ["M9", 53.783, 93.000],
    ["M9", 88.224, 43.000], ["M9", 88.224, 93.000], ["M9", 89.335, 43.000],
    ["M9", 89.335, 93.000], ["M9", 90.446, 43.000], ["M9", 90.446, 93.000],
    ["M9", 91.557, 43.000], ["M9", 91.557, 93.000], ["M9", 92.668, 43.000],
    ["M9", 92.668, 93.000], ["M9", 93.779, 43.000], ["M9", 93.779, 93.000],
    ["M9", 94.890, 43.000], ["M9", 94.890, 93.000], ["M9", 96.001, 43.000],
    ["M9", 96.001, 93.000], ["M9", 97.112, 43.000], ["M9", 97.112, 93.000],
    ["M9", 98.223, 43.000], ["M9", 98.223, 93.000], ["M9", 99.334, 43.000],
    ["M9", 99.334, 93.000], ["M9", 100.445, 43.000], ["M9", 100.445, 93.000],
    ["M9", 101.556, 43.000], ["M9", 101.556, 93.000], ["M9", 102.667, 43.000],
    ["M9", 102.667, 93.000], ["M9", 103.778, 43.000], ["M9", 103.778, 93.000],
    ["M9", 138.219, 43.000], ["M9", 138.219, 93.000], ["M9", 139.330, 43.000],
    ["M9", 139.330, 93.000], ["M9", 140.441, 43.000], ["M9", 140.441, 93.000],
    ["M9", 141.552, 43.000], ["M9", 141.552, 93.000], ["M9", 142.663, 43.000],
    ["M9", 142.663, 93.000], ["M9", 143.774, 43.000], ["M9", 143.774, 93.000],
    ["M9", 144.885, 43.000], ["M9", 144.885, 93.000], ["M9", 145.996, 43.000],
    ["M9", 145.996, 93.000], ["M9", 147.107, 43.000], ["M9", 147.107, 93.000],
    ["M9", 148.218, 43.000], ["M9", 148.218, 93.000], ["M9", 149.329, 43.000],
    ["M9", 149.329, 93.000], ["M9", 150.440, 43.000], ["M9", 150.440, 93.000],
    ["M9", 151.551, 43.000], ["M9", 151.551, 93.000], ["M9", 152.662, 43.000],
    ["M9", 152.662, 93.000], ["M9", 153.773, 43.000], ["M9", 153.773, 93.000],
    ["M9", 188.214, 43.000], ["M9", 188.214, 93.000], ["M9", 189.325, 43.000],
    ["M9", 189.325, 93.000], ["M9", 190.436, 43.000], ["M9", 190.436, 93.000],
    ["M9", 191.547, 43.000], ["M9", 191.547, 93.000], ["M9", 192.658, 43.000],
    ["M9", 192.658, 93.000], ["M9", 193.769, 43.000], ["M9", 193.769, 93.000],
    ["M9", 194.880, 43.000], ["M9", 194.880, 93.000], ["M9", 195.991, 43.000],
    ["M9", 195.991, 93.000], ["M9", 197.102, 43.000], ["M9", 197.102, 93.000],
    ["M9", 198.213, 43.000], ["M9", 198.213, 93.000], ["M9", 199.324, 43.000],
    ["M9", 199.324, 93.000], ["M9", 200.435, 43.000], ["M9", 200.435, 93.000],
    ["M9", 201.546, 43.000], ["M9", 201.546, 93.000], ["M9", 202.657, 43.000],
    ["M9", 202.657, 93.000], ["M9", 203.768, 43.000], ["M9", 203.768, 93.000],
]
sources.VSS = [
    ["M9", 13.232, 18.000], ["M9", 13.232, 68.000], ["M9", 14.343, 18.000],
    ["M9", 14.343, 68.000], ["M9", 15.454, 18.000], ["M9", 15.454, 68.000],
    ["M9", 16.565, 18.000], ["M9", 16.565, 68.000], ["M9", 17.676, 18.000],
    ["M9", 17.676, 68.000], ["M9", 18.787, 18.000], ["M9", 18.787, 68.000],
    ["M9", 19.898, 18.000], ["M9", 19.898, 68.000], ["M9", 21.009, 18.000],
    ["M9", 21.009, 68.000], ["M9", 22.120, 18.000], ["M9", 22.120, 68.000],
    ["M9", 23.231, 18.000], ["M9", 23.231, 68.000], ["M9", 24.342, 18.000],
    ["M9", 24.342, 68.000], ["M9", 25.453, 18.000], ["M9", 25.453, 68.000],
    ["M9", 26.564, 18.000], ["M9", 26.564, 68.000], ["M9", 27.675, 18.000],
    ["M9", 27.675, 68.000], ["M9", 28.786, 18.000], ["M9", 28.786, 68.000],
    ["M9", 63.227, 18.000], ["M9", 63.227, 68.000], ["M9", 64.338, 18.000],
    ["M9", 64.338, 68.000], ["M9", 65.449, 18.000], ["M9", 65.449, 68.000],
    ["M9", 66.560, 18.000], ["M9", 66.560, 68.000], ["M9", 67.671, 18.000],
    ["M9", 67.671, 68.000], ["M9", 68.782, 18.000], ["M9", 68.782, 68.000],
    ["M9", 69.893, 18.000], ["M9", 69.893, 68.000], ["M9", 71.004, 18.000],
    ["M9", 71.004, 68.000], ["M9", 72.115, 18.000], ["M9", 72.115, 68.000],
    ["M9", 73.226, 18.000], ["M9", 73.226, 68.000], ["M9", 74.337, 18.000],
    ["M9", 74.337, 68.000], ["M9", 75.448, 18.000], ["M9", 75.448, 68.000],
    ["M9", 76.559, 18.000], ["M9", 76.559, 68.000], ["M9", 77.670, 18.000],
    ["M9", 77.670, 68.000], ["M9", 78.781, 18.000], ["M9", 78.781, 68.000],
    ["M9", 113.222, 18.000], ["M9", 113.222, 68.000], ["M9", 114.333, 18.000],
    ["M9", 114.333, 68.000], ["M9", 115.444, 18.000], ["M9", 115.444, 68.000],
    ["M9", 116.555, 18.000], ["M9", 116.555, 68.000], ["M9", 117.666, 18.000],
    ["M9", 117.666, 68.000], ["M9", 118.777, 18.000], ["M9", 118.777, 68.000],
    ["M9", 119.888, 18.000], ["M9", 119.888, 68.000], ["M9", 120.999, 18.000],
    ["M9", 120.999, 68.000], ["M9", 122.110, 18.000], ["M9", 122.110, 68.000],
    ["M9", 123.221, 18.000], ["M9", 123.221, 68.000], ["M9", 124.332, 18.000],
    ["M9", 124.332, 68.000], ["M9", 125.443, 18.000], ["M9", 125.443, 68.000],
    ["M9", 126.554, 18.000], ["M9", 126.554, 68.000], ["M9", 127.665, 18.000],
    ["M9", 127.665, 68.000], ["M9", 128.776, 18.000], ["M9", 128.776, 68.000],
    ["M9", 163.217, 18.000], ["M9", 163.217, 68.000], ["M9", 164.328, 18.000],
    ["M9", 164.328, 68.000], ["M9", 165.439, 18.000], ["M9", 165.439, 68.000],
    ["M9", 166.550, 18.000], ["M9", 166.550, 68.000], ["M9", 167.661, 18.000],
    ["M9", 167.661, 68.000], ["M9", 168.772, 18.000], ["M9", 168.772, 68.000],
    ["M9", 169.883, 18.000], ["M9", 169.883, 68.000], ["M9", 170.994, 18.000],
    ["M9", 170.994, 68.000], ["M9", 172.105, 18.000], ["M9", 172.105, 68.000],
    ["M9", 173.216, 18.000], ["M9", 173.216, 68.000], ["M9", 174.327, 18.000],
    ["M9", 174.327, 68.000], ["M9", 175.438, 18.000], ["M9", 175.438, 68.000],
    ["M9", 176.549, 18.000], ["M9", 176.549, 68.000], ["M9", 177.660, 18.000],
    ["M9", 177.660, 68.000], ["M9", 178.771, 18.000], ["M9", 178.771, 68.000],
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
