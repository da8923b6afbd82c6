# ----------------------------------------------------------------------
# chroma_sampler.toml  sign-off configuration of the chroma sampler
# ----------------------------------------------------------------------

include = "signoff/chroma_sampler.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/chroma_sampler.v"
def   = "build/layout/final.def"
gds   = "build/layout/final.gds"

# Modes ----------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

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
# scripts/power_sources.py writes these points from the layout's DEF.
[power]
workload = "test=workload,seed=2"
corner   = "TT"
sources.VDD = [
    ["M9", 16.910, 36.020], ["M9", 16.910, 86.020], ["M9", 22.310, 36.020],
    ["M9", 22.310, 86.020], ["M9", 27.710, 36.020], ["M9", 27.710, 86.020],
    ["M9", 65.510, 36.020], ["M9", 65.510, 86.020], ["M9", 70.910, 36.020],
    ["M9", 70.910, 86.020], ["M9", 76.310, 36.020], ["M9", 76.310, 86.020],
    ["M9", 114.110, 36.020], ["M9", 114.110, 86.020], ["M9", 119.510, 36.020],
    ["M9", 119.510, 86.020], ["M9", 124.910, 36.020], ["M9", 124.910, 86.020],
    ["M9", 168.110, 36.020], ["M9", 168.110, 86.020], ["M9", 173.510, 36.020],
    ["M9", 173.510, 86.020], ["M9", 178.910, 36.020], ["M9", 178.910, 86.020],
    ["M9", 216.710, 36.020], ["M9", 216.710, 86.020], ["M9", 222.110, 36.020],
    ["M9", 222.110, 86.020], ["M9", 227.510, 36.020], ["M9", 227.510, 86.020],
]
sources.VSS = [
    ["M9", 41.310, 11.020], ["M9", 41.310, 61.020], ["M9", 41.310, 111.020],
    ["M9", 46.710, 11.020], ["M9", 46.710, 61.020], ["M9", 46.710, 111.020],
    ["M9", 52.110, 11.020], ["M9", 52.110, 61.020], ["M9", 52.110, 111.020],
    ["M9", 89.910, 11.020], ["M9", 89.910, 61.020], ["M9", 89.910, 111.020],
    ["M9", 95.310, 11.020], ["M9", 95.310, 61.020], ["M9", 95.310, 111.020],
    ["M9", 100.710, 11.020], ["M9", 100.710, 61.020], ["M9", 100.710, 111.020],
    ["M9", 143.910, 11.020], ["M9", 143.910, 61.020], ["M9", 143.910, 111.020],
    ["M9", 149.310, 11.020], ["M9", 149.310, 61.020], ["M9", 149.310, 111.020],
    ["M9", 154.710, 11.020], ["M9", 154.710, 61.020], ["M9", 154.710, 111.020],
    ["M9", 192.510, 11.020], ["M9", 192.510, 61.020], ["M9", 192.510, 111.020],
    ["M9", 197.910, 11.020], ["M9", 197.910, 61.020], ["M9", 197.910, 111.020],
    ["M9", 203.310, 11.020], ["M9", 203.310, 61.020], ["M9", 203.310, 111.020],
]

# Macros ---------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# Hand-off views -------------------------------------------------------

# make views builds them into build/views, and make views-commit copies
# the small text views into views/. GDS, netlist and parasitics are not
# committed.
[[rebuilt]]
committed = "views/*.lef"
built     = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built     = "build/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built     = "build/views/*.sdc"

# macro placement, pin order and scan chains
[[rebuilt]]
committed = "views/*.txt"
built     = "build/views/*.txt"
