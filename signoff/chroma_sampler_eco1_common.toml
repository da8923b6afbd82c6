# ----------------------------------------------------------------------
# chroma_sampler_eco1_common.toml  sign-off settings of ECO 1 in both grades
# ----------------------------------------------------------------------

# The ECO layout serves both grades. Its netlist is compared with the
# patched RTL resynthesized; crossings, allowances, scan insertion, feed
# points and macros are those of release 1.2.

[files]
synth = "build/eco1/synth/chroma_sampler.v"
def   = "build/eco1/layout/final.def"
gds   = "build/eco1/layout/final.gds"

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
    ["M9", 14.251, 36.020], ["M9", 14.251, 86.020], ["M9", 15.361, 36.020],
    ["M9", 15.361, 86.020], ["M9", 16.471, 36.020], ["M9", 16.471, 86.020],
    ["M9", 17.581, 36.020], ["M9", 17.581, 86.020], ["M9", 18.691, 36.020],
    ["M9", 18.691, 86.020], ["M9", 19.801, 36.020], ["M9", 19.801, 86.020],
    ["M9", 20.911, 36.020], ["M9", 20.911, 86.020], ["M9", 22.021, 36.020],
    ["M9", 22.021, 86.020], ["M9", 23.131, 36.020], ["M9", 23.131, 86.020],
    ["M9", 24.241, 36.020], ["M9", 24.241, 86.020], ["M9", 25.351, 36.020],
    ["M9", 25.351, 86.020], ["M9", 26.461, 36.020], ["M9", 26.461, 86.020],
    ["M9", 27.571, 36.020], ["M9", 27.571, 86.020], ["M9", 28.681, 36.020],
    ["M9", 28.681, 86.020], ["M9", 29.791, 36.020], ["M9", 29.791, 86.020],
    ["M9", 64.201, 36.020], ["M9", 64.201, 86.020], ["M9", 65.311, 36.020],
    ["M9", 65.311, 86.020], ["M9", 66.421, 36.020], ["M9", 66.421, 86.020],
    ["M9", 67.531, 36.020], ["M9", 67.531, 86.020], ["M9", 68.641, 36.020],
    ["M9", 68.641, 86.020], ["M9", 69.751, 36.020], ["M9", 69.751, 86.020],
    ["M9", 70.861, 36.020], ["M9", 70.861, 86.020], ["M9", 71.971, 36.020],
    ["M9", 71.971, 86.020], ["M9", 73.081, 36.020], ["M9", 73.081, 86.020],
    ["M9", 74.191, 36.020], ["M9", 74.191, 86.020], ["M9", 75.301, 36.020],
    ["M9", 75.301, 86.020], ["M9", 76.411, 36.020], ["M9", 76.411, 86.020],
    ["M9", 77.521, 36.020], ["M9", 77.521, 86.020], ["M9", 78.631, 36.020],
    ["M9", 78.631, 86.020], ["M9", 79.741, 36.020], ["M9", 79.741, 86.020],
    ["M9", 114.151, 36.020], ["M9", 114.151, 86.020], ["M9", 115.261, 36.020],
    ["M9", 115.261, 86.020], ["M9", 116.371, 36.020], ["M9", 116.371, 86.020],
    ["M9", 117.481, 36.020], ["M9", 117.481, 86.020], ["M9", 118.591, 36.020],
    ["M9", 118.591, 86.020], ["M9", 119.701, 36.020], ["M9", 119.701, 86.020],
    ["M9", 120.811, 36.020], ["M9", 120.811, 86.020], ["M9", 121.921, 36.020],
    ["M9", 121.921, 86.020], ["M9", 123.031, 36.020], ["M9", 123.031, 86.020],
    ["M9", 124.141, 36.020], ["M9", 124.141, 86.020], ["M9", 125.251, 36.020],
    ["M9", 125.251, 86.020], ["M9", 126.361, 36.020], ["M9", 126.361, 86.020],
    ["M9", 127.471, 36.020], ["M9", 127.471, 86.020], ["M9", 128.581, 36.020],
    ["M9", 128.581, 86.020], ["M9", 129.691, 36.020], ["M9", 129.691, 86.020],
    ["M9", 164.101, 36.020], ["M9", 164.101, 86.020], ["M9", 165.211, 36.020],
    ["M9", 165.211, 86.020], ["M9", 166.321, 36.020], ["M9", 166.321, 86.020],
    ["M9", 167.431, 36.020], ["M9", 167.431, 86.020], ["M9", 168.541, 36.020],
    ["M9", 168.541, 86.020], ["M9", 169.651, 36.020], ["M9", 169.651, 86.020],
    ["M9", 170.761, 36.020], ["M9", 170.761, 86.020], ["M9", 171.871, 36.020],
    ["M9", 171.871, 86.020], ["M9", 172.981, 36.020], ["M9", 172.981, 86.020],
    ["M9", 174.091, 36.020], ["M9", 174.091, 86.020], ["M9", 175.201, 36.020],
    ["M9", 175.201, 86.020], ["M9", 176.311, 36.020], ["M9", 176.311, 86.020],
    ["M9", 177.421, 36.020], ["M9", 177.421, 86.020], ["M9", 178.531, 36.020],
    ["M9", 178.531, 86.020], ["M9", 179.641, 36.020], ["M9", 179.641, 86.020],
    ["M9", 214.051, 36.020], ["M9", 214.051, 86.020], ["M9", 215.161, 36.020],
    ["M9", 215.161, 86.020], ["M9", 216.271, 36.020], ["M9", 216.271, 86.020],
    ["M9", 217.381, 36.020], ["M9", 217.381, 86.020], ["M9", 218.491, 36.020],
    ["M9", 218.491, 86.020], ["M9", 219.601, 36.020], ["M9", 219.601, 86.020],
    ["M9", 220.711, 36.020], ["M9", 220.711, 86.020], ["M9", 221.821, 36.020],
    ["M9", 221.821, 86.020], ["M9", 222.931, 36.020], ["M9", 222.931, 86.020],
    ["M9", 224.041, 36.020], ["M9", 224.041, 86.020], ["M9", 225.151, 36.020],
    ["M9", 225.151, 86.020], ["M9", 226.261, 36.020], ["M9", 226.261, 86.020],
    ["M9", 227.371, 36.020], ["M9", 227.371, 86.020], ["M9", 228.481, 36.020],
    ["M9", 228.481, 86.020], ["M9", 229.591, 36.020], ["M9", 229.591, 86.020],
]
sources.VSS = [
    ["M9", 39.226, 11.020], ["M9", 39.226, 61.020], ["M9", 39.226, 111.020],
    ["M9", 40.336, 11.020], ["M9", 40.336, 61.020], ["M9", 40.336, 111.020],
    ["M9", 41.446, 11.020], ["M9", 41.446, 61.020], ["M9", 41.446, 111.020],
    ["M9", 42.556, 11.020], ["M9", 42.556, 61.020], ["M9", 42.556, 111.020],
    ["M9", 43.666, 11.020], ["M9", 43.666, 61.020], ["M9", 43.666, 111.020],
    ["M9", 44.776, 11.020], ["M9", 44.776, 61.020], ["M9", 44.776, 111.020],
    ["M9", 45.886, 11.020], ["M9", 45.886, 61.020], ["M9", 45.886, 111.020],
    ["M9", 46.996, 11.020], ["M9", 46.996, 61.020], ["M9", 46.996, 111.020],
    ["M9", 48.106, 11.020], ["M9", 48.106, 61.020], ["M9", 48.106, 111.020],
    ["M9", 49.216, 11.020], ["M9", 49.216, 61.020], ["M9", 49.216, 111.020],
    ["M9", 50.326, 11.020], ["M9", 50.326, 61.020], ["M9", 50.326, 111.020],
    ["M9", 51.436, 11.020], ["M9", 51.436, 61.020], ["M9", 51.436, 111.020],
    ["M9", 52.546, 11.020], ["M9", 52.546, 61.020], ["M9", 52.546, 111.020],
    ["M9", 53.656, 11.020], ["M9", 53.656, 61.020], ["M9", 53.656, 111.020],
    ["M9", 54.766, 11.020], ["M9", 54.766, 61.020], ["M9", 54.766, 111.020],
    ["M9", 89.176, 11.020], ["M9", 89.176, 61.020], ["M9", 89.176, 111.020],
    ["M9", 90.286, 11.020], ["M9", 90.286, 61.020], ["M9", 90.286, 111.020],
    ["M9", 91.396, 11.020], ["M9", 91.396, 61.020], ["M9", 91.396, 111.020],
    ["M9", 92.506, 11.020], ["M9", 92.506, 61.020], ["M9", 92.506, 111.020],
    ["M9", 93.616, 11.020], ["M9", 93.616, 61.020], ["M9", 93.616, 111.020],
    ["M9", 94.726, 11.020], ["M9", 94.726, 61.020], ["M9", 94.726, 111.020],
    ["M9", 95.836, 11.020], ["M9", 95.836, 61.020], ["M9", 95.836, 111.020],
    ["M9", 96.946, 11.020], ["M9", 96.946, 61.020], ["M9", 96.946, 111.020],
    ["M9", 98.056, 11.020], ["M9", 98.056, 61.020], ["M9", 98.056, 111.020],
    ["M9", 99.166, 11.020], ["M9", 99.166, 61.020], ["M9", 99.166, 111.020],
    ["M9", 100.276, 11.020], ["M9", 100.276, 61.020], ["M9", 100.276, 111.020],
    ["M9", 101.386, 11.020], ["M9", 101.386, 61.020], ["M9", 101.386, 111.020],
    ["M9", 102.496, 11.020], ["M9", 102.496, 61.020], ["M9", 102.496, 111.020],
    ["M9", 103.606, 11.020], ["M9", 103.606, 61.020], ["M9", 103.606, 111.020],
    ["M9", 104.716, 11.020], ["M9", 104.716, 61.020], ["M9", 104.716, 111.020],
    ["M9", 139.126, 11.020], ["M9", 139.126, 61.020], ["M9", 139.126, 111.020],
    ["M9", 140.236, 11.020], ["M9", 140.236, 61.020], ["M9", 140.236, 111.020],
    ["M9", 141.346, 11.020], ["M9", 141.346, 61.020], ["M9", 141.346, 111.020],
    ["M9", 142.456, 11.020], ["M9", 142.456, 61.020], ["M9", 142.456, 111.020],
    ["M9", 143.566, 11.020], ["M9", 143.566, 61.020], ["M9", 143.566, 111.020],
    ["M9", 144.676, 11.020], ["M9", 144.676, 61.020], ["M9", 144.676, 111.020],
    ["M9", 145.786, 11.020], ["M9", 145.786, 61.020], ["M9", 145.786, 111.020],
    ["M9", 146.896, 11.020], ["M9", 146.896, 61.020], ["M9", 146.896, 111.020],
    ["M9", 148.006, 11.020], ["M9", 148.006, 61.020], ["M9", 148.006, 111.020],
    ["M9", 149.116, 11.020], ["M9", 149.116, 61.020], ["M9", 149.116, 111.020],
    ["M9", 150.226, 11.020], ["M9", 150.226, 61.020], ["M9", 150.226, 111.020],
    ["M9", 151.336, 11.020], ["M9", 151.336, 61.020], ["M9", 151.336, 111.020],
    ["M9", 152.446, 11.020], ["M9", 152.446, 61.020], ["M9", 152.446, 111.020],
    ["M9", 153.556, 11.020], ["M9", 153.556, 61.020], ["M9", 153.556, 111.020],
    ["M9", 154.666, 11.020], ["M9", 154.666, 61.020], ["M9", 154.666, 111.020],
    ["M9", 189.076, 11.020], ["M9", 189.076, 61.020], ["M9", 189.076, 111.020],
    ["M9", 190.186, 11.020], ["M9", 190.186, 61.020], ["M9", 190.186, 111.020],
    ["M9", 191.296, 11.020], ["M9", 191.296, 61.020], ["M9", 191.296, 111.020],
    ["M9", 192.406, 11.020], ["M9", 192.406, 61.020], ["M9", 192.406, 111.020],
    ["M9", 193.516, 11.020], ["M9", 193.516, 61.020], ["M9", 193.516, 111.020],
    ["M9", 194.626, 11.020], ["M9", 194.626, 61.020], ["M9", 194.626, 111.020],
    ["M9", 195.736, 11.020], ["M9", 195.736, 61.020], ["M9", 195.736, 111.020],
    ["M9", 196.846, 11.020], ["M9", 196.846, 61.020], ["M9", 196.846, 111.020],
    ["M9", 197.956, 11.020], ["M9", 197.956, 61.020], ["M9", 197.956, 111.020],
    ["M9", 199.066, 11.020], ["M9", 199.066, 61.020], ["M9", 199.066, 111.020],
    ["M9", 200.176, 11.020], ["M9", 200.176, 61.020], ["M9", 200.176, 111.020],
    ["M9", 201.286, 11.020], ["M9", 201.286, 61.020], ["M9", 201.286, 111.020],
    ["M9", 202.396, 11.020], ["M9", 202.396, 61.020], ["M9", 202.396, 111.020],
    ["M9", 203.506, 11.020], ["M9", 203.506, 61.020], ["M9", 203.506, 111.020],
    ["M9", 204.616, 11.020], ["M9", 204.616, 61.020], ["M9", 204.616, 111.020],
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

# make views builds them into build/eco1/views, and make views-commit
# copies the small text views into views/eco1/.
[[rebuilt]]
committed = "views/eco1/*.lef"
built     = "build/eco1/views/*.lef"

# macro placement, pin order and scan chains
[[rebuilt]]
committed = "views/eco1/*.txt"
built     = "build/eco1/views/*.txt"

# Frozen base ------------------------------------------------------------

# The ECO starts from the routed release 1.2 layout, rebuilt by make.
# The four tie cells that held result bit 31 low give way to the flag
# logic. The fillers at the sites that the new cells take are removed
# and the rows filled again by fillers of new names; the check counts
# no filler, and an exception that matches no change fails, so the
# fillers are not listed.
[frozen]
start  = "build/layout/final.def"
keep   = ["ports", "placement", "pins", "pin_order", "outline"]
except = ["g_lane[0].u_color_matrix.result[31]$_DFF_P__8445", "_090185_",
          "g_lane[2].u_color_matrix.result[31]$_DFF_P__8446",
          "g_lane[3].u_color_matrix.result[31]$_DFF_P__8447"]
reason = "the ties on D of result[31] of lanes 0 to 3 give way to the clip flag logic"

# The ECO's own bounds: the cells that it adds and removes, no start
# cell moved or resized, and the nets whose wires it changes.
[[goal]]
figure = "cells_added"
max    = 40

[[goal]]
figure = "cells_removed"
max    = 4

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 110
