# ----------------------------------------------------------------------
# chroma_sampler_eco2_common.toml  sign-off settings of ECO 2 in both grades
# ----------------------------------------------------------------------

# The ECO 2 layout serves both grades. Its netlist is compared with the
# patched RTL resynthesized; crossings, allowances, scan insertion, feed
# points and macros are those of release 1.4.

[files]
synth = "build/eco2/synth/chroma_sampler.v"
def   = "build/eco2/layout/final.def"
gds   = "build/eco2/layout/final.gds"

# Crossings ------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_fill_fifo.write_gray", "u_fill_fifo.read_gray",
          "u_fill_fifo.fill_request", "u_fill_fifo.core_flush", "u_fill_fifo.fill_ack"]
reason = "Gray FIFO pointers and the flush request and acknowledge, each through a two-stage sync_cell"

[[crossing]]
scheme = "qualified"
from   = ["u_fill_fifo.g_entry[*].held"]
reason = "fill FIFO words, read on the core side only behind the synchronized Gray write pointer"

# Shift mode needs no entry: with the chains stitched it only shifts
# them, and the crossings are searched in the functional mode alone.
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_fill_n"]
to     = ["u_reset_core.u_sync.capture", "u_reset_core_fill.u_sync.capture", "u_reset_fill.u_sync.capture"]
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
reason = "row pair 0 bits above the last field of any request kind are reserved and ignored (Chroma sampler interface, section 2)"

[[allow]]
what   = "unread_input"
names  = ["req_data[96]", "req_data[97]", "req_data[120]", "req_data[121]", "req_data[122]", "req_data[123]",
          "req_data[124]", "req_data[125]", "req_data[126]", "req_data[127]", "req_data[128]", "req_data[129]",
          "req_data[130]", "req_data[131]", "req_data[132]"]
reason = "row pair 1 has no kind, window row or column of its own: those are taken from row pair 0 (Chroma sampler interface, section 2)"

[[allow]]
what   = "unread_input"
names  = ["req_data[151]", "req_data[152]", "req_data[153]", "req_data[154]", "req_data[155]", "req_data[156]",
          "req_data[157]", "req_data[158]", "req_data[159]", "req_data[160]", "req_data[161]", "req_data[162]",
          "req_data[163]", "req_data[164]", "req_data[165]", "req_data[166]", "req_data[167]", "req_data[168]",
          "req_data[169]", "req_data[170]", "req_data[171]", "req_data[172]", "req_data[173]", "req_data[174]",
          "req_data[175]", "req_data[176]", "req_data[177]", "req_data[178]", "req_data[179]", "req_data[180]",
          "req_data[181]", "req_data[182]", "req_data[183]", "req_data[184]", "req_data[185]", "req_data[186]",
          "req_data[187]", "req_data[188]", "req_data[189]", "req_data[190]", "req_data[191]"]
reason = "row pair 1 bits above its last horizontal phase are reserved and ignored (Chroma sampler interface, section 2)"

# Scan -----------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# Power ----------------------------------------------------------------

# The block is fed from flip-chip bumps on its M9 straps: VDD and VSS
# alternate on a checkerboard centred on the die, each rail every 50 um,
# and each 16 um bump pad feeds the straps of its rail that it covers.
# scripts/power_sources.py writes these points from the layout's DEF
# (make power-sources).
[power]
workload = "test=workload,seed=2"
corner   = "TT"
sources.VDD = [
    ["M9", 14.273, 36.020], ["M9", 14.273, 86.020], ["M9", 15.384, 36.020],
    ["M9", 15.384, 86.020], ["M9", 16.495, 36.020], ["M9", 16.495, 86.020],
    ["M9", 17.606, 36.020], ["M9", 17.606, 86.020], ["M9", 18.717, 36.020],
    ["M9", 18.717, 86.020], ["M9", 19.828, 36.020], ["M9", 19.828, 86.020],
    ["M9", 20.939, 36.020], ["M9", 20.939, 86.020], ["M9", 22.050, 36.020],
    ["M9", 22.050, 86.020], ["M9", 23.161, 36.020], ["M9", 23.161, 86.020],
    ["M9", 24.272, 36.020], ["M9", 24.272, 86.020], ["M9", 25.383, 36.020],
    ["M9", 25.383, 86.020], ["M9", 26.494, 36.020], ["M9", 26.494, 86.020],
    ["M9", 27.605, 36.020], ["M9", 27.605, 86.020], ["M9", 28.716, 36.020],
    ["M9", 28.716, 86.020], ["M9", 29.827, 36.020], ["M9", 29.827, 86.020],
    ["M9", 64.268, 36.020], ["M9", 64.268, 86.020], ["M9", 65.379, 36.020],
    ["M9", 65.379, 86.020], ["M9", 66.490, 36.020], ["M9", 66.490, 86.020],
    ["M9", 67.601, 36.020], ["M9", 67.601, 86.020], ["M9", 68.712, 36.020],
    ["M9", 68.712, 86.020], ["M9", 69.823, 36.020], ["M9", 69.823, 86.020],
    ["M9", 70.934, 36.020], ["M9", 70.934, 86.020], ["M9", 72.045, 36.020],
    ["M9", 72.045, 86.020], ["M9", 73.156, 36.020], ["M9", 73.156, 86.020],
    ["M9", 74.267, 36.020], ["M9", 74.267, 86.020], ["M9", 75.378, 36.020],
    ["M9", 75.378, 86.020], ["M9", 76.489, 36.020], ["M9", 76.489, 86.020],
    ["M9", 77.600, 36.020], ["M9", 77.600, 86.020], ["M9", 78.711, 36.020],
    ["M9", 78.711, 86.020], ["M9", 79.822, 36.020], ["M9", 79.822, 86.020],
    ["M9", 114.263, 36.020], ["M9", 114.263, 86.020], ["M9", 115.374, 36.020],
    ["M9", 115.374, 86.020], ["M9", 116.485, 36.020], ["M9", 116.485, 86.020],
    ["M9", 117.596, 36.020], ["M9", 117.596, 86.020], ["M9", 118.707, 36.020],
    ["M9", 118.707, 86.020], ["M9", 119.818, 36.020], ["M9", 119.818, 86.020],
    ["M9", 120.929, 36.020], ["M9", 120.929, 86.020], ["M9", 122.040, 36.020],
    ["M9", 122.040, 86.020], ["M9", 123.151, 36.020], ["M9", 123.151, 86.020],
    ["M9", 124.262, 36.020], ["M9", 124.262, 86.020], ["M9", 125.373, 36.020],
    ["M9", 125.373, 86.020], ["M9", 126.484, 36.020], ["M9", 126.484, 86.020],
    ["M9", 127.595, 36.020], ["M9", 127.595, 86.020], ["M9", 128.706, 36.020],
    ["M9", 128.706, 86.020], ["M9", 129.817, 36.020], ["M9", 129.817, 86.020],
    ["M9", 164.258, 36.020], ["M9", 164.258, 86.020], ["M9", 165.369, 36.020],
    ["M9", 165.369, 86.020], ["M9", 166.480, 36.020], ["M9", 166.480, 86.020],
    ["M9", 167.591, 36.020], ["M9", 167.591, 86.020], ["M9", 168.702, 36.020],
    ["M9", 168.702, 86.020], ["M9", 169.813, 36.020], ["M9", 169.813, 86.020],
    ["M9", 170.924, 36.020], ["M9", 170.924, 86.020], ["M9", 172.035, 36.020],
    ["M9", 172.035, 86.020], ["M9", 173.146, 36.020], ["M9", 173.146, 86.020],
    ["M9", 174.257, 36.020], ["M9", 174.257, 86.020], ["M9", 175.368, 36.020],
    ["M9", 175.368, 86.020], ["M9", 176.479, 36.020], ["M9", 176.479, 86.020],
    ["M9", 177.590, 36.020], ["M9", 177.590, 86.020], ["M9", 178.701, 36.020],
    ["M9", 178.701, 86.020], ["M9", 179.812, 36.020], ["M9", 179.812, 86.020],
    ["M9", 214.253, 36.020], ["M9", 214.253, 86.020], ["M9", 215.364, 36.020],
    ["M9", 215.364, 86.020], ["M9", 216.475, 36.020], ["M9", 216.475, 86.020],
    ["M9", 217.586, 36.020], ["M9", 217.586, 86.020], ["M9", 218.697, 36.020],
    ["M9", 218.697, 86.020], ["M9", 219.808, 36.020], ["M9", 219.808, 86.020],
    ["M9", 220.919, 36.020], ["M9", 220.919, 86.020], ["M9", 222.030, 36.020],
    ["M9", 222.030, 86.020], ["M9", 223.141, 36.020], ["M9", 223.141, 86.020],
    ["M9", 224.252, 36.020], ["M9", 224.252, 86.020], ["M9", 225.363, 36.020],
    ["M9", 225.363, 86.020], ["M9", 226.474, 36.020], ["M9", 226.474, 86.020],
    ["M9", 227.585, 36.020], ["M9", 227.585, 86.020], ["M9", 228.696, 36.020],
    ["M9", 228.696, 86.020], ["M9", 229.807, 36.020], ["M9", 229.807, 86.020],
]
sources.VSS = [
    ["M9", 39.271, 11.020], ["M9", 39.271, 61.020], ["M9", 39.271, 111.020],
    ["M9", 40.382, 11.020], ["M9", 40.382, 61.020], ["M9", 40.382, 111.020],
    ["M9", 41.493, 11.020], ["M9", 41.493, 61.020], ["M9", 41.493, 111.020],
    ["M9", 42.604, 11.020], ["M9", 42.604, 61.020], ["M9", 42.604, 111.020],
    ["M9", 43.715, 11.020], ["M9", 43.715, 61.020], ["M9", 43.715, 111.020],
    ["M9", 44.826, 11.020], ["M9", 44.826, 61.020], ["M9", 44.826, 111.020],
    ["M9", 45.937, 11.020], ["M9", 45.937, 61.020], ["M9", 45.937, 111.020],
    ["M9", 47.048, 11.020], ["M9", 47.048, 61.020], ["M9", 47.048, 111.020],
    ["M9", 48.159, 11.020], ["M9", 48.159, 61.020], ["M9", 48.159, 111.020],
    ["M9", 49.270, 11.020], ["M9", 49.270, 61.020], ["M9", 49.270, 111.020],
    ["M9", 50.381, 11.020], ["M9", 50.381, 61.020], ["M9", 50.381, 111.020],
    ["M9", 51.492, 11.020], ["M9", 51.492, 61.020], ["M9", 51.492, 111.020],
    ["M9", 52.603, 11.020], ["M9", 52.603, 61.020], ["M9", 52.603, 111.020],
    ["M9", 53.714, 11.020], ["M9", 53.714, 61.020], ["M9", 53.714, 111.020],
    ["M9", 54.825, 11.020], ["M9", 54.825, 61.020], ["M9", 54.825, 111.020],
    ["M9", 89.266, 11.020], ["M9", 89.266, 61.020], ["M9", 89.266, 111.020],
    ["M9", 90.377, 11.020], ["M9", 90.377, 61.020], ["M9", 90.377, 111.020],
    ["M9", 91.488, 11.020], ["M9", 91.488, 61.020], ["M9", 91.488, 111.020],
    ["M9", 92.599, 11.020], ["M9", 92.599, 61.020], ["M9", 92.599, 111.020],
    ["M9", 93.710, 11.020], ["M9", 93.710, 61.020], ["M9", 93.710, 111.020],
    ["M9", 94.821, 11.020], ["M9", 94.821, 61.020], ["M9", 94.821, 111.020],
    ["M9", 95.932, 11.020], ["M9", 95.932, 61.020], ["M9", 95.932, 111.020],
    ["M9", 97.043, 11.020], ["M9", 97.043, 61.020], ["M9", 97.043, 111.020],
    ["M9", 98.154, 11.020], ["M9", 98.154, 61.020], ["M9", 98.154, 111.020],
    ["M9", 99.265, 11.020], ["M9", 99.265, 61.020], ["M9", 99.265, 111.020],
    ["M9", 100.376, 11.020], ["M9", 100.376, 61.020], ["M9", 100.376, 111.020],
    ["M9", 101.487, 11.020], ["M9", 101.487, 61.020], ["M9", 101.487, 111.020],
    ["M9", 102.598, 11.020], ["M9", 102.598, 61.020], ["M9", 102.598, 111.020],
    ["M9", 103.709, 11.020], ["M9", 103.709, 61.020], ["M9", 103.709, 111.020],
    ["M9", 104.820, 11.020], ["M9", 104.820, 61.020], ["M9", 104.820, 111.020],
    ["M9", 139.261, 11.020], ["M9", 139.261, 61.020], ["M9", 139.261, 111.020],
    ["M9", 140.372, 11.020], ["M9", 140.372, 61.020], ["M9", 140.372, 111.020],
    ["M9", 141.483, 11.020], ["M9", 141.483, 61.020], ["M9", 141.483, 111.020],
    ["M9", 142.594, 11.020], ["M9", 142.594, 61.020], ["M9", 142.594, 111.020],
    ["M9", 143.705, 11.020], ["M9", 143.705, 61.020], ["M9", 143.705, 111.020],
    ["M9", 144.816, 11.020], ["M9", 144.816, 61.020], ["M9", 144.816, 111.020],
    ["M9", 145.927, 11.020], ["M9", 145.927, 61.020], ["M9", 145.927, 111.020],
    ["M9", 147.038, 11.020], ["M9", 147.038, 61.020], ["M9", 147.038, 111.020],
    ["M9", 148.149, 11.020], ["M9", 148.149, 61.020], ["M9", 148.149, 111.020],
    ["M9", 149.260, 11.020], ["M9", 149.260, 61.020], ["M9", 149.260, 111.020],
    ["M9", 150.371, 11.020], ["M9", 150.371, 61.020], ["M9", 150.371, 111.020],
    ["M9", 151.482, 11.020], ["M9", 151.482, 61.020], ["M9", 151.482, 111.020],
    ["M9", 152.593, 11.020], ["M9", 152.593, 61.020], ["M9", 152.593, 111.020],
    ["M9", 153.704, 11.020], ["M9", 153.704, 61.020], ["M9", 153.704, 111.020],
    ["M9", 154.815, 11.020], ["M9", 154.815, 61.020], ["M9", 154.815, 111.020],
    ["M9", 189.256, 11.020], ["M9", 189.256, 61.020], ["M9", 189.256, 111.020],
    ["M9", 190.367, 11.020], ["M9", 190.367, 61.020], ["M9", 190.367, 111.020],
    ["M9", 191.478, 11.020], ["M9", 191.478, 61.020], ["M9", 191.478, 111.020],
    ["M9", 192.589, 11.020], ["M9", 192.589, 61.020], ["M9", 192.589, 111.020],
    ["M9", 193.700, 11.020], ["M9", 193.700, 61.020], ["M9", 193.700, 111.020],
    ["M9", 194.811, 11.020], ["M9", 194.811, 61.020], ["M9", 194.811, 111.020],
    ["M9", 195.922, 11.020], ["M9", 195.922, 61.020], ["M9", 195.922, 111.020],
    ["M9", 197.033, 11.020], ["M9", 197.033, 61.020], ["M9", 197.033, 111.020],
    ["M9", 198.144, 11.020], ["M9", 198.144, 61.020], ["M9", 198.144, 111.020],
    ["M9", 199.255, 11.020], ["M9", 199.255, 61.020], ["M9", 199.255, 111.020],
    ["M9", 200.366, 11.020], ["M9", 200.366, 61.020], ["M9", 200.366, 111.020],
    ["M9", 201.477, 11.020], ["M9", 201.477, 61.020], ["M9", 201.477, 111.020],
    ["M9", 202.588, 11.020], ["M9", 202.588, 61.020], ["M9", 202.588, 111.020],
    ["M9", 203.699, 11.020], ["M9", 203.699, 61.020], ["M9", 203.699, 111.020],
    ["M9", 204.810, 11.020], ["M9", 204.810, 61.020], ["M9", 204.810, 111.020],
]

# The specification's 2 % of static drop per rail is shared with the
# texture unit, whose grid and bumps add their own drop: the block keeps
# to 1.0 % and leaves 1.0 % to the texture unit (Chroma sampler
# specification, section 10).
[[goal]]
figure = "ir_drop_pct"
max    = 1.0

# Macros ---------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# Hand-off views -------------------------------------------------------

# make views builds them into build/eco2/views, and make views-commit
# copies the small text views into views/eco2/.
[[rebuilt]]
committed = "views/eco2/*.lef"
built     = "build/eco2/views/*.lef"

# macro placement, pin order, scan chains and spare cells
[[rebuilt]]
committed = "views/eco2/*.txt"
built     = "build/eco2/views/*.txt"

# Frozen base ------------------------------------------------------------

# The ECO starts from the routed release 1.4 layout, rebuilt by make,
# and changes only wires and vias: every cell of the base layers, fill
# included, stays as it was.
[frozen]
start = "build/layout/final.def"
keep  = ["base_layers", "ports", "pins", "pin_order", "outline"]

# The ECO's own bounds: no cell added, removed, moved or resized, and
# the nets whose wires it changes.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 50
