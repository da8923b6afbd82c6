############################
Chroma sampler specification
############################

The chroma sampler is the bicubic YUV 4:2:0 chroma-upsampling stage of one
GPU texture unit. Each core cycle it takes one request for a luma quad,
reads a 4x4 chroma window from its texel store, filters Cb and Cr with
four-tap polyphase kernels for both row pairs of the quad and converts each
of the four pixels to RGB with a programmable matrix. It is implemented
flat on ASAP7 as the level ``chroma_sampler``. What is seen at its
ports is given in the Chroma sampler interface, and this document gives
the implementation. A second level, the two-lane derivative
``chroma_sampler_2lane``, builds the same units at LANES = 2 on an
outline of its own (section 18).


=================
1 Design summary
=================

The main figures of the block are given below.

=========================  =========================================================
Item                       Value
=========================  =========================================================
Core clock                 clk_core, 1.05 GHz (0.952 ns); grade 1.2 GHz (0.832 ns)
Fill clock                 clk_fill, 800 MHz (1.25 ns), asynchronous
Lanes                      LANES = 4 (one luma quad, two row pairs)
Latency                    12 core cycles, constant (limit 16)
Throughput                 4 pixels per cycle, 4.07 Gpixel/s peak (section 12)
Texel store                8 banks, 16 fakeram_256x64, 8,192 texels
Coefficient store          6 fakeram7_256x32
Size                       43,913 cells at synthesis, 52,631 placed (run 007)
Outline                    2:1, 244.08 x 122.04 um (section 9.1)
Modes                      func, shift
Spare cells                528 LVT cells in 44 clusters (section 16)
=========================  =========================================================

The RTL is frozen at commit 01a02c7. A later change of the RTL needs a
reason from a report, a review finding or a failing test, and is recorded
in the runs. Two changes of function have been made since, each first
as an ECO on a routed release and then folded into the sources. The
clip flag of release 1.3 in result bit 31 (section 5) was made as an ECO
of every layer (section 15) and folded in run 023. The clip flag mask of
release 1.5 (section 5) was made as a metal-only ECO on release 1.4
(section 17) and folded in run 029. The layout that this document
describes is revision C's (release 1.6), a new layout of that function
(runs 031 and 032).

The pipeline never stalls. Every stage advances every cycle, and a stage
without a pixel request is a bubble. Fill writes into the texel store use
store bubbles and table writes into the coefficient store use the slot of
their own packet, so neither store needs a second port.

LANES is a parameter of the top, 4 by default, and may be 2 or 4. At 2 a request is one row
pair on one luma row. At 4 it is the whole luma quad, two row pairs sharing
one window, each with its own vertical phase, vertical pass and vertical
coefficient macro, and four horizontal lanes, each with its own horizontal
coefficient macro and matrix. A value of 3 is not legal, because a third
pixel on one row never fits a 4-column window. The first synthesis is
counted at LANES = 2, and 4 is taken if that count falls below about
37,000 instances, where four lanes come nearer the planned 50,000. The
count came in well below that (section 13), so LANES = 4 is the value
of ``chroma_sampler``. The RTL loops over ROW_PAIRS = LANES / 2 row
pairs and LANES lanes. The derivative ``chroma_sampler_2lane`` builds
the units at LANES = 2 for SoCs that drive 8K60 panels (section 18).


========
2 Units
========

The units, their modules and their instances at the top are listed below.
Each module is one file.

==================  ===================  ===============================  ==================================================
Unit                Module               Instance                         Work
==================  ===================  ===============================  ==================================================
Request decoder     request_decoder      u_request_decoder                input register, decode, store and table addresses
Configuration       config_registers     u_config_registers               siting, matrix, offsets, clamp and clip mask
Fill FIFO           fill_fifo            u_fill_fifo                      8-word FIFO from clk_fill, flush handshake
Fill stager         fill_stager          u_fill_stager                    one staged line and its address
Texel store         texel_store          u_texel_store                    8 banks, address and read-data registers
Gather crossbar     gather_crossbar      u_gather_crossbar                column select per row bank, 16 taps
Coefficient store   coefficient_store    u_coefficient_store              vertical table per row pair, horizontal per lane
Vertical pass       vertical_filter      g_pair[p].u_vertical_filter      4 columns x (Cb, Cr) x 4 taps per row pair
Horizontal pass     horizontal_filter    g_lane[l].u_horizontal_filter    (Cb, Cr) x 4 taps per lane
Tap sum             tap_sum              u_tap_sum in each pass           four products into a sum and carry pair
Matrix              color_matrix         g_lane[l].u_color_matrix         3x3 multiply, offsets, clamp per lane
Reset sync          reset_sync           u_reset_core, u_reset_fill,      two-stage reset synchronizers
                                         u_reset_core_fill
Wrappers            sram_256x64,                                          kit macros, clock gate, synchronizer
                    sram_256x32,
                    clock_gate,
                    sync_cell
Package             chroma_sampler_pkg                                    LANES, ROW_PAIRS and field widths
==================  ===================  ===============================  ==================================================

Row pair p is 0 or 1 and lane l is 0 to 3. Lanes 0 and 1 belong to row
pair 0, and lanes 2 and 3 to row pair 1. The macros sit inside the
wrappers as ``u_ram``. The texel store banks are
``u_texel_store/g_bank[b].u_lo`` and ``.u_hi`` for b = {row bank, parity}
= 0 to 7. The tables are ``u_coefficient_store/g_pair[p].u_vertical`` and
``u_coefficient_store/g_lane[l].u_horizontal``. The flow scripts find the
macros by these names.


===========
3 Pipeline
===========

The stages are listed below with the place where each sits in the
floorplan. A request sampled at edge n loads the S0 register at n, and
stage Sk ends with the edge n+k, so the result register loads at n+11 and
the return path samples it at n+12.

=====  ==============================================================  ==================================
Stage  Work                                                            Placed in
=====  ==============================================================  ==================================
S0     request input register                                          west edge
S1     decode, siting write, store and table addresses, fill slot      west end of the middle band
S2     texel read or staged line write, falling-edge macro clock       bank channels
S3     column select in each row bank                                  middle band beside each row bank
S4     transport east, vertical coefficient reads or table writes      middle band
S5     vertical products of both row pairs                             middle band, eastern half
S6     vertical sums, horizontal coefficient reads or table writes     middle band, eastern half
S7     horizontal products                                             east region
S8     horizontal sums and rounding                                    east region
S9     chroma and luma differences, matrix products, matrix write      east region
S10    matrix sums, output offsets, clamp and clip of each channel     east region
S11    result register with the masked clip flag of each lane          east edge
=====  ==============================================================  ==================================

The latency is 12 core cycles. The limit is 16, and the 4 cycles between
are a reserve for transport stages that placement may show are needed.
Taking any of them changes the constant that the neighbouring luma and
blend units are built around.

A configuration packet travels down the pipeline like a pixel request and
writes each piece of state at the stage that reads it. The siting
registers are written at the end of S1, the vertical tables at S4, the
horizontal tables at S6, and the matrix, offsets, clamp and clip flag
mask at the end of S9. The matrix state is read only at S9 and S10. The
mask is read at S11 through a copy that follows it one edge later, so it
reaches the same requests as the clamp (section 5). Every request
before a packet therefore sees the old state and every request after it
the new state, with no drain. Every macro read is registered before any
arithmetic uses it.

The critical stages are the multiplier stages S5, S7 and S9, each of
which is followed by a stage for the sums, and the transport at S4 from
the western row banks to the vertical passes, which must cover under
120 um in one cycle.


===========
4 Memories
===========

4.1 Macros
----------

The block contains the macros below.

=======================  ===============  ============  =====  ================================================
Use                      Macro            Size (um)     Count  Instance
=======================  ===============  ============  =====  ================================================
Texel store, word[63:0]  fakeram_256x64   16.72 x 42.0  8      u_texel_store/g_bank[b].u_lo/u_ram
Texel store, [127:64]    fakeram_256x64   16.72 x 42.0  8      u_texel_store/g_bank[b].u_hi/u_ram
Vertical tables          fakeram7_256x32  8.36 x 42.0   2      u_coefficient_store/g_pair[p].u_vertical/u_ram
Horizontal tables        fakeram7_256x32  8.36 x 42.0   4      u_coefficient_store/g_lane[l].u_horizontal/u_ram
=======================  ===============  ============  =====  ================================================

The count is 22 against the limit of 24. The macros' Liberty is typical
only, so every macro figure in this document is an estimate. Timing
derates the macros' cell delays by 10 %, which gives a clock-to-output
of 240 ps. The derate does not reach the setup and hold checks, which
the timer takes at 50 ps; the hold margins below take 55 ps, the
typical figure plus 10 %, to stay on the safe side.


4.2 Rebanked texel store
------------------------

Each texel bank was planned on one ``fakeram_256x128``, which the memory
release withdraws. Each bank is now two ``fakeram_256x64`` that share
address, chip enable and write enable. The low macro holds word[63:0]
(texels 0 and 1) and the high macro word[127:64] (texels 2 and 3). The
word is stored as it is filled, so a fill needs no repacking, and only the
10 significant bits of each 16-bit container are wired to the crossbar
(40 of the 64 read bits of each macro). The capacity (8 banks x 256 words
x 4 = 8,192 texels), the fill width (128 bits, one word per bank in each
line), the read width (32 texels of 20 bits, 640 bits), the one-cycle
texel read at S2 and the latency are unchanged.

The build makes a run-time copy of the kit's macro set outside the
repository without ``fakeram_256x128``, reads only that copy, and fails if
any instance of ``fakeram_256x128`` remains in the netlist.


4.3 Store organization and gather
---------------------------------

The store is 64 rows by 128 columns of texels and wraps in both
directions. Bank = {row[1:0], word[0]} and in-bank address =
{row[5:2], word[4:1]}. A window at (r, c) reads rows r to r+3, one from
each row bank, and words c[6:2] and c[6:2]+1, one from each parity. All 8
banks are read for every pixel request, at the in-bank address that each
bank's row and word give. Both row pairs of a request filter the same
window, so the store is read once for all four pixels.

The gather crossbar is split by row bank to keep the 640 read bits local.
Each row bank's four macros feed a column select beside them at S3, where
tap k is texel (c+k) mod 4 of the parity that holds column c+k. Each
texel bit then reaches at most 4 tap selectors. Rows leave the crossbar in
bank order, not window order, so the four vertical taps of each row pair
are rotated by r[1:0] at the start of S5 to match. That moves 64
coefficient bits in place of 320 texel bits.


4.4 Fill path
-------------

The fill FIFO holds 8 entries of 139 bits (128 data, 11 address). Its write
side runs on ``clk_fill`` and its read side on ``clk_core``, with Gray
pointers of 4 bits passed through ``sync_cell`` in each direction. The
entries capture ``fill_data`` and ``fill_addr`` straight from the pins
and are therefore port registers, so they use load enables rather than a
clock gate. The read side selects an entry through a mux driven by the
read pointer.

The stager holds one line, 8 staging words of 128 bits with the line
address and a word count. The core side moves one FIFO word per cycle
into the staging word of its bank while the count is below 8. The line
address is the in-bank address of the 8th word. The staging words drive
the write-data pins of the macros directly and serve as their write-data
registers.

A complete line is written by the first store bubble that reaches S1.
For a bubble sampled at edge n, the bank address, chip enable and write
enable registers of all 16 macros load at n+1, the macros write on the
falling edge between n+1 and n+2, and the count clears at n+1. The
staging words must hold through that falling edge, so the next line's
first word loads at n+2 at the earliest. Because a line is one 4-row by
8-texel block with one word for each bank, every writing bubble fills all
8 banks.


=============
5 Arithmetic
=============

The arithmetic is defined bit-exactly in the Chroma sampler interface,
section 5. The datapath below implements it with the widths derived here.
Rounding is an add of half the divisor followed by an arithmetic shift
right.

Each vertical pass multiplies signed 8-bit taps by unsigned 10-bit texels.
With taps of -128 to 127 a product lies in -130,944 to 129,921 (18 bits
signed), and a sum of four lies in -523,776 to 519,684. That fits 20 bits
signed (-524,288 to 524,287) with the rounding constant of 32 added, so
the accumulator is 20 bits. Each horizontal pass has the same operand
ranges, because V_p is clamped to 0 to 1023.

The matrix takes differences of two unsigned 10-bit values, which lie in
-1023 to 1023 (11 bits signed). A product with a 14-bit coefficient has a
magnitude of at most 8,192 x 1,023 = 8,380,416, below 2^23, and a sum of
three at most 25,141,248, below 2^25. After rounding by 1024 and a shift
of 11 the value is at most 12,276 in magnitude, and the 11-bit output
offset brings it to the range -13,300 to 13,299, which fits 15 bits signed
before the clamp.

The stages, their operations and their widths are listed below.

=====  ==================================================================  ==========================
Stage  Operation                                                           Width
=====  ==================================================================  ==========================
S5     x_p[j][k] = vt_p[j] * T[j][k], 64 products (2 pairs x 4 x 2 x 4)    8 x 10 bits to 18 signed
S6     V_p[k] = clamp((sum_j x_p[j][k] + 32) >>> 6, 0, 1023)               20-bit sum, 10-bit result
S7     y_l[k] = ht_l[k] * V_p[k] with p = l / 2, 8 products per lane       8 x 10 bits to 18 signed
S8     H_l = clamp((sum_k y_l[k] + 32) >>> 6, 0, 1023)                     20-bit sum, 10-bit result
S9     Yp, Bp, Rp, then m[ch][i] times each, 9 products per lane           14 x 11 bits to 24 signed
S10    v = ((sum_i + 1024) >>> 11) + offset[ch], then clamp                26-bit sum, 10-bit result
S10    clip[ch] = (v < clamp low) or (v > clamp high)                      1 bit per channel
S11    lane fields, flag = (clip[0] or clip[1] or clip[2]) and not mask,   32 bits per lane
       0 for a lane that is not enabled
=====  ==================================================================  ==========================

Lanes 0 and 1 take V_0 and lanes 2 and 3 take V_1. The products may leave
S5, S7 and S9 in carry-save form, with the final additions at the
following stage.

The clip flag of each lane is taken from the two strict compares that
select the channel register's value in S10. It can't be rebuilt in S11
from the registered channel, because a value equal to a bound is not
limited and yet gives the same channel value as one beyond it. Each
channel ch (0 R, 1 G, 2 B) holds the OR of its two compares in a clip
register of its own beside its channel register, and S11 loads result
bit 31 with the OR of the lane's three clip registers under the same
condition as bit 30, a pixel request with the lane enabled. A lane that
is not enabled and a slot without a pixel request therefore read 0 in
bit 31. The three channels of a lane lie up to 93 um apart along the
east edge, so the OR is left to S11, which has a whole cycle to cross
the lane (section 15.3). The registers of the flag are listed below.

==========================================  =====  =====  =================================  =================
Register                                    Count  Stage  Clock                              Reset
==========================================  =====  =====  =================================  =================
``g_lane[l].u_color_matrix.clip_flag[ch]``  12     S10    sum gate of the matrix, with the   held
                                                          channel registers
``g_lane[l].u_color_matrix.result[31]``     4      S11    ``clk_core``, not gated            0 at the 3rd edge
==========================================  =====  =====  =================================  =================

The clip registers are not reset. S11 reads them only for the pixel
request that loaded them in the cycle before, so a value held through a
reset never reaches a port.

The clip flag mask holds bit 31 of every lane at 0 while it is 1, for
surfaces whose clipped pixels the display path does not count. It is
written by the clip control packet, target 5, from request bit 5
(Chroma sampler interface, sections 2.2 and 4). The mask is a
configuration register, ``clip_mask`` in ``config_registers``, written
at the end of S9 from the S8 payload register when ``packet_valid[8]``
is set and bits [4:2] are 5, as the offsets and the clamp are written.
A copy, ``clip_mask_s11``, loads the mask at every edge, and S11 loads
result bit 31 with the OR of the lane's three clip registers ANDed with
the complement of the copy. With the mask at 0, bit 31 is the clip flag
above. With it at 1, bit 31 of every lane reads 0, and bits 0 to 30 do
not change. The registers of the mask are listed below.

========================================  ==================================  ========================  =================
Register                                  Loads                               Clock                     Reset
========================================  ==================================  ========================  =================
``u_config_registers.clip_mask``          at the end of S9 of a clip control  ``clk_core``, not gated,  0 at the 3rd edge
                                          packet                              with a load enable
``u_config_registers.clip_mask_s11``      at every edge                       ``clk_core``, not gated   none, 0 one edge
                                                                                                        after the mask
========================================  ==================================  ========================  =================

No clock gate opens on a clip control packet alone, so the mask holds
its value through its own load enable on the ungated clock. The copy is
not reset. It is 0 from the 4th edge after the pin falls, and bit 31
reads it only for a pixel request, the first of which reaches S11
eleven edges after the reset ends.

The copy is needed because the clamp acts in a request's S10 while bit
31 loads at the end of S11. For a clip control packet sampled at edge
n the mask loads at n+9, the edge at which an offsets-and-clamp packet
writes the clamp. A request sampled at edge m uses the clamp between
edges m+9 and m+10 and loads bit 31 at m+11, and between m+10 and m+11
the copy holds the mask of m+9 to m+10. Bit 31 of every request
therefore sees the mask that was in place while its own clamp acted,
as traced below for the two requests next to the packet.

==================  ====================  ===============  ====================  =========
Request sampled at  S10, clamp and clip   Bit 31 loads at  Copy holds the mask   Mask seen
                    registers                              of edges
==================  ====================  ===============  ====================  =========
n-1                 n+8 to n+9            n+10             n+8 to n+9            old
n+1                 n+10 to n+11          n+12             n+10 to n+11          new
==================  ====================  ===============  ====================  =========

Without the copy, the request sampled at n-1 would load bit 31 at n+10
from the mask written at n+9, one request early. A second clip control
packet in the next cycle writes the mask at n+10, and the later packet
wins, as for every configuration register. A packet that reaches S9
before the core reset's 3rd edge is written and then cleared, and one
in flight at that edge is lost with the valid bits (Chroma sampler
interface, section 7.2). The testbench checks bit 31 under the mask in
its config and reset_core runs and in the clip and config vectors. A
clip control packet in flight when a core reset starts is covered by
random traffic only.


=========================
6 Clocks and port timing
=========================

6.1 Clocks
----------

The clocks are defined as below. The SDC clock names equal the port names.

========  ========================  =============  =================  ================
Clock     Period, func              Period, shift  Setup uncertainty  Hold uncertainty
========  ========================  =============  =================  ================
clk_core  0.952 ns (1.05 GHz)       10 ns          30 ps              8 ps
          0.832 ns (1.2 GHz grade)
clk_fill  1.25 ns (800 MHz)         10 ns          35 ps              8 ps
========  ========================  =============  =================  ================

Setup is checked at SS (0.63 V, 100 C) with OCV, and hold at SS and FF.
The two clocks are asynchronous and form separate clock groups. Every
crossing between them is bounded by a maximum delay of the shorter
period, in both directions. One period of the receiving clock would not
do, because the read pointer would then get 1.25 ns into ``clk_fill``
while it can change in every core cycle. The crossings and the reset pins
are listed below with their exceptions. Each crossing passes through
``sync_cell`` or is read behind a synchronized pointer.

==========================  ============  ========  ========  ==================================================
Path                        Direction     1.05 GHz  1.2 GHz   Reason
==========================  ============  ========  ========  ==================================================
FIFO Gray write pointer     fill to core  0.952 ns  0.832 ns  all bits must arrive before the pointer can change
                                                              again, so that one bit changes at a time
FIFO Gray read pointer      core to fill  0.952 ns  0.832 ns  as above
FIFO entries to stager      fill to core  0.952 ns  0.832 ns  an entry is written with the pointer, which
                                                              takes two core edges to pass the synchronizer
core_flush                  core to fill  0.952 ns  0.832 ns  single bit through a two-stage synchronizer
fill_request, fill_ack      fill to core  0.952 ns  0.832 ns  single bits through two-stage synchronizers
rst_core_n                  pin to both   0.952 ns  0.832 ns  asynchronous pin into u_reset_core and
                                                              u_reset_core_fill, kept within one period so
                                                              a pin driven from a register of the domain
                                                              meets the next edge
rst_fill_n                  pin to fill   1.25 ns   0.832 ns  asynchronous pin into u_reset_fill, as above
==========================  ============  ========  ========  ==================================================

The 1.2 GHz grade bounds ``rst_fill_n`` by the shorter period as well,
so that every path that leaves a clock or a reset pin of the block has
one bound in that grade. The wires are the same in both modes, so the
shift constraints keep the functional bounds of their grade. The
constraints take the core period and the bound of ``rst_fill_n`` from
the variables of each mode in the sign-off configuration
(``CORE_PERIOD_PS`` and ``FILL_RESET_BOUND_PS``), which make sets from
the grade for the flow and the project's own checks.


6.2 Port timing
---------------

The port budgets are given below. Each is counted from the mean clock
arrival at the block's registers, with a minimum delay of 0. Every
input is driven by ``BUFx4_ASAP7_75t_R`` and every output loads 5 fF.
The last column is what remains for the path inside the block at SS.

=================================  ========  ==================  ===============  ===============
Ports                              Clock     Budget              Inside, 1.05     Inside, 1.2 GHz
=================================  ========  ==================  ===============  ===============
req_valid, req_data                clk_core  input 430 ps        492 ps           372 ps
res_valid, res_data                clk_core  output 380 ps       542 ps           422 ps
fill_valid, fill_addr, fill_data   clk_fill  input 625 ps        590 ps           590 ps
fill_ready                         clk_fill  output 560 ps       655 ps           655 ps
scan_en, scan_in, scan_out         both      40 % of the period
=================================  ========  ==================  ===============  ===============

The budgets stay in picoseconds in the 1.2 GHz grade, so the request and
result paths lose the whole 120 ps of the shorter period inside the
block.

The mean arrival is taken at one register of the clock, the one whose
arrival lies nearest the mean of all the clock's registers at the
corner timed. Sign-off times each corner in a session of its own and so
takes a reference register at each corner. The layout flow times SS and
FF in one session, and the functional constraints then set every port
delay from two registers, as listed below. Before the clock tree is
built the clocks are ideal and the budgets count from the clock edge.

=========================  ==================================================
Delay                      Reference register in the flow's session
=========================  ==================================================
Maximum (setup)            the one nearest the mean at SS
Minimum of 0 (hold)        the one nearest the mean at SS, and with
                           ``-add_delay`` the one nearest the mean at FF
=========================  ==================================================

The timer takes the tighter of the two minimum delays, so port hold at
FF reads at least as tightly in the flow as in sign-off's session of FF
alone, and port setup at SS reads as in sign-off's session of SS. Until
revision B one register served both corners, and the flow could read
port hold a few picoseconds kinder than sign-off (run 024).

Every port register stays within 5 % of the core period (47 ps at
0.952 ns, 41.6 ps at 0.832 ns) of the mean arrival of its clock. The request and result registers are not gated.
The fill FIFO entries, which register the fill port, are gated one
entry at a time, and the fill tree balances their gates with the other
fill registers.


6.3 Falling-edge macro clock
----------------------------

Every macro is clocked on the falling edge of ``clk_core`` through an
inverter inside its wrapper. A read at stage Sk works as follows. The
address, chip enable and write enable registers load at the rising edge
that ends S(k-1), the macro samples them on the falling edge in the middle
of Sk, and the read-data register loads at the rising edge that ends Sk.
The texel read is therefore one cycle (S2), from the bank address register
through the macro to the read-data register. The coefficient reads work
the same way at S4 and S6.

Each half of the cycle has its own budget, derived below at SS for both
grades. The duty-cycle allowance is applied to every path between a
rising and a falling edge and is derived below the table. Into the macro
the budget is left for the register output and the wire, and out of the
macro for the wire, the select and the register setup.

===============================  ============  ============  ============  ============
Term                             Into macro    Out of macro  Into macro    Out of macro
                                 at 0.952 ns   at 0.952 ns   at 0.832 ns   at 0.832 ns
===============================  ============  ============  ============  ============
Half period                      476 ps        476 ps        416 ps        416 ps
Duty-cycle allowance             -53 ps        -53 ps        -48 ps        -48 ps
Setup uncertainty                -30 ps        -30 ps        -30 ps        -30 ps
Macro setup                      -50 ps                      -50 ps
Macro clock-to-output (derated)                -240 ps                     -240 ps
Macro clock lead                 -40 ps        +40 ps        -40 ps        +40 ps
Left                             303 ps        193 ps        248 ps        138 ps
===============================  ============  ============  ============  ============

The constraints of both modes apply the allowance as clock uncertainty
between the two edges of ``clk_core``, on top of the plain figures. In
the functional mode the grade sets it through the mode variable
``DUTY_ALLOWANCE_PS``: 53 ps at 1.05 GHz (83 ps for setup, 61 ps for
hold) and 48 ps at 1.2 GHz (78 and 56 ps). In the shift mode it is
505 ps at the 10 ns period, 5 % of the period plus the tree's part
rounded up.

The allowance has a part for the source and a part for the tree. The
source's part is the duty-cycle error of the clock at the pin, 5 % of
the period, which is 47.6 ps at 0.952 ns and 41.6 ps at 0.832 ns. The
tree's part does not scale with the period. The tree's own distortion at
a sink is the latency of the falling source edge less that of the rising
edge, and the clock tree check writes it for every ``clk_core`` sink.
It is listed below on the release 1.1 layout (run 014) and on the
release 1.2 layout (run 017).

======  ================  ================  ================  ================  ================  ================
Corner  Macro clock pins  Flip-flops        Wrapper inverter  Macro clock pins  Flip-flops        Wrapper inverter
        (release 1.1)     (release 1.1)     (release 1.1)     (release 1.2)     (release 1.2)     (release 1.2)
======  ================  ================  ================  ================  ================  ================
SS      16.1 to 21.3 ps   11.0 to 25.6 ps   2.3 to 4.3 ps     11.9 to 20.2 ps   9.8 to 22.7 ps    2.2 to 4.6 ps
TT      10.3 to 12.7 ps   7.6 to 12.9 ps    1.4 to 3.6 ps     8.8 to 12.3 ps    6.8 to 11.7 ps    1.4 to 4.0 ps
FF      6.5 to 8.9 ps     4.4 to 7.7 ps     1.1 to 3.3 ps     6.0 to 9.0 ps     4.5 to 8.1 ps     1.0 to 3.7 ps
======  ================  ================  ================  ================  ================  ================

The falling edge arrives later at every sink. The timer propagates each
edge through the tree with its own delays, so this distortion is inside
every half-cycle slack at each corner, where it adds 12 to 20 ps on
release 1.2 (16 to 21 ps on release 1.1) to the write half and takes
them from the read half. The allowance must cover
only what the timer does not see, which is a change of the distortion
under a skew between the N and P devices, a corner that the kit does not
model. Both edges pass one rising and one falling stage in every buffer,
so such a skew cancels within each buffer to first order. The one odd
stage is the wrapper inverter of each macro, whose share of the
distortion is at most 4.3 ps at SS on release 1.1 and 4.6 ps on release
1.2. The tree's part is taken as that share (estimate).

On release 1.2 the allowance is therefore 41.6 + 4.6 = 46.2 ps at
0.832 ns, and the 1.2 GHz grade keeps 48 ps. At 0.952 ns the same
derivation gives 47.6 + 4.6 = 52.2 ps, which the 1.05 GHz constraints
take as 53 ps from release 1.2 on. Release 1.1 held 48 ps, 3.9 ps short
by its own layout's 4.3 ps, which its 57.3 ps of setup slack at SS
covers (run 013); its configuration is left as released.

The address, enable and read-data registers of each texel macro sit in
its channel at the pin edge, so their wires are a few micrometres long.
The staging words reach the write-data pins from the middle band within
the first half.

The read half leaves far less room than the write half, and a vertical
table's read adds a rotation select (two cell levels) and a fan-out to
eight copies of each tap. The macros are therefore clocked ahead of the
registers that capture their read data, which the table counts as the
macro clock lead. The lead of a macro is the mean clock arrival at its
own read registers less the arrival at its clock pin, at SS.

The lead is set after the clock tree, on placement estimates at SS. Every
step and every trial is judged on both halves of the macro's paths, the
worst write into the macro and the worst read out of it, and the steps
run in the order below.

Before any lead is chosen, the LVT and RVT cells of a read half under
its acceptance of 25 ps (below), and of a write half under the larger
of that and its write floor (60 ps at the vertical tables), take their
SLVT twin, so that no lead is bought from a half that a threshold swap
would give back.

The sum of a macro's two halves does not depend on the lead. It rises
with the clock arrival at the macro's read registers less the arrival
at the register that launches its worst write, so a write register on
a late branch costs both halves. That register may therefore take its clock from a net
higher up its own clock chain, one net at a time. It never passes a
clock gate on its chain, so it stays behind the gates that it had, and
it never rises above the lowest net that it shares with the macro's
read registers. It climbs while its clock net stays within 47 ps and
its own input paths keep 25 ps, and it takes the net that gains the
write half most, by more than 1 ps. Only the register of the worst
write is moved for each macro. Trial F, which moved up to four
registers for each macro, ended row pair 0's table at 66.5 / 27.3 ps
(write / read) at the estimate and failed the ECO's hold floor (run
031).

Each macro's clock inverter then moves up the tree, one buffer at a
time and at most three times, while its lead is short of the aim. The
driver of the upper net is sized up to BUFx12 and then BUFx16f where
its slew passes 50 ps, and a step stands only where the macro ranks
better after it.

A macro that is still not accepted hangs its inverter on a tap net
through a lead buffer of its own. The taps are the two nets above the
inverter's driver and every ungated net from the lowest net common to
the worst write register and the read registers down to those
registers, so that the lead keeps the clock path that both halves
share. A net behind a clock gate is never a tap, because it would gate
the macro's clock. Each tap is first tried with a BUFx3 beside the
inverter. The three best taps are then tried on free legal sites at the
tap's driver, halfway to the inverter and beside it, each with BUFx2,
BUFx3, BUFx4 and BUFx6f. A trial whose tap net or buffer output net
passes 47 ps at the estimate, the 50 ps aim less 3 ps, is dropped.
After legalization a lead buffer whose input or output net passes
50 ps stops the stage.

A choice is accepted when both halves keep 25 ps at the estimate, the
floor of 20 ps that every half must keep after routing plus an
allowance of 5 ps for the routed wires. Among accepted choices a
vertical table prefers one whose write half reaches its aim of 60 ps,
and then the larger read half. Without such a choice it takes the
larger of its worse halves. Every other macro takes the lead nearest
its aim. Where no choice is accepted, the one with the larger worse
half is taken. The aims, the acceptance and the floor are listed
below.

=====================  ========  =========  ================  ================
Macros                 Lead aim  Write aim  Each half at the  Each half after
                                            estimate          routing
=====================  ========  =========  ================  ================
Vertical tables        55 ps     60 ps      25 ps             20 ps
Texel and horizontal   40 ps     none       25 ps             20 ps
=====================  ========  =========  ================  ================

The floor after routing, and 66 ps for the sum of row pair 0's two
halves (release 1.3's figure), are judged at 0.832 ns at SS on
sign-off's parasitics in both grades by the project's macro halves
check.

Both halves are held at the estimate because the routed halves move by
several picoseconds from it. Release 1.4 accepted a read half of 10 ps
there, and lane 3's table ended at 63.2 / 19.7 ps in run 025, while row
pair 1's vertical table moved from 30.4 / 37.6 ps at the estimate to
41.8 / 36.3 ps routed (design review C2). The taps on the ungated
chains come from row pair 0's table in release 1.4, whose lead buffer
tapped another branch than the table's registers and lost 17.6 ps of
common-path pessimism removal over the two halves (design review DR82).
The allowance was passed once in the trials, when bank 7 lo's read half
fell from 31.7 ps after the leads to 25.1 ps routed in trial c9. It
stays at 5 ps (design review DR99).

A vertical table's read half needs about 30 ps of lead from its own
path. The worst read of row pair 1 before revision B (run 024) counts
as follows at 0.832 ns::

    416 - 78 - 239.8 - 99.1 - 19.2 + 9.7 = -10.4 ps

These are the half period, the setup uncertainty with the duty-cycle
allowance (48 + 30 ps), the derated macro clock-to-output, the rotation
select and the fan-out to eight copies (an AO221x2 of 57.7 ps at 63 ps
of slew among them), the register setup and the common-path pessimism
removal, before any clock skew. The read reaches the 20 ps floor with
about 30 ps of lead, and the copies placed beside their select gates
(section 9.4) shorten the fan-out term.

The 60 ps write aim of a vertical table ranks after the acceptance of
both halves, so a table reaches it only where the sum of its halves
carries it (design review DR49). The halves of release 1.6 at 0.832 ns
at SS on sign-off's parasitics are listed below for the macros that
keep the least (run 032).

======================================  ==========  ==========  ===============
Macro                                   Write half  Read half   Release 1.4
======================================  ==========  ==========  ===============
Row pair 0, vertical table              63.7 ps     23.2 ps     18.0 / 13.6 ps
Row pair 1, vertical table              37.7 ps     23.3 ps     41.8 / 36.3 ps
Lane 1, horizontal table                68.7 ps     23.1 ps     87.7 / 46.6 ps
Lane 2, horizontal table                42.2 ps     22.7 ps     73.1 / 29.7 ps
Lane 3, horizontal table                47.1 ps     39.4 ps     63.2 / 19.7 ps
Texel bank 7, lo                        35.3 ps     62.3 ps     57.0 / 67.6 ps
======================================  ==========  ==========  ===============

Every half keeps at least 22.7 ps, and row pair 0's halves sum to
86.9 ps. Row pair 0's write half passes the 60 ps aim, and row pair 1's
stays at 37.7 ps. Until revision B the lead was measured
against the mean of all registers, and no write half was timed when a
lead was set. In release 1.4 a choice was accepted with the write half
at its floor and the read half at 10 ps, the taps were only the two
nets above the inverter's driver, and no write register moved.

Hold at the macro pins is checked against the falling edge half a period
before the launching rising edge, and at the read-data registers against
the rising edge half a period before the macro's falling edge. Either
check keeps a margin of about half a period less the macro hold, the
duty-cycle allowance, the hold uncertainty and the clock lead (476 - 55 -
53 - 8 - 100 = 260 ps before any cell delay at a lead of 100 ps, above
the largest of run 024), at SS and at FF alike. No hold buffers are
needed at the macro pins. These margins rest on the typical-only macro
Liberty and are estimates until placed timing at SS and FF.

The chip enable and write enable registers of every macro are not clock
gated. They load in every cycle and return to 0 in every cycle without
an access. Only the address and write-data registers are gated.
``scan_en`` forces every chip enable low through a gate inside the
wrapper.


=========
7 Resets
=========

7.1 Synchronization
-------------------

Each domain has its own active-low reset. ``rst_core_n`` is taken into
``clk_core`` by ``u_reset_core`` and ``rst_fill_n`` into ``clk_fill`` by
``u_reset_fill``, each a two-stage ``reset_sync``. ``rst_core_n`` also
passes through ``u_reset_core_fill`` into ``clk_fill``, where it only holds
``fill_ready`` low and resets nothing. Every flip-flop uses a synchronous
reset. The output of each synchronizer is asserted from the 2nd rising
edge of its clock after the pin falls to the 2nd after it rises. The
synchronizer stages feed nothing but the next stage.

The core registers and ``fill_ready`` are reset straight from the
synchronizer outputs, so they take their reset values at the 3rd edge and
run again from the 3rd edge after the rise. Every other fill register is
reset through one more flip-flop after ``u_reset_fill``. It takes its
reset value at the 4th fill edge and runs again from the 4th fill edge
after the rise. A beat that transfers at the 1st to 3rd fill edge after
``rst_fill_n`` falls is therefore written into the FIFO and counted by
logic that is not yet in reset, and the flush discards it. No fill
register is in reset while ``fill_ready`` can still be 1. A core reset
resets no fill register except ``fill_ready``, so the beats before
``fill_ready`` falls enter the FIFO in the same way.

The registers that reset and those that hold are listed below, with the
edge after the pin falls at which each takes its reset value.

===============================================  ======  ================================
Registers                                        Domain  Through reset
===============================================  ======  ================================
valid bits and lane enables of every stage       core    0 at the 3rd edge
res_valid, res_data                              core    0 at the 3rd edge
macro chip and write enables                     core    0 at the 3rd edge
stager word count, FIFO read pointer             core    0 at the 3rd edge
configuration registers, clip flag mask          core    interface values, 3rd edge
copy of the clip flag mask                       core    not reset, 0 at the 4th edge
core_flush                                       core    1 at the 3rd edge
fill_ready                                       fill    0 at the 3rd edge, either reset
fill_ack, drop flag, beat counter                fill    0 at the 4th edge
fill_request                                     fill    1 at the 4th edge
FIFO write pointer                               fill    held, cleared by the flush
pipeline data, staging words                     core    held
clip registers of each matrix                    core    held
macro address and write-data registers           core    held
FIFO entries                                     fill    held
synchronizer flip-flops                          both    held
tables and texel store                           macros  held
===============================================  ======  ================================


7.2 Flush
---------

A reset of either domain flushes the fill path. Clearing one pointer alone
would expose stale FIFO entries, so the write pointer is never cleared by
the fill reset, only by the flush, and the core never sees it jump. The
flush is a request and acknowledge between the domains, carried by the
three registers ``core_flush``, ``fill_request`` and ``fill_ack``.

The steps are listed below in their order. Each signal from the other
domain is taken through ``sync_cell``.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Side
     - Step
   * - core
     - ``core_flush`` is set by the core reset, or when the core sees
       ``fill_request``. While it is 1 the core reads no FIFO word and
       writes no staged line.
   * - fill
     - ``fill_request`` is set by the fill reset. The fill side clears it
       when it sees ``core_flush``.
   * - fill
     - On seeing ``core_flush`` while not in reset, the fill side drops
       ``fill_ready`` (if it was not already low), clears the write
       pointer at the next edge and sets ``fill_ack`` at the edge after.
       If the beat counter is not 0 when the pointer clears, the drop flag
       is set.
   * - core
     - On seeing ``fill_ack`` while not in reset, the core clears the read
       pointer and the stager count, discarding any line not yet written,
       and clears ``core_flush``. A set of ``core_flush`` has priority.
   * - fill
     - On seeing ``core_flush`` at 0 while not in reset, the fill side
       clears ``fill_ack``. ``fill_ready`` may rise at the same edge.

``fill_ready`` is loaded with 1 only at an edge at which the fill registers
are out of reset, ``u_reset_core_fill`` does not hold the core reset,
``fill_request`` is 0, ``core_flush`` is seen at 0, ``fill_ack`` is 0 or
clears at that edge, and the FIFO will not be full. At every other edge it
is loaded with 0.

The fill side counts every transfer of the current line mod 8. The fill
reset clears the count, because the L2 is reset with the fill domain and
restarts at a line boundary. A flush after a core reset alone keeps the
count. No FIFO write is made while the fill registers are in reset. While the
drop flag is 1, beats are accepted and counted but not written into the
FIFO. The flag clears with the 8th beat, so the rest of an interrupted
line is dropped and the next line is written whole.


7.3 Minimum reset lengths
-------------------------

Each minimum length covers the synchronizer, the pipeline clear and the
flush round trip, with margin for one extra edge of synchronizer
resolution at each crossing. Every valid bit resets at the 3rd edge, so
the pipeline clear takes no cycle beyond the synchronizer.

For ``rst_core_n`` the round trip runs from the fall to the core seeing
``fill_ack``, as counted below at the periods of both grades.

==========================================================  ============  ============
Step                                                        At 0.952 ns   At 0.832 ns
==========================================================  ============  ============
core synchronizer and clear, core_flush = 1 at core edge 3  2.86 ns       2.50 ns
fill capture, 2nd stage, stop, pointer clear, fill_ack      6.25 ns       6.25 ns
core capture, 2nd stage, ready to act                       2.86 ns       2.50 ns
resolution, one fill and one core edge                      2.20 ns       2.08 ns
Total                                                       14.16 ns      13.32 ns
==========================================================  ============  ============

The core steps take 3 core cycles each and the fill step 5 fill cycles.
At 0.952 ns the total is 14.9 core cycles, and at 0.832 ns it is 16.01,
so 16 core cycles (13.31 ns) no longer cover it in the 1.2 GHz grade.
The minimum is therefore 17 core cycles in both grades, which is
16.18 ns at 0.952 ns and 14.14 ns at 0.832 ns. When a reset of that
length ends, the fill side has already acknowledged and the core
completes the flush at the 3rd edge after the rise.

For ``rst_fill_n`` the core must have set ``core_flush`` and the fill side
must see it before the reset ends, as counted below.

==========================================================  ============  ============
Step                                                        At 0.952 ns   At 0.832 ns
==========================================================  ============  ============
fill synchronizer, fill_request = 1 at fill edge 4          5.00 ns       5.00 ns
core capture, 2nd stage, core_flush = 1                     2.86 ns       2.50 ns
fill capture and 2nd stage                                  2.50 ns       2.50 ns
resolution, one core and one fill edge                      2.20 ns       2.08 ns
Total                                                       12.56 ns      12.08 ns
==========================================================  ============  ============

That is 10.0 and 9.7 fill cycles, and the minimum stays at 16 fill
cycles (20 ns) in both grades. Both clocks must run during any reset.
The testbench holds every reset at these minimums, or longer where a run
says so, at the period of each grade.

The rise of ``fill_ready`` is bounded from the same steps. After a fill
reset the fill side stops, clears the pointer and sets ``fill_ack`` at
fill edges 4 to 6 after the rise. The core acts within 3 core edges and
one of resolution (3.81 ns at 0.952 ns, 3.33 ns at 0.832 ns), which the
fill side captures by fill edge 10. The second stage, the
``fill_ready`` register and one edge of resolution bring the rise to
fill edge 13 at the latest. After a core reset alone the core acts by
3.81 ns after the rise (3.33 ns at 0.832 ns), and the rise comes by fill
edge 8. The interface bound of 16 fill edges after the later rise keeps
a margin of 3 edges in both grades.

``fill_ready`` loads 0 at the 3rd fill edge after either pin falls and is
0 at the 4th, driven by ``u_reset_fill`` or by ``u_reset_core_fill``.
Through ``core_flush`` alone it would take up to 6 fill edges after a core
reset, which is why the core reset has its own synchronizer in the fill
domain.


=================================
8 Modes, scan and clock gating
=================================

The modes are ``func`` (``scan_en`` = 0) and ``shift`` (``scan_en`` = 1,
both clocks at 100 MHz). Constraints are written for each mode. In shift
mode ``scan_en`` holds every macro's chip enable low, so shifting itself
cannot write the store or the tables. The chip enable and write enable
registers are scan flip-flops, however, and can hold 1 when ``scan_en``
falls, so the first functional edge may write the store or a table. Their
contents are therefore unknown after scan shift, and both resets are
applied after it (Chroma sampler interface, section 8).

Full scan uses 16 chains of at most 800 flip-flops, and no chain crosses
domains. The plan expects about 7,500 flip-flops at LANES = 2. The second
vertical pass, the two added lanes and the wider request and result add
about 2,500 at LANES = 4, which gives about 10,000 (estimate), about 1,200
of them on ``clk_fill``. Chains 0 and 1 therefore serve ``clk_fill`` with
about 600 flip-flops each, and chains 2 to 15 serve ``clk_core`` with
about 630 each.

Flip-flops are swapped to SDFH cells after the floorplan and stitched by
location after the first global placement. Chains start at ``scan_in`` on
the west edge and end at ``scan_out`` on the east edge. All flip-flops
are clocked on the rising edge, so no chain mixes edges. The clip flag
mask and its copy are stitched like every other ``clk_core`` flip-flop.
The spare flip-flops of section 16 are on no chain and no clock.

Clock gates are ICG cells behind ``clock_gate``, with the test enable on
``scan_en``. Each gate opens in every cycle in which its registers load,
and on reset where they need a reset value. The gated groups and their
enables are given below.

==================================  ===============================================
Registers                           Gate opens on
==================================  ===============================================
pipeline data, S1 to S10            a pixel request or a packet in the stage before
bank address registers              a pixel request or a staged line write
coefficient address and write data  a pixel request or a table packet
staging words                       the load of that word
matrix rows, offsets and clamp      their write, and reset
matrix channel and clip registers   a pixel request in S10, not a packet (sum gate)
==================================  ===============================================

Valid bits, lane enables, macro chip and write enables, the stager count,
pointers, flush state, the beat counter, the siting registers, the clip
flag mask and its copy, and the request and result port registers are
not gated. The siting registers and the mask load through their own
enables. No gate opens on a clip control packet alone, so the mask
shares none, and its copy loads at every edge (section 5). Each FIFO
entry is gated by its write (section 6.2).


=============
9 Floorplan
=============

9.1 Outline and size
--------------------

The outline is a rectangle twice as wide, east to west, as it is tall.
Utilization is defined as::

    utilization = standard-cell area / (core area - macro area)

The macro area at LANES = 4 is::

    16 x 16.72 x 42.0 + 6 x 8.36 x 42.0 = 11,235.8 + 2,106.7 = 13,342.6 um2

With about 7,500 um2 of standard cells at LANES = 4 (estimate, section 13)
and a starting utilization of 46 %, the core area is 7,500 / 0.46 +
13,342.6 = 29,647 um2. A 2:1 die with a core margin of 2.16 um on each
side then measures about 250 x 125 um, with a core of about 245.7 x
120.7 um. At RTL freeze the die was computed in the same way from the
cell area of the frozen RTL's synthesis, as below, and fixed.

The frozen RTL (commit 01a02c7) synthesizes to 6,807.6 um2 of standard
cells. At 46 % the core must hold::

    6,807.6 / 0.46 + 13,342.6 = 14,799.0 + 13,342.6 = 28,141.6 um2

The core is built from whole rows of 0.27 um, and its width is twice its
height plus the two margins, so that the die is exactly 2:1. The row
count nearest 46 % is 436, which gives::

    core  = 239.76 x 117.72 um = 28,224.5 um2
    die   = 244.08 x 122.04 um = 29,787.5 um2 (west to east x north to south)
    utilization = 6,807.6 / (28,224.5 - 13,342.6) = 45.7 %

This outline is what the texture unit reserves, so it is a setting of the
floorplan (die, core margin and row count), not a result of synthesis. A
synthesis or ECO can't move it. The floorplan stops when the netlist's
utilization on this outline lies outside 46 % +- 2 points, and the
project's utilization script holds the placed and final layouts to the
same band and to the fixed die.


9.2 Regions
-----------

The texel store occupies the western 165.8 um of the core (4 pairs of
16.72 + 8 + 16.72 um) in two rows of eight macros, flush with the north
edge (row banks 0 and 1) and the south edge (row banks 2 and 3). Macros
alternate R0 and MY, so the pin edges of each bank's two macros face one
channel of 8 um. With a 1 um halo on each macro, 6 um of rows remain in
each channel. A channel holds only its bank's address, chip enable, write
enable and read-data registers. A row bank is 4 macros and 2 channels,
and its column select and staging words sit in the middle band just below
or above it. Routing crosses the macros on M5 to M7, since their
obstructions stop at M4.

The middle band between the two macro rows is about 34.7 um tall
(120.7 um less two macro rows and their halos). It carries the request
decoder and the fill FIFO at its west end and the column selects and
staging words along its length. Both vertical passes fill its eastern
half.

The east region holds the four horizontal passes and matrices (lanes 0
and 1 north, lanes 2 and 3 south) and the result registers on the east
edge. The vertical table macros sit at the east end of the store, the one
of row pair 0 on the north edge and the one of row pair 1 on the south
edge. The horizontal table macros of lanes 0 and 1 sit on the north edge
and those of lanes 2 and 3 on the south edge, beside their lanes in the
east region. Macro placement is a script that finds the macros by query.

At LANES = 4 the east region holds twice the lane logic of LANES = 2.
With only the first half of each vertical pass in the middle band, as
planned for two lanes, the east would hold about 70 % of the logic
outside the channels, so both passes are placed whole in the middle
band.

The density of each region is budgeted from the placed area, because the
layout adds about 20 % to the synthesized cells: the scan flip-flops are
larger than the plain ones, and the clock tree, repair and hold buffers
come on top (run 006, 6,807.6 um2 synthesized and 8,185 um2 at the final
layout, with 139 um2 of tap cells besides). At the 46 % start this gives
about 8,320 um2 on 13,462 um2 of rows, or 62 % on average. The regions
share it as below.

==============  =========  ================  ======  ======================================================
Region          Rows       Placed cells      Budget  Reason
==============  =========  ================  ======  ======================================================
Channels (8)    1,996 um2  about 470 um2     25 %    only the banks' address, enable and read-data
                                                     registers, their clock gates and buffers
Middle band     5,262 um2  about 3,600 um2   70 %    the rest, 7,850 um2 on 11,466 um2 of rows, is 68 %;
                                                     2 points on top for the placer's balance
East            6,205 um2  about 4,250 um2   70 %    as the middle band
==============  =========  ================  ======  ======================================================

Rows are the placement rows of each region, outside the macros and their
halos. The budget is a setting of the flow, and the project's utilization
script fails where a region of the placed or the final layout is above
it. The crossbar is wire-bound, so routing is judged by the global
route's track usage by layer over the regions, which the route stage
reports with a picture.

The budgets count every cell of the region, the spare cells of section
16 included. The spares take the area below, from the cluster of
1.706 um2 and the channel set of 0.219 um2.

==============  =================  =========  ======
Region          Spares             Area, um2  Points
==============  =================  =========  ======
Channels (8)    8 channel sets     1.8        0.09
Middle band     16 clusters        27.3       0.52
East            20 clusters        34.1       0.55
==============  =================  =========  ======

A region grows after placement through the tree, the repair and the
hold cells (in release 1.3 the middle band rose from 66.9 % placed to
69.9 % at the end), so the room is recovered in the ECO on the routed
layout. A region above its budget less 0.1 points gives area back, its
spares counted. Its gates with one output, outside the clock tree, the
macro clock cells, the hold cells, the port buffers and the spares, and
other than flip-flops and clock gates, take the widest strictly
narrower cell of the same function and threshold voltage, those with
the most setup slack first. A change stands only if the output keeps
20 ps of setup slack and no pin goes over its slew or load limit. A
cell of the same width (BUFx4f beside BUFx5) is no size down.

Before the spare grid was fixed, a trial layout without spares aimed
the middle band at 69.3 %, the budget less the 0.6 points of room that
its clusters need with some margin. It ended at 69.3 % (3,646.3 of
5,261.6 um2 of rows) on the final layout with the first attempt, so
the band takes two rows of clusters (run 024). The channels ended that
trial at 24.7 %, which left room for their sets.


9.3 Pins
--------

The pins are placed on M6 on the sides below, because the macros at the
west edge block M1 to M4 there.

=====  =====  ============================================================
Side   Pins   Ports
=====  =====  ============================================================
West   355    clocks, resets, req_valid, req_data, fill ports, scan_en,
              scan_in
East   145    res_valid, res_data, scan_out
=====  =====  ============================================================

On the west edge the clocks and resets are at the middle, the request
pins to the north of them and the fill pins to the south. On the east
edge lanes 0 and 1 of ``res_data`` are in the north half and lanes 2 and 3
in the south half, beside their lanes. The west edge gives each of its
355 pins about 0.33 um, or five M6 tracks, within 3 um keep-outs at the
corners. The pin order for both edges is written by the project.


9.4 Read copies of the vertical tables
--------------------------------------

Each rotation select of a vertical table drives eight held copies of
its tap, one for each read register that the filter takes it from. The
placer spreads these copies along the filter, away from their select
gate. The wire belongs after the copies, because the read half of the
table's path has half a period less the duty-cycle allowance and the
setup uncertainty (78 ps at 0.832 ns), while the copies' own loads have
a whole period. In release 1.4 the block's worst path was row pair 0's
read through an AO221x2 select whose eight copies lay over 53 um, and
that select took 60.8 ps at 70 ps of output slew (run 027).

After legal placement, every held copy of a vertical table that lies
farther than 15 um (Manhattan) from the gate that drives its D is
placed on that gate's location, and the placement is legalized and
improved again, which can also move the cells around them. The layout
of record, trial E of run 031, moved 105 copies.

The plan's alternative, a buffer on each select net whose loads span
more than 15 um, was built in the trials up to D and is not used. Trial
D ended row pair 0's table at 35.2 / 19.7 ps (write / read, sum
54.9 ps) and trial E, with the copies beside their gates and no select
buffer, at 63.7 / 23.2 ps (sum 86.9 ps), both at 0.832 ns at SS on
sign-off's parasitics (run 031).


==============
10 Power grid
==============

10.1 Drop budget
----------------

Static IR drop must stay within 2 % of 0.7 V, which is 14 mV per rail, at
the typical corner. The drop of the texture unit's grid and bumps, from
its supply to the block's feed points, adds to the block's own drop from
the feed points to its cells, so the limit is shared between the two. No
estimate of the texture unit's grid is given, so the limit is split
equally: the block keeps to 1.0 % (7 mV) on each rail and leaves 1.0 %
to the texture unit. At the workload's 172 mA per rail a ``VDD`` pad
carries 17.2 mA and a ``VSS`` pad 14.3 mA on average, but the pads do
not share the current equally. The current files of the drop analysis
gave 20.9 mA at the most loaded ``VDD`` pad (x = 172, y = 86 um, where
the store meets the east region) and 16.7 mA at the most loaded ``VSS``
pad (x = 47, y = 11 um, over the texel store) on release 1.1 (run 014,
``make ir-report``), and 21.5 mA and 17.2 mA at the same pads on release
1.2 (run 017). The texture unit's share therefore allows about 0.33 ohm
from its supply to each ``VDD`` pad and 0.41 ohm to each ``VSS`` pad at
1.05 GHz (section 14.4 gives the 1.2 GHz figures). The block's share is a goal
of the sign-off configuration, on the highest drop of either rail.

At full rate 1.5 mW per ``fakeram_256x64`` and 1.0 mW per
``fakeram7_256x32`` are added to the macros' own Liberty power of
2.96 mW each on the workload, so the macros draw 16 x 4.46 + 6 x 3.96 =
95.1 mW (estimate). The Liberty figure may already include part of the added
power. The locked sign-off limits add the two all the same, so the IR
analysis uses the sum, which errs on the high side. The sustained
workload measured 120.2 mW at TT, of which 95.1 mW is in the macros,
which gives 172 mA per rail (run 011, estimate).

The current density differs by region, as listed below (run 011). The
macros draw four times the current per area of the logic.

==============  =========  ===========  ========
Region          Area, um2  Current, mA  mA/mm2
==============  =========  ===========  ========
Macros          13,343     135.9        10,180
Middle band     5,600      14.9         2,660
East            8,660      18.7         2,160
Channels        2,692      2.3          860
==============  =========  ===========  ========

10.2 Feed points
----------------

The block is fed from flip-chip bumps on its M9 straps. ``VDD`` and
``VSS`` pads of 16 um alternate on a checkerboard centred on the die,
every 50 um for each rail, with the rows and columns of the two rails
offset by 25 um in x and y. The 10 ``VDD`` pads lie at x = 22.04 + 50 k
and y = 36.02 and 86.02 um, and the 12 ``VSS`` pads at x = 47.04 + 50 k
and y = 11.02, 61.02 and 111.02 um. Each pad feeds the M9 straps of its
rail whose centre lies under it, at the pad's centre row, each point
over a square of the strap's width. The bump plan is the texture unit's
and stays as it is. The two-lane derivative has a bump plan of its own
(section 18.8).

10.3 Straps
-----------

M1 and M2 carry the rails. Straps run on M5 (also over the macros, to
their M4 supply bars), M6, M7, M8 and M9. The block's supply pins are the
M9 straps. Signals use M2 to M7. The straps are listed below.

=====  =========  ==============  ==========  ===========================
Layer  Width, um  Pair pitch, um  Direction   Set by
=====  =========  ==============  ==========  ===========================
M5     0.120      2.70            vertical    logic tracks, macro bars
M6     0.288      5.40            horizontal  logic tracks
M7     0.544      2.70            vertical    widest of the layer's table
M8     0.496      1.111           horizontal  spacing rule for wide metal
M9     0.496      1.111           vertical    spacing rule for wide metal
=====  =========  ==============  ==========  ===========================

The release 1.0 grid had 1.6 um straps on M8 and M9 every 5.4 um and
0.288 um M7 straps every 5.4 um. It read 1.56 % on ``VDD`` and 1.44 % on
``VSS`` (run 008). The breakdown of that drop (run 011) gave two causes.
First, M8 and M9 took 55 % of the drop at the worst ``VDD`` macro and
67 % at the worst ``VSS`` macro. With each rail's straps covering 30 % of
either layer, the current spreads out from a pad through about 1.35 ohm
per square in each direction. Second, the ``VDD`` feed points of the
southern pad row fell between two ``VDD`` M8 straps, so their current
first ran 2.5 um along a 1.6 um M9 strap, while the northern row sat on
one. The southern half of the die read 3 to 4 mV more than the northern
half.

M8 and M9 carry no signals, so they take the most metal that their
spacing rules allow. Straps under 0.5 um wide need 0.04 um of spacing,
and wider straps 0.5 um or more, so straps of 0.496 um alternate between
the rails at about 0.556 um, and each rail covers 45 % of the layer. The
pair pitch is chosen so that 45 pairs span a rail's 50 um bump pitch,
which puts the 25 um between the rails at 22.5 pairs. On the 0.001 um
grid the pitch is 1.111 um, and 45 pairs span 49.995 um, so a strap of
each rail stays within 0.010 um of the centre of every pad row and
column of that rail across the die. Each pad feeds 15 straps of its
rail (150 feed points on ``VDD`` and 180 on ``VSS``), each of which lies
0.461 to 0.471 um of its 0.496 um under the pad, and each feed point has
its own rail's M8 strap beneath it. Up to release 1.3 the pitch was
1.11 um, the straps drifted 0.05 um west of the pads in every 50 um, and
the westmost fed strap of a pad could lie as little as 0.259 um under it
(design review DR33).

M7 takes the widest strap of its width table, 0.544 um, at half the
release 1.0 pitch. Signals used 11 % of M7's tracks in the core, against
60 % of M4 and 51 % of M6 in the column selects, so M7 gives up 41 % of
its tracks to the straps (the router's resource, run 011). The logic
regions keep every track of M2 to M6, but the vertical wiring that moves
off M7 raises the router's usage of M3 from 32.2 to 35.4 % and of M5
from 13.3 to 16.2 %, and M2, M4 and M6 stay within 0.4 points. A
0.216 um M5 strap (grid F2 of run 011) raised M3's usage by about as
much (2.7 points in its trial layout) and M5's by 0.9 points. The M7
grid was taken for the lower drop on ``VSS``, the harder rail (0.89
against 0.91 % on the release 1.0 placement), and because it leaves the
via stacks from M5 to the rails as they were. M5 and M6 keep the release
1.0 straps.

From release 1.2 two bands add straps where a rail lies far from its
pads, as listed below. Each strap stands halfway between two straps of
the core grid of its layer (section 14.4).

=====  ====  =========  =========  =====================================
Layer  Rail  Width, um  Pitch, um  Band
=====  ====  =========  =========  =====================================
M6     VSS   0.288      5.40       the two texel rows (y = 2.16 to 44.16
                                   and 77.86 to 119.86 um)
M7     VDD   0.288      2.70       the coefficient macros (x = 160 to
                                   205 um)
M6     VDD   0.288      one strap  the north edge (y = 119.18 um), full
                                   width, from revision B
=====  ====  =========  =========  =====================================

The north ``VDD`` strap serves the top row of cells. The last core M6
strap of ``VDD`` lies at y = 117.44 um, 2.17 um below the top ``VDD``
rail (the gap at the south edge is 1.61 um). The macro clock inverters
at the north ends of the macro channels draw about 30 uA each there,
and their current ran up M5 and through the via stacks from M2 to M5
and about 1.5 um of rails. At ``macro_clock_inverter_0`` (183.2,
119.6 um) the router's breakdown gave 0.64 mV on M5, 1.56 mV on the
rails, 0.78 mV in the stacks and about 4.1 mV on M7 to M9. The strap
feeds those rows from M7 directly. A matching strap at the south edge
gave nothing at the worst pin and was left out (run 024).

The macros take their current through their M4 supply bars, which the
M5 straps cross. The grid generator keeps a via's M5 enclosure inside
the crossing of the 0.12 um strap with the 0.096 um bar and places one
row of two V4 cuts there, although the crossing holds two rows. From
revision B every V4 via inside a macro is replaced by a 2 x 2 array of
0.024 um cuts at 0.034 um spacing (the deck asks 0.033 um), with M4
enclosing the cuts by 0.011 um along the bar and M5 by 0.011 um along
the strap. The grid stage replaces 12,870 vias on the revision B
layout and fails if it replaces none (design review DR31).

10.4 Result
-----------

The drop of the grid at the workload's power is listed below
(sign-off's analysis, estimate): release 1.0 and release 1.1 at
1.05 GHz (run 011), and release 1.2 at both grades (run 017).

====  ================  ================  ==================  ================  ====================================
Rail  Release 1.0       Release 1.1       Release 1.2,        Release 1.2,      Worst at, release 1.2 at 1.2 GHz
                                          1.05 GHz            1.2 GHz
====  ================  ================  ==================  ================  ====================================
VDD   1.56 %, 10.9 mV   0.84 %, 5.9 mV    0.86 %, 6.02 mV     0.98 %, 6.86 mV   macro clock inverter at the north edge
VSS   1.44 %, 10.1 mV   0.88 %, 6.1 mV    0.79 %, 5.54 mV     0.90 %, 6.29 mV   u_texel_store.g_bank[4].u_lo.u_ram
====  ================  ================  ==================  ================  ====================================

M8 and M9 still take 51 % of the drop at the worst ``VDD`` macro and
66 % at the worst ``VSS`` macro. The worst ``VSS`` macro lies at the west
end, its centre 36.5 um from the nearest ``VSS`` pad column, and the
worst ``VDD`` pins lie in the rows at the north and south edges, 34 um
from the ``VDD`` pad rows.

The grid of revision B was tried with sign-off's drop analysis at
1.2 GHz in the working build of run 024, as listed below (``VDD`` /
``VSS``). Revision B's own layout reads 0.84 % / 0.88 % at 1.2 GHz and
0.73 % / 0.78 % at 1.05 GHz at sign-off (run 025).

==========================  ==================  ==========================
Grid                        Drop                Layout
==========================  ==================  ==========================
Release 1.3's grid          0.90 / 0.90 %       the fold's layout
With the north M6 strap     0.84 / 0.88 %       a trial layout
Revision B grid             0.83 / 0.88 %       its own layout, 137.66 mW
                            (5.83 / 6.17 mV)
==========================  ==================  ==========================

Release 1.3's 0.98 % on ``VDD`` did not reproduce on the folded
sources, where the same grid read 0.90 %. The router's own drop
analysis reads about 1.6 mV more than sign-off's at the worst ``VDD``
pin and serves only to compare grids.

The kit gives no current-density limit, so none is judged. The macros'
current enters through their M4 supply bars and the M5 straps that cross
them: a texel macro takes 6.37 mA through about 660 cuts between M4 and
M5 (9.7 uA each on average) and a table macro 5.65 mA through 330 cuts
(17.1 uA), and sign-off's current file gives at most 115 uA per cut
there and 342 uA per cut between M5 and M6, where a table macro has 24
vias. The solver loads each macro along its centre, so these peaks are
high. The largest M9 wire current fell from 6.8 to 1.3 mA. These cut
counts are those of release 1.1, and the 2 x 2 arrays of revision B
double the cuts between M4 and M5.


===================
11 Clock structure
===================

Each clock enters at the middle of the west edge. ``clk_core`` runs a
trunk east along the middle band, with branches north and south into the
bank channels and the east region, and is balanced to every flip-flop.
Every macro clock pin, behind its wrapper inverter, is then hung higher
on the tree, or through a lead buffer of its own, so that it leads its
own read registers by about 40 ps, 55 ps at the vertical tables, and
the register of each macro's worst write may take its clock higher up
its own chain (section 6.3). ``clk_fill`` drives only the FIFO write
side, the fill-side flush logic and its synchronizers at the west end.
The request and result port registers are not gated (section 6.2).

Synthesis merges the wrappers' inverters, so the flow gives each macro
an inverter of its own beside its clock pin. Each takes the smallest LVT
size whose output slew at SS, for an input at the 50 ps aim and the
load of its macro pin (25 fF), is within 45 ps, which is INVx11 on every
macro. The size is set before the tree. The tree builder resizes the
inverters for its own leaf slew, so the flow sets them back after it,
and they are dont_touch once the leads are set, because a larger
inverter loads the net above it and moves the lead. Where an inverter's
input is over the slew aim, the ECO sizes up the lead buffer that feeds
it.


11.1 Slew aims
--------------

The tree is built to a slew aim of 50 ps at SS at every sink, under the
limit of 60 ps. Routed wires add about 5 ps to most tree nets and up to
14 ps to the first net of a wide gated tree, and sign-off's extraction
read release 1.4's worst tree pin 7.3 ps over the flow's own (51.7
against 44.4 ps at SS). Every tree net is therefore held to 40 ps at
the placement estimate before the leads are set, its driver sized up
where it is over, and to 42.5 ps on the routed layout in the ECO, which
is the 50 ps aim less that gap, rounded down. The aims of each step are
listed below, at SS but for the limit.

=====================================  =======  ============================
Step                                   Aim      Slew read on
=====================================  =======  ============================
Tree builder, every sink               50 ps    placement estimate
Every tree net, before the leads       40 ps    placement estimate
Lead and write register trials         47 ps    placement estimate
Lead buffer nets, after legalization   50 ps    placement estimate
ECO, every tree net                    42.5 ps  the flow's routed extraction
Clock tree check, every pin            50 ps    sign-off's parasitics
Limit, every pin, corner and mode      60 ps    sign-off's parasitics
=====================================  =======  ============================

The lead and write register trials keep only 3 ps under the 50 ps aim,
and not the tree's own 40 ps, because a tap held to 40 ps found no lead
for row pair 0's vertical table (trial c5, run 031). No step repairs
the tree to 40 ps again after the leads, so a net that a lead or a
moved write register loads to 47 ps at the estimate reaches routing
that way, and the ECO's repair takes it on the routed layout (design
review DR95).

The slew repair of the tree stage and of the ECO sizes tree buffers,
lead buffers and clock gates (ICGx1 to ICGx5), and the ECO may also
take BUFx24 on a routed net. In each ECO round the repair runs up to
four passes, because a larger driver loads the net above it, which the
next pass takes. A clock cell that the repair resizes moves the
arrivals of its branch, so an ECO round that resizes one repairs setup
and hold again in the same round (design review DR75), after the
macros behind it are judged (section 11.3). A tree pin that the ECO
leaves over 42.5 ps is reported and does not stop the stage.

Clock slew must stay within 60 ps at every pin of both trees (buffers,
clock gates, wrapper inverters and clock pins), at every corner and in
both modes. Slew is largest at the slow corner, so the tree is built to
meet the limit there. The project's clock tree check reads the slew at
every such pin of the final layout, at every corner and mode, on
sign-off's parasitics. It fails where a pin is over 60 ps, or over the
50 ps aim at SS. It also fails where a corner has no extraction newer
than the layout, and where any warning is given when the parasitics
are read, because such warnings show that the parasitics belong to
another layout (design review DR90 and DR91).

On release 1.6's layout the flow reads its worst tree pin after the
ECO at 44.5 ps (``clkbuf_2_1__f__008789_/A``), over the ECO's aim of
42.5 ps, and the clock tree check reads 44.9 ps there on sign-off's
parasitics, the worst pin of the layout (runs 031 and 032). The skew of
``clk_core`` at SS is 67.8 ps, against 38.1 ps in release 1.5, and
the port registers stay within 14.1 ps of the mean (run 032).


11.2 Far loads of gated branch nets
-----------------------------------

A branch net of a gated tree whose loads lie far from its driver reads
well over its placement estimate once routed, and a larger driver does
not mend a wire that long. Release 1.4's worst tree pin, 51.7 ps at SS
on sign-off's parasitics, was the input of a leaf buffer on such a net,
behind a BUFx24 (design review C1).

After the tree is held to 40 ps, the far loads of such nets take a
driver of their own. A net is split when its driver is a tree buffer
behind a clock gate, the driver of the net above is a tree buffer too,
and every load is a tree buffer. Its loads that lie farther than 30 um
(Manhattan) from its driver move to a sibling of that driver, of the
same cell, on the net above. The sibling is placed halfway from that
net's driver to the far loads' centroid, so the far loads keep their
number of stages and the long wire is cut in two. A net whose loads
all lie far keeps them, since its driver would be left without a load.
The tree's slews are then repaired to 40 ps again. The layout of record
split six nets, all on the second level of their gated trees (trial E,
run 031).

The first net of a gated tree, which the root buffer behind the clock
gate drives, is never split, because the net above it is the gate's
output. That is the kind of net that C1 named. The split also has no
fanout bound and gives all far loads to one sibling at their centroid,
so loads on opposite sides of the driver average to a place near it and
their span is not cut. Wider splits were tried and left. Trial c1,
which split every tree net over 30 ps, made 50 splits and raised the
skew from 34.5 to 67.7 ps with a tree pin at 56.2 ps. In trial c2,
which split the first nets of gated trees too, a sibling on a clock
gate's output reached 71.4 ps (run 031). The fix of C1, a bounded span
and fanout on each first net with buffers at the centroids of its
leaves, is therefore built only in part (design review DR89).


11.3 Clock cells changed after the leads
----------------------------------------

The leads are set on placement estimates, and every later change of a
clock cell behind a macro moves the macro's halves. In release 1.4's
trials the ECO's clock cell rounds took setup from 15.6 to 8.6 to
0.2 ps and hold at FF from 7.5 to 3.7 ps with nothing to restore them
(design review C3).

In each ECO round, after the tree's slew repair, every clock cell whose
size changed is matched to the macros behind it. A cell is behind a
macro when it drives a net on the clock chain of the macro's clock pin,
of the register of its worst write or of one of its read registers.
All 22 macros are then timed again, both halves at SS and the hold of
the macro pins at FF. A change after which a macro behind it has a half
under 20 ps, or hold under 5 ps, and more than 0.5 ps worse than before
the round, is undone, unless the undo would leave its net over the
50 ps aim, in which case it is kept for slew. The macros are timed
again after the undos, up to four times. Every change is written to
``reports/clock_cell_changes.txt`` of the layout with its round, cell,
sizes and verdict (kept, undone or kept for slew), and for each macro
behind it the write, read and hold slack before the round, with the
change and as kept. The setup and hold repair of the round follow. In
release 1.6 the ECO resized eight clock cells in its first round, five
of them behind 13 macros. None took a half under 20 ps, the lowest
being row pair 0's read at 26.0 ps in the flow's reading, so all were
kept (run 032).

The check leaves the gaps below open.

* Its hold leg times the macro pins' half-cycle paths, which keep 318
  to 383 ps at FF (trial c9, design review DR92), so it cannot fail. Register hold
  below a changed cell is repaired in the same round and held by the
  ECO's hold floor of 6 ps (design review DR92).
* A cell is found behind a macro only through the macro's clock pin,
  its worst write register and its read registers, so a resize on the
  branch of another of its write registers is not judged (design review
  DR93).
* An undo is judged against the 50 ps aim and not the ECO's 42.5 ps, a
  change that one round undid can come back in the next, and no lead is
  set again where a change fails (design review DR94).


==============
12 Throughput
==============

The sustained workload is a cosited 8K surface with one store bubble in
every 32 core cycles and fill lines at the demand rate. Its peak rate is::

    4 pixels x 31/32 / 0.952 ns = 4.07 Gpixel/s

The workload must show at least 2.03 Gpixel/s, above the 8K60 active
rate of 1.99 Gpixel/s. The peak also covers 8K120 (3.98 Gpixel/s). In
the 1.2 GHz grade the same workload peaks at 4 x 31/32 / 0.832 ns =
4.66 Gpixel/s.

The fill supply and demand are::

    supply = 8 words / (32 x 0.952 ns)               = 263 M words/s
    demand = 3840 x 2160 x 60 / 4 texels             = 124 M words/s at 8K60

One line per 32 cycles therefore covers the 8K60 chroma stream with a
factor of 2.1, and the 8K120 stream (249 M words/s) with a factor of 1.06.
At 0.832 ns the supply is 300 M words/s.

These rates hold for cosited surfaces, on which the two pixels of a row
pair sit at chroma columns m and m + 0.5 and share one 4-column window.
On a surface centered horizontally they sit at m - 0.25 and m + 0.25, and
their 4-tap kernels need columns m - 2 to m + 2, which is 5 columns. The
tag unit then splits every pair, and the rate is about half the cosited
rate. Centered vertical siting splits the two row pairs of a quad in the
same way, so a surface centered in both directions runs at about a
quarter. Sign-off judges the cosited 8K workload only.


===========
13 Budgets
===========

13.1 Size
---------

The first synthesis at LANES = 2 counted 30,036 cells with 4,085 um2 of
standard cells (first synthesis run record). That is below the threshold
of about 37,000 in the sizing rule of section 1, so the block is built at
LANES = 4.

The parts of the block that LANES sets are listed below.

====================================================  =========  =========
Part                                                  LANES = 2  LANES = 4
====================================================  =========  =========
Request word                                          96 bits    192 bits
Result word                                           64 bits    128 bits
Vertical passes and vertical tables                   1          2
Horizontal passes, matrices and horizontal tables     2          4
Macros                                                19         22
Pins, west and east                                   259, 81    355, 145
====================================================  =========  =========

The plan puts LANES = 4 at about 25,000 instances more than LANES = 2.
Added to the first synthesis count, this gives about 55,000 cells, and at
the 0.136 um2 per cell of the first synthesis about 7,500 um2 of standard
cells. Tree, repair and hold buffers add about 5,000 instances in layout,
which brings the block to about 60,000. These figures are estimates until
the synthesis at LANES = 4.


13.2 Timing repair margins
--------------------------

Setup is repaired at SS and hold at SS and FF, each to a margin over
its bar, because every later step takes back part of what the one
before it gave. The margins of each step are listed below.

=====================================  =======  =================  =================
Step                                   Setup    Hold               Swaps to SLVT
=====================================  =======  =================  =================
Repair after the clock tree            0 ps     8 ps               paths under 0 ps
Repair on global routes                15 ps    8 ps               paths under 15 ps
ECO rounds, routed extraction          23 ps    8 ps, floor 6 ps   paths under 25 ps
Region recovery in the ECO             20 ps    none               none
Leakage recovery after the ECO         23 ps    floor 6 ps         none
=====================================  =======  =================  =================

After the clock tree the repair aims at zero, because its own sizing
grew the area with the margin that it was given and took the middle
band and the east over their budgets at 1.2 GHz. The repair on global
routes then gives 15 ps (10 ps up to release 1.5), so that the routed
paths start the ECO near its margin. The region recovery keeps 20 ps at
the output of every cell that it sizes down (section 9.2).

The ECO's setup margin is the revision's goal of 20 ps at SS at
0.832 ns plus the gap between the flow's reading and sign-off's. In
trial D the flow read the worst macro read half at 22.3 ps and the path
report on sign-off's parasitics at 19.7 ps (run 031), so::

    20 + (22.3 - 19.7) = 22.6 ps, taken as 23 ps

Release 1.4's ECO repaired to 0 ps, and its clock cell rounds took
setup from 15.6 to 0.2 ps with nothing to restore it (design review
C3). Hold is repaired to 8 ps and must stand at 6 ps or more at SS and
FF after the ECO, so that a metal-only change after release cannot take
the last picoseconds of the shift paths.

Before the first ECO round and in every round that repairs setup, the
LVT and RVT cells of paths under 25 ps at SS take their SLVT twin
(12 ps up to release 1.5). The swaps reach 2 ps past the repair's
margin, so that the repair sizes and buffers only what the flavour
alone cannot give, and the leakage recovery of section 13.3 takes back
what the paths do not need.


13.3 Threshold voltages and leakage recovery
--------------------------------------------

SLVT cells are held to at most 32 % of all cells and LVT is
unrestricted. An SLVT cell is about a fifth faster than its LVT twin at
SS and has the same footprint and pins, so a swap changes no wire and
no area. The multipliers of the vertical passes are the densest logic
and the main user of the share. Revision C keeps the share below
release 1.4's 28.26 % (14,998 of 53,066 cells), and the project's SLVT
check fails at or above it. The flavours are used as listed below.

==================================  ====================================================
Cells                               Flavour
==================================  ====================================================
Spare cells                         LVT (section 16)
Macro clock inverters               LVT, INVx11 (section 11)
Buffers of the placement repair     LVT or SLVT, no RVT buffer or inverter
Hold repair                         RVT delay cells allowed
Cells on paths under a margin       LVT or RVT to SLVT by the flow's swaps before each
                                    repair, under a cap of 30 % (section 13.2)
Cells of the macro halves           LVT or RVT to SLVT before the leads (section 6.3)
The router's repairs                every cell keeps its flavour
After the last ECO round            SLVT back to LVT where the paths keep their margins
==================================  ====================================================

The swaps run ahead of each repair and aim past its margin, so they
leave many cells in SLVT that the final paths do not need. After the
last ECO round the leakage recovery gives those back. Its candidates
are the SLVT cells with an LVT twin, other than tree cells, macro clock
cells, clock gates, delay and hold cells and spares, whose worst pin
keeps more than 28 ps of setup slack at SS, the ECO's margin of 23 ps
plus 5 ps. They take their LVT twin in batches of 1,500, the most slack
first. After each batch, every cell of the batch on a path that now
ends under 23 ps of setup at SS, or under the hold floor of 6 ps at SS
or FF, takes SLVT back, and the paths are timed again, up to eight
times. A batch that adds a pin over its slew or load limit is undone
whole and tried again in halves, down to 12 cells.

The leakage at TT that the recovery records is the sum over the
standard cells of each cell's mean over its leakage states in the TT
libraries. The libraries give each state once for ``VDD`` with its
value and once for ``VSS`` with 0, so only the ``VDD`` entries are
averaged, and the figure is written in uW (design review DR97). The
ECO's figures hold the share and the leakage before and after the
recovery, and the number of cells swapped and taken back. Those of
the layout of record are listed below (trial E, run 031).

=============================================  ==========  ==========
Figure                                         Before      After
=============================================  ==========  ==========
SLVT share, flow's count                       27.6 %      13.3 %
Standard cells' leakage at TT, flow's sum      293.8 uW    185.8 uW
Cells kept in LVT                                          7,800
Cells taken back to SLVT                                   7,215
=============================================  ==========  ==========

On the final netlist the SLVT check reads 13.27 % of 54,303 cells, and
sign-off's leakage at TT, which counts the macros, is 2.96 mW against
release 1.5's 3.05 mW (run 032).

The recovery takes back only the batch's cells that lie on a path under
a margin. A swapped cell that only loads a net of such a path, through
a side input, is not found, and no last check over every endpoint
follows the batches. On trial c9's finished layout the recovery left
three endpoints under 20 ps worse than before, the worst from 19.3 to
18.4 ps (design review DR96). On the layout of record the flow reads
+23.0 ps of setup at SS after the recovery, against +23.8 ps before it
(run 031), so no endpoint ends under the margin in its reading, but the
endpoints were not compared one by one with their slack before the
recovery.

==========================
14 Speed grade of 1.2 GHz
==========================

14.1 Configuration
------------------

The same block is to be closed at 1.2 GHz, with one layout that signs off
in both grades. The 1.05 GHz grade keeps every target above. The 1.2 GHz
grade differs from it only in the functional period of ``clk_core``, at
most 0.833 ns in its locked limits, and in the stated macro power,
scaled with the clock to 1.72 mW per ``fakeram_256x64`` and 1.15 mW per
``fakeram7_256x32``. The fill clock, scan shift, uncertainties, port
budgets in picoseconds, outline, layers, SLVT share and drop limit are
unchanged. The files of each grade are listed below.

==============  ================================  ==================================
Item            1.05 GHz                          1.2 GHz
==============  ================================  ==================================
Configuration   signoff/chroma_sampler.toml       signoff/chroma_sampler_1200.toml
Design file     design.json                       designs/chroma_sampler_1200.json
clk_core        0.952 ns                          0.832 ns
rst_fill_n      1.25 ns                           0.832 ns
Views           views/                            views/1200/ (constraints, Liberty)
make            ``make signoff``                  ``make signoff GRADE=1200``
==============  ================================  ==================================

Both configurations include the settings they share (crossings,
allowances, scan insertion, feed points, the drop goal of 1.0 %, macros
and the abstract views). Both name the same RTL, bench, plusargs and
vector files, and sign-off adds the core period of each design file to
every run, so each grade's runs, reset lengths and activity are at its
own period. The grade runs at 0.832 ns and not at its limit of
0.833 ns, because the testbench keeps the core and fill edges apart only
when the core half period is a whole picosecond. At 0.833 ns the half
period is 416.5 ps, and core edges would meet fill edges from 257.8 ns
on, every 520.6 ns, where the two clock processes run in the
simulator's order. The testbench stops with a failure on such a period.
At 0.832 ns the workload measures 4.657 Gpixel/s with a latency of 12
cycles (run 014).

The layout is built at the constraints of one grade, set by
``LAYOUT_GRADE``, and signed off in both. Release 1.1 was built at
1.05 GHz. From release 1.2 the layout, synthesis included, is built at
1.2 GHz, because those constraints bound every path at least as tightly
as the 1.05 GHz ones, except the duty-cycle allowance, which is 5 ps
larger at 1.05 GHz on half-cycle paths that have 60 ps more time
there.

14.2 Release 1.1 at 1.2 GHz
---------------------------

The grade's sign-off timing on the release 1.1 layout misses setup at SS
by 43.9 ps, with 819 of 16,629 endpoints failing and a total negative
slack of 12.14 ns (run 014). Hold, clock slew, port-register offsets,
crossings, reset pins and the shift mode pass. The classes of paths are
listed below, from the worst path of each endpoint on sign-off's
parasitics (``make paths GRADE=1200``, the router's timer, which reads
up to 5 ps apart from sign-off).

========================================  =========  ==========  ==============  ==============
Class at SS                               At 0.952   At 0.832    TNS at 0.832    Failing ends
========================================  =========  ==========  ==============  ==============
Vertical pass, S5 and S6                  78.2 ps    -41.8 ps    -6,524 ps       434 of 1,348
Lanes, S7 and S8                          77.6 ps    -42.4 ps    -2,720 ps       168 of 696
Matrix, S9 and S10                        71.4 ps    -48.6 ps    -3,715 ps       235 of 1,744
Coefficient reads (out of macro)          53.0 ps    -7.0 ps     -12.5 ps        2 of 2,198
Texel address and data (into macro)       87.4 ps    27.4 ps     0               0
Fill side                                 146.5 ps   26.5 ps     0               0
Decode and request port                   190.7 ps   70.7 ps     0               0
Result port                               313.4 ps   193.4 ps    0               0
Crossings and reset pins                  455.3 ps   335.3 ps    0               0
========================================  =========  ==========  ==============  ==============

Every full-cycle path loses the 120 ps of the shorter period, and every
half-cycle path 60 ps. The plan's estimates hold: the multiplier stages
about 45 ps short, the vertical table reads about -7 ps and the texel
address paths about 27 ps. The worst paths of the matrix and the lanes
end in ripple carry chains of their final sums (nine ``MAJx2`` cells and
thirteen full-adder carries, nearly all LVT). The worst path of the
vertical pass starts at a coefficient register whose output takes 114 ps
into its fan-out, and goes through the product compression. On each of
them the launching clock arrives 30 to 40 ps after the capturing one
under the 5 % derate, of which the common part of the tree returns 10 to
21 ps. Of the macros, only the vertical table of row pair 0 misses on
its read half (-7.0 ps), and that of row pair 1 keeps +0.1 ps, while
their write halves hold 76.1 and 86.2 ps.

14.3 Closure
------------

The grade was closed on a new layout built at 0.832 ns, with the outline,
macro placement, pins, bump plan, regions and latency unchanged and no
change of RTL (run 016). Synthesis at the grade gave 44,652 cells and
6,880.8 um2 with 13.7 % SLVT, against 43,913 cells and 6,805.1 um2 at
0.952 ns, and placement gave the same region use as release 1.1. The
levers that closed it are listed below in the order in which the flow
applies them.

=================================  =========================================  ================================
Lever                              Classes                                    Area and drop
=================================  =========================================  ================================
``VSS`` M6 straps over the texel   drop on both rails                         M6 tracks over the texel rows,
rows, ``VDD`` M7 straps over the                                              M7 tracks over the coefficient
coefficient macros                                                            macros
SLVT swaps on every path under     vertical pass, lanes, matrix, reads        none; SLVT 25.4 % of cells
the margin, ahead of each repair
Clock lead buffers, 55 ps aim at   reads of the vertical tables               8 buffers; taken from the write
the vertical tables                                                           halves
Repair of failing paths alone,     what the swaps leave                       about 20 um2
and delay cells for hold
Sizing down in the ECO in a        channels back under 25 %                   -4.9 um2 in the channels
region over its budget
=================================  =========================================  ================================

An SLVT cell is about a fifth faster than its LVT twin at SS and has the
same footprint, so the swaps close most of each multiplier stage at no
area. The router's repair that sizes every cell for slack and area
together, as at release 1.1, took the middle band or the east over 70 %
in four of six layouts (8,277 to 8,465 um2), so it now changes failing
paths alone. The vertical table of row pair 0 stopped at a lead of
37 ps on the slew aim, one leaf stage (about 50 ps) short of the next
step up the tree, and its read half had 3.8 ps in a trial layout. A
buffer of its own on the net two levels up gave it 64 ps of lead on the
registers' mean, so its read half keeps 31.3 ps and its write half
34.7 ps, below the 60 ps that the plan meant to keep. In release 1.2
the lead was measured against the mean of all registers, from which the
table's own registers lie far, and the write half was not timed. From
revision B each lead is measured on the macro's own read registers and
judged on both halves. Revision B kept a write floor of 60 ps at the
vertical tables and 10 ps at the other macros, and from revision C a
lead is accepted only with 25 ps on both halves at the estimate
(section 6.3). The stage registers were not moved and no register was duplicated,
since the classes met without it.

The results at SS at 0.832 ns on sign-off's parasitics are listed below
(``make paths GRADE=1200``, router's timer), against release 1.1.

========================================  ===============  ===============
Class at SS                               Release 1.1      Release 1.2
========================================  ===============  ===============
Vertical pass, S5 and S6                  -41.8 ps         +35.8 ps
Lanes, S7 and S8                          -42.4 ps         +18.0 ps
Matrix, S9 and S10                        -48.6 ps         +25.5 ps
Coefficient reads (out of macro)          -7.0 ps          +19.7 ps
Into the macros                           +27.4 ps         +34.7 ps
Hold, all, at FF                          +6.6 ps          +5.9 ps
========================================  ===============  ===============

Sign-off reads +18.1 ps of setup at SS and +4.8 ps of hold at FF at
0.832 ns, and +77.8 ps and +4.8 ps at 0.952 ns. The standard cells take
8,319 um2 in 52,919 cells, and the regions 24.9, 69.9 and 69.0 % of
their rows against 25, 70 and 70 %.

14.4 Power and drop
-------------------

At 0.832 ns the workload's power at TT is 137.2 mW on the release 1.2
layout, against 136.7 mW on release 1.1 (run 014); leakage is 3.0 mW of
it at TT, so the SLVT share of 25.4 % adds little. The grid of release
1.1 gave 0.96 % (6.70 mV) on ``VDD`` and 0.997 % (6.98 mV) on ``VSS`` at
this power.

The drop breakdown put 49 % of the worst ``VSS`` macro's drop on M8:
``VSS`` has no pad column west of x = 47 um, and the current of the
western texel macros runs east along M8. More cuts from the M4 bars to
M6, the first lever of the plan, could take at most 5 % of it. The grid
therefore adds a ``VSS`` M6 strap of 0.288 um between each pair of the
core's M6 straps over the two texel rows, and a ``VDD`` M7 strap of
0.288 um between each pair of M7 straps over the coefficient macros
(x = 160 to 205 um), 34 um from the ``VDD`` pad rows. Both lie where
signals use less than a fifth of the layer's tracks. On release 1.1's
placement they gave 0.91 % and 0.90 %.

On the release 1.2 layout the drop is 0.98 % (6.86 mV) on ``VDD`` and
0.90 % (6.29 mV) on ``VSS`` (run 016), within the block's share of
1.0 %. The worst ``VDD`` pin is the clock inverter of lane 0's
horizontal table at the north edge, where M9, M7 and the M1 and M2
rails carry most of the drop. The 0.95 % that the plan asked of the grid
before the swaps is met on ``VSS`` and not on ``VDD``. At 196 mA per rail
the most loaded ``VDD`` pad carries 24.5 mA and the most loaded ``VSS``
pad 19.6 mA, so at an equal split the texture unit may spend about
0.29 ohm from its supply to each ``VDD`` pad and 0.36 ohm to each
``VSS`` pad in this grade.


==========================
15 Functional ECO 1
==========================

Release 1.3 (commit f32b6d2) is release 1.2 with the clip flag in result
bit 31 (Chroma sampler interface, section 3.2), which the texture unit's
display path counts for HDR tone-mapping statistics. The request came
after release 1.2's layout was closed. That layout had no spare cells
and its rows were filled, so the flag was made as an ECO of every layer
on the routed release 1.2 database. This section records how release
1.3 was built. From revision B the flag is part of the sources and is
synthesized with the rest of the matrix (section 5).

15.1 Change
-----------

Release 1.2's RTL, testbench, vectors, constraints and flow stayed as
they were, and make rebuilt its routed database as the start of the
ECO, which stopped unless the final DEF equalled run 018's (md5
02364cd0...). The RTL, model and testbench changes were patches that
make applied to copies in the build, where the patched model wrote the
vector files, the new clip.vec among them. The ECO had a sign-off
configuration of its own in each grade, with the locked limits of the
grade, a ``[frozen]`` table against the start database and goals on the
ECO's changes, and its views were kept apart from release 1.2's.

The fold applied the patches to the sources, whose RTL, model,
testbench and vector files now equal release 1.3's patched copies (run
023). The patches, the ECO stage, the tap proof and the ECO
configurations are gone, and release 1.3 is rebuilt from its own
commit.

15.2 Taps
---------

At a value equal to a bound both choices of the clamp give the same
value, so synthesis need not have kept a net equal to either strict
compare of S10. Each net that the ECO tapped was therefore first proved
equal to its RTL compare, or to its complement, by simulation over
4,096 patterns and a solver's proof on the routed release 1.2 netlist
(run 019). No net equalled v > clamp high in any lane, because
synthesis had built the select of clamp high as (v > clamp high) and
not (v < clamp low). The select that passes v was proved the complement
of the channel's clip in all 12 channels, so the ECO took each clip
from an inverter on that select and built no comparator. Each select
gained one inverter input as load.

From revision B synthesis builds the compares and the clip logic from
the folded RTL, so no tap proof is needed. The equivalence of the final
netlist with the folded RTL is sign-off's equivalence check.

15.3 Implementation
-------------------

The plan of the ECO held the OR of a lane's six compares in one flag
register per lane in S10. The three channels of a lane are spread over
60 to 93 um along the east edge, each beside its result pins, and their
selects settle 40 to 60 ps before the capture edge at 0.832 ns. A first
ECO with one register per lane, fed by a NAND3 at the mean position of
the three selects, missed setup at SS on three lanes (run 019), as
listed below.

====  ===========================  ==================================
Lane  Setup into the flag, SS      Spread of the lane's selects in y
====  ===========================  ==================================
0     -1.5 ps                      32.8 to 93.3 um
1     -2.1 ps                      23.9 to 109.8 um
2     +14.8 ps                     16.6 to 90.6 um
3     -45.7 ps                     13.1 to 106.5 um
====  ===========================  ==================================

Release 1.3 therefore holds the clip of each channel in a register of
its own beside its select, and S11 takes the OR of the three registers.
The folded RTL has the same form (section 5). The cells that the ECO
added to release 1.2 are listed below.

=============  =====  =========================================================
Cell           Count  Use and place
=============  =====  =========================================================
INVx1          12     clip of a channel from its pass select, beside the
                      select's driver
SDFHx1         12     clip register ``g_lane[l].u_color_matrix.clip_flag[ch]``,
                      beside the inverter
NAND3x1        4      OR of a lane's three clips from the registers' QN,
                      beside result[31]
AND2x2         4      clip AND the enable of bit 30, into D of result[31]
HB1xp67        4      delay cells on new scan hops that missed the hold margin
TIELOx1        -4     ties on D of result[31], removed
=============  =====  =========================================================

The 36 new cells take 5.9 um2 on sites freed from fillers in the east
40 um of the core, and no other cell moved or changed size. The east
region rose from 69.0 % to 69.1 % of its rows. Each clip register joined
the leaf clock net of its channel's registers nearest to it, and was
stitched into the ``clk_core`` chain whose hop it lengthened least.
Eight chains grew, to 457 to 460 flops: chains 2, 8, 11, 13 and 15 by
one flop, 3 and 14 by two and 4 by three. The polarity at ``scan_out``
changed on the chains that gained an odd number of flops: 2 became
inverted, and 4, 8, 11, 13 and 15 became true. Revision B stitches its
chains anew.

15.4 Results and verification
-----------------------------

Release 1.3's figures at sign-off are listed below beside release
1.2's (run 019 for the ECO, run 018 for release 1.2).

===========================  ==================  ==================  ==================  ==================
Figure                       1.2, 1.05 GHz       ECO 1, 1.05 GHz     1.2, 1.2 GHz        ECO 1, 1.2 GHz
===========================  ==================  ==================  ==================  ==================
Setup at SS                  +77.8 ps            +77.8 ps            +18.1 ps            +18.1 ps
Hold at SS, FF               +15.0, +4.8 ps      +15.0, +5.1 ps      +15.0, +4.8 ps      +15.0, +5.1 ps
Power at TT                  120.7 mW            120.7 mW            137.2 mW            137.2 mW
Drop VDD, VSS                0.86, 0.79 %        0.86, 0.79 %        0.98, 0.90 %        0.98, 0.90 %
Cells, cell area             52,919, 8,318.6     52,951, 8,324.5     52,919, 8,318.6     52,951, 8,324.5
===========================  ==================  ==================  ==================  ==================

The router extended the touched nets from their routed wires, and
sign-off counted 96 nets rerouted against release 1.2 (36 new, 4
removed, 56 changed). Seven of the changed nets had not been touched
by the edits and were moved beside the new cells (run 019). On the
flow's extraction at 0.832 ns the worst setup through the 12 selects
fell from +21.0 ps to +20.1 ps, and the matrix class kept +25.5 ps at
SS on sign-off's parasitics.

The patched testbench computes bit 31 in its own reference and checks it
in every run. It drives every channel of every lane to clamp low - 1,
clamp low, clamp high and clamp high + 1, and it covers disabled lanes,
a pixel request in the cycle after an offsets-and-clamp packet, clamp
low above clamp high, and a request in the first cycle after a core
reset in mid-traffic. The head's testbench is that testbench. Sign-off
proved the ECO netlist equal to the patched RTL and to its resynthesis,
and a proof of the project's own showed it equal to the release 1.2
netlist at every output but res_data bits 31, 63, 95 and 127, in the
functional mode with scan_en at 0 and the SI pins cut (runs 019 to 021).
The shift mode was covered by the scan shift simulation through every
chain at its new length. The proof of a netlist against a reference
netlist stays in the make rules for a later ECO.


================
16 Spare cells
================

From revision B the base layers hold spare cells, so that a later change
of function or timing can be made in the metal and via layers alone.
The spares are LVT. A metal-only change cannot change a cell's
threshold, so the spares must be fast enough for a late fix as they
stand, and LVT keeps them out of the SLVT share.

16.1 Kit
--------

A cluster contains the 14 cells below, 6.318 um of row and 1.706 um2.

=====================  =====  ====================================
Cell                   Count  Name of the cell in the cluster
=====================  =====  ====================================
SDFHx1_ASAP7_75t_L     2      ``sdfh_0``, ``sdfh_1``
NAND2x1_ASAP7_75t_L    2      ``nand2_0``, ``nand2_1``
NOR2x1_ASAP7_75t_L     2      ``nor2_0``, ``nor2_1``
AOI22xp5_ASAP7_75t_L   1      ``aoi22_0``
OAI22xp5_ASAP7_75t_L   1      ``oai22_0``
XOR2xp5_ASAP7_75t_L    1      ``xor2_0``
INVx2_ASAP7_75t_L      2      ``inv_0``, ``inv_1``
BUFx4f_ASAP7_75t_L     1      ``buf_0``
TIELOx1_ASAP7_75t_L    1      ``tielo_0``
TIEHIx1_ASAP7_75t_L    1      ``tiehi_0``
=====================  =====  ====================================

A channel set contains one INVx2, one BUFx4f and one TIELOx1 of the same
flavour (0.219 um2) and no flip-flop.

16.2 Grid and names
-------------------

The clusters stand on a grid over the middle band and the east region,
with a step of about 20 um, and the channel sets at the die-edge end of
each texel channel, as listed below. Each region takes as many columns
as the step fits into its width. A grid point that falls on a macro or
its halo moves to the nearest edge outside them, so that no cluster is
split around a macro.

=============  ========================  ======================================  ======  =====
Region         Rows                      Columns                                 Groups  Cells
=============  ========================  ======================================  ======  =====
Middle band    2, 16.8 um apart          8, about 20.8 um apart                  16      224
East           5, 23.5 um apart          4, 18.4 um apart; column 2 moves to     20      280
                                         the lane macros' east edge (202.7 um)
                                         in the rows beside them
Channels       1, 1.5 um inside the      1 per channel, at its centre line       8       24
               die-edge end
Total                                                                            44      528
=============  ========================  ======================================  ======  =====

A cluster is named ``spare_`` with its region (``b`` for the middle
band, ``e`` for the east, ``c`` for the channels), its row counted from
the south and its column from the west, such as ``spare_b1_03``. A
channel set has row 1 and the column of its bank, ``spare_c1_01`` to
``spare_c1_04`` for banks 0 to 3 at the north edge and ``spare_c1_05``
to ``spare_c1_08`` for banks 4 to 7 at the south edge. A cell takes the
cluster's name and its own from the table of section 16.1, such as
``spare_e3_02_sdfh_1``. The place of every spare is listed in the
hand-off view ``spares.txt``.

16.3 Ties
---------

Every input of a spare, the D, SI, SE and CLK pins of the flip-flops
included, is on its cluster's TIELO, whose net is named after the
cluster (``spare_b1_03_tie_low``). Every output is open but the TIELO's.
The TIEHI is itself a spare, for a change that needs a constant 1. A
TIELO drives 29 inputs in a cluster and 2 in a channel set. Its Liberty
states no capacitance limit and no arc, and the constraints set none,
so the load of the heaviest tie net is reported for the record at the
clock tree and on the routed layout.

16.4 Placement
--------------

The spare gates are created at placement, after legalization, on free
sites found by query (the rows less the placed cells, the hard
blockages and the macros with their halos). The cells of a cluster are
packed widest first, each on the free site nearest its grid point. Each
spare is FIRM and dont_touch, and so is its tie net.

A dont_touch flip-flop stops the tree builder, so the spare flip-flops
are created only after the clock tree and the macro clock leads are
set, before the repair, on free sites of their clusters in the same
way. They are on no clock net and in no chain, so neither the tree nor
the chain lengths change. Every step that would take a spare skips
``spare_*`` by name: the scan swap, the scan stitcher, the threshold
swaps, the region size-down and the removal of lead buffers without
loads. The router's repair leaves the spares because they are
dont_touch. The view read-back accepts exactly the clock pins of the
spare flip-flops that no ECO uses as unclocked (section 16.5).

16.5 Check
----------

The layout writes a record of the spares when it places them (name,
cell, place, orientation, status and the net of every pin). After each
later stage the flow compares the layout with the record and with the
grid, and fails on any difference. It checks the count, the cell type
with its threshold flavour, the location and orientation, FIRM and
dont_touch, every input on its cluster's tie net, every output open but
the TIELO's, and no other pin on a tie net. The floorplan check and the
views judge the final layout by the same rules. A spare that the use
record leaves out must be wired exactly as placed, and a tie net that
reaches a pin outside its cluster's spares, or a port, fails both
(design review DR98).

A metal-only ECO writes a second record, of the spares that it uses.
Each line holds the instance, its use (one word of lower-case letters,
digits and underscores) and every pin as ``pin=net``, sorted as in the
first record, with ``-`` for an open output. An input of a used spare
is never left open, since it would float. The flow's scripts read it
from the variable ``SPARE_USE_RECORD``, and without it no spare is used.
A used spare keeps the cell, place, orientation, status and dont_touch
of the first record, has exactly the connections of the second and no
pin on a tie net. A used spare flip-flop counts as a scan flop, so the
chain trace, the scan enable check, the views and their read-back take
it with its clock. Every other spare keeps the rules above, so a spare
that has changed without a line in the record fails, as does a line
that names no spare. The TIELO of a cluster cannot be used, because the
cluster's other spares stay on its net. The hand-off view ``spares.txt``
then ends each line with the use, or ``left``.

The record applies only to the layout of a metal-only ECO. The
floorplan check and the layout picture take it only for a DEF outside
the layout folder of the base, so that a record set for an ECO does not
reach the layout that the ECO starts from (design review DR86). The
moved nets of an ECO are listed from its layout, its start and its list
of edited nets (``make net-changes``), and its netlist is proved
against the start's netlist at ``scan_en`` 0 outside the bits that it
is meant to change (``make equiv-reference``).

16.6 Reach
----------

The reach of a register is the Manhattan distance from its centre to
the centre of the nearest cluster, where a cluster's centre is that of
its cells' bounding box. The reach of the middle band and the east
counts the clusters alone. The reach of the channels counts the
clusters and the channel sets. The project's floorplan check reports the
cluster count, the cells of each cluster and the largest reach of each
region on the placed layout in CI and on the final layout among the
project's own checks. It fails where a cluster is missing or short of
cells, or where a register of the middle band or the east lies more
than 22 um from a cluster. That limit is the far corner of an east grid
cell, 21.0 um from its grid point, plus about 1 um for the packing of
the cluster around its point. The channels have no limit. The reach
figures of the final layout are given in the run record of the layout
and in the release notes.

After an ECO the reach counts the spares that are left. A cluster then
stands at the centre of the cells that it has left and counts while it
has one that an ECO may use, so that its TIELO alone does not keep it,
and the 22 um limit applies as before. The check also reports
the reach to the nearest flip-flop left, without a limit, and the
spares used and left.

16.7 Room
---------

The region budgets of section 9.2 count every spare. The band's 16
clusters take 0.52 points of its rows, so the band first recovered the
room in a trial without spares (section 9.2), and the ECO's recovery on
the final layout aims at the budget less 0.1 points with the spares in
place.

16.8 Use in a later ECO
-----------------------

A metal-only ECO connects a spare's inputs to the new logic and cuts
them from the tie net. A spare flip-flop used as a register follows the
rules below.

* Its clock comes from a leaf net of its own domain whose clock gate
  opens exactly in the cycles in which the register must load. Where no
  such leaf lies near, it takes an ungated leaf of that domain, or any
  leaf of its domain, and a hold mux built from spare gates (AOI22 and
  INV, with QN fed back) loads it only when its enable is asserted. A
  leaf whose gate opens more often (a lane's stage gate opens on every
  valid row pair) would load the register in cycles where it must hold.
* It joins a chain of its own domain, with SE on ``scan_en``, and the
  chain's length and polarity are stated again.
* The nearest leaf or chain is not always the right one. The west end
  of the middle band holds ``clk_fill`` registers (the fill FIFO and its
  synchronizers) beside ``clk_core`` ones, and within ``clk_core`` the
  nearest leaf may sit behind a gate with an unrelated enable.

The channel sets hold no flip-flop, so a change to a bank's registers
can use only their gates, and a new register in a channel stays an ECO
of every layer, as ECO 1 was. The ECO's equivalence check with its
patched RTL covers the load rule, and its crossing check and scan shift
simulation cover the domain and chain rules. ECO 2 of release 1.5
followed these rules with two spare flip-flops on ungated leaves
(section 17).

16.9 Spares in use
------------------

The release in the sources uses no spare. The clip flag mask of ECO 2
is part of the RTL (section 5) and is built by synthesis from ordinary
cells, and no spare use record is set, so every check expects all 528
spares on their ties. A spare use record applies only to the layout of
a metal-only ECO. Release 1.5 used 19 spares for the mask and left 509
(section 17), and its ``spares.txt`` names each spare's use or
``left``. Revision C's layout places the grid of sections 16.1 and
16.2 again, 528 spares in 36 clusters and 8 channel sets, and every
spare in it is unused and on its ties. Its ``spares.txt`` lists all 528
as ``left``, and the reach is 19.5 um in the band and 20.4 um in the
east (run 032).



=====================
17 Metal-only ECO 2
=====================

Release 1.5 (commit 4ca04ff) is release 1.4 with metal-only ECO 2, which
added the clip flag mask of section 5. The display path that counts
clipped pixels found that with a limited-range clamp (64 to 940) most
dark and bright pixels of ordinary video are flagged, and some surfaces
need bit 31 held at 0. The request came after release 1.4's layout was
closed, so the mask was made in the metal and via layers alone, from
the spare cells of section 16. This section records how release 1.5 was
built. Its figures are those of run 027 at 0.832 ns, and the release
run is run 028.

17.1 Change
-----------

Packet target 5, reserved and without effect up to release 1.4, became
the clip control packet. A reserved bit of an existing packet was not
taken for the mask, because the interface lets a sender fill reserved
bits freely (the project's own testbench and vectors put random values
there), so a tag unit built to release 1.4 could have set it by
accident (design review M2).

Release 1.4's sources, testbench, vectors, constraints and flow stayed
as they were, and make rebuilt its routed database as the start of the
ECO, which stopped unless the final DEF equalled run 025's (md5
bfd443ac...). The RTL, model and testbench changes were patches in
``eco/eco2`` that make applied to copies in the build, where the
patched model wrote the vector files. The ECO had a sign-off
configuration of its own in each grade, ``chroma_sampler_eco2`` and
``chroma_sampler_eco2_1200``, with the locked limits of the grade and a
``[frozen]`` table against the start that kept the base layers, ports,
pins, pin order and outline. Its goals allowed no cell added, removed,
moved or resized and at most 50 nets rerouted. Its views went to
``views/eco2/`` and ``views/eco2/1200/``.

17.2 Implementation
-------------------

The mask could act in S10, on the D inputs of the 12 clip registers, or
in S11 through a copy one cycle later. Both forms are exact. The S11
form was taken, because it put 4 pairs of gates on the D inputs of
result bit 31, which kept 172.6 ps of setup or more at SS, instead of
12 pairs on the compares of S10, the critical paths of the matrix
class, at the price of one more flip-flop. The RTL patch had the same
form as the ECO netlist, register for register, and the folded RTL
keeps it.

The ECO used 19 spares in six east clusters and left 509, as listed
below.

====================  ======  ====  ====
Cell                  Placed  Used  Left
====================  ======  ====  ====
SDFHx1_ASAP7_75t_L    72      2     70
NAND2x1_ASAP7_75t_L   72      6     66
NOR2x1_ASAP7_75t_L    72      2     70
AOI22xp5_ASAP7_75t_L  36      1     35
INVx2_ASAP7_75t_L     80      7     73
BUFx4f_ASAP7_75t_L    44      1     43
Other cells           152     0     152
Total                 528     19    509
====================  ======  ====  ====

The decode of target 5 from the S8 payload register and
``packet_valid[8]``, the hold mux and the mask register were taken from
``spare_e3_03``, the cluster beside the payload register. The copy and
a BUFx4f that drove it down the east edge were taken from
``spare_e3_04``, and each lane's NAND2 and INV from the cluster nearest
its result register. No clock gate opened on a clip control packet
alone, so by the load rule of section 16.8 (design review DR78) the
mask register took the ungated leaf of ``packet_valid[8]`` with a hold
mux of spare gates, and the copy the ungated leaf nearest its cluster.
The mask register joined chain 8 (460 to 461 flops) and the copy chain
6 (457 to 458). Each drove the next flop's scan input from QN, so both
chains reversed their polarity at ``scan_out``, and the chains held
7,567 flip-flops. The used spares and their nets are listed in run 027
and in release 1.5's ``spares.txt``.

The ECO stage connected the spares, cut their inputs from the tie nets,
stitched the two flip-flops, wrote the record of the spares used and
routed the touched nets incrementally. It added, removed, moved and
resized no cell, fill included, so neither the repair nor the router's
antenna diodes ran. The new paths kept at least 172.6 ps of setup at
SS and 17.1 ps of hold at FF, so no spare was needed as a delay.
Sign-off counted 43 nets rerouted: 22 touched by the edits, 19 new and
2 that the router moved beside a new wire.

17.3 Sign-off
-------------

Equivalence compared the ECO netlist with the patched RTL, and a proof
of the project's own showed it equal to release 1.4's netlist at every
output but ``res_data`` bits 31, 63, 95 and 127, in the functional mode
with ``scan_en`` at 0. The scan shift simulation shifted every chain of
the ECO netlist at its new length. Both grades gave SIGNOFF PASS with
the release bars from a clean checkout of 4ca04ff, with no cell of the
base layers changed (run 028).

17.4 Fold
---------

Revision C (release 1.6) is a new layout of release 1.5's function, so
ECO 2's patches were applied to the sources, whose RTL, model,
testbench and vector files now equal release 1.5's patched copies (run
029). Synthesis builds the mask and its copy as ordinary registers, and
sign-off's equivalence compares the final netlist with the folded RTL.
The patches, the ECO stage, its configurations and the proof against
release 1.4 are gone, and release 1.5 is rebuilt from its own commit.
Release 1.5's views were in ``views/eco2/`` and ``views/eco2/1200/`` at
that commit, and ``views/`` and ``views/1200/`` now hold release 1.6's.
The spare use record, the listing of moved nets and the
proof of a netlist against a reference netlist stay for the next
metal-only ECO (section 16.5).

Row pair 0's vertical table keeps 31.6 ps for its two halves at
0.832 ns in release 1.5 (design review DR82). Revision C's layout gives
it 63.7 / 23.2 ps, 86.9 ps summed (sections 6.3 and 9.4, run 032).


=================================
18 Two-lane derivative
=================================

The derivative ``chroma_sampler_2lane`` is a second level of the project
for SoCs that drive 8K60 panels. It builds the same units at LANES = 2,
takes one row pair (two pixels) per cycle, and carries release 1.6's
function, the clip flag in result bit 31 and its mask included. It has
19 macros on its own 2:1 outline and two speed grades, 1.05 GHz and
1.2 GHz (section 18.10). The four-lane block keeps its name, RTL,
outline, grades and configurations. Sections 1 to 17 describe the
four-lane block, and this section gives what differs at two lanes. The
ports and words at both levels are given in the Chroma sampler
interface.

18.1 Level and ports
--------------------

The top module ``chroma_sampler_2lane`` instantiates ``chroma_sampler``
with LANES = 2 as ``u_sampler``, so every instance of the derivative's
netlist carries that prefix. ``chroma_sampler``, the request decoder and
the coefficient store take LANES as a parameter, 4 by default, and every
other unit follows from their port widths. At LANES = 4 no instance or
generate name changed, and the four-lane netlist and layout rebuilt
release 1.6's byte for byte (run 035). ``make`` picks the level with
``LEVEL=chroma_sampler_2lane``. Each level has its own design file,
sign-off configuration, layout settings, floorplan script and build
folder (``build`` and ``build/2lane``).

The ports of the derivative are listed below.

==============  ===  =====  ==========  ==========================================
Port            Dir  Width  Clock       Edge
==============  ===  =====  ==========  ==========================================
clk_core        in   1      -           west, middle
clk_fill        in   1      -           west, middle
rst_core_n      in   1      async       west
rst_fill_n      in   1      async       west
req_valid       in   1      clk_core    west, north half
req_data        in   96     clk_core    west, north half
fill_valid      in   1      clk_fill    west, south half
fill_addr       in   11     clk_fill    west, south half
fill_data       in   128    clk_fill    west, south half
fill_ready      out  1      clk_fill    west, south half
res_valid       out  1      clk_core    east
res_data        out  64     clk_core    east
scan_en         in   1      static      west
scan_in         in   16     both        west, at the height of each chain
scan_out        out  16     both        east, at the height of each chain
==============  ===  =====  ==========  ==========================================

18.2 Pipeline and memories
--------------------------

The pipeline of section 3 is unchanged, 12 stages from request to
result, with one vertical pass and two horizontal passes and matrices.
The texel store, the fill FIFO, the stager and the crossbar are those of
the four-lane block. The coefficient store holds one vertical table (row
pair 0) and the horizontal tables of lanes 0 and 1::

    16 x 16.72 x 42.0 + 3 x 8.36 x 42.0 = 11,235.8 + 1,053.4 = 12,289.2 um2

That is 19 macros against the limit of 24. The throughput of section 12
halves::

    2 pixels x 31/32 / 0.952 ns = 2.035 Gpixel/s

which stands 0.25 % above the 2.03 Gpixel/s that the workload must
show, so the testbench counts pixels over exactly the steady-state
window, with the one bubble in 32 that the tag unit leaves. The fill
supply of 263 M words/s covers the 8K60 demand of 124 M words/s as at
four lanes.

18.3 Size
---------

The first synthesis of the derivative at 0.952 ns at SS counted 26,419
cells with 4,235.8 um2 of standard cells, 5,877 flip-flops, 70 clock
gates and 2.0 % SLVT cells, against an estimate of about 30,000 cells,
4,200 um2 and 6,200 flip-flops from the count of run 001 at LANES = 2
(run 035). The layout adds about a fifth by the four-lane block's
figures, which gives about 32,000 to 35,000 instances. The first full
pass ended at 33,408 cells and 5,347.8 um2, 1.26 times the synthesized
area, and 1.29 times with the tap cells that the regions count
(run 037). The locked cell setting of
70,000 is a ceiling at twice the estimate, and the first synthesis is
held to this size budget instead (design review L4). The area of each
unit, from a synthesis that kept the modules (4,309.0 um2 in all), is
given below with the region that holds it.

====================================  ========  ==========================
Unit                                  Area um2  Region
====================================  ========  ==========================
Fill FIFO and read mux                433.3     west strip
Request decoder                       201.3     west strip
Bank registers (texel store)          253.7     channels
Staging words (stager)                350.9     channels
Crossbar                              375.6     middle band
Configuration registers               131.6     middle band
Vertical pass                         912.0     middle band (880), east (32)
Vertical table registers              116.7     middle band
Horizontal passes                     459.6     north-east and south-east
Matrices                              998.9     north-east and south-east
Horizontal table registers            69.5      north-east and south-east
====================================  ========  ==========================

18.4 Outline and regions
------------------------

The die follows from the first synthesis by the row rule of section
9.1. At 46 % the core must hold::

    4,235.8 / 0.46 + 12,289.2 = 9,208.3 + 12,289.2 = 21,497.5 um2

The row count nearest 46 % is 380, which gives::

    core  = 209.52 x 102.60 um = 21,496.8 um2
    die   = 213.84 x 106.92 um = 22,863.8 um2 (west to east x north to south)
    utilization = 4,235.8 / (21,496.8 - 12,289.2) = 46.0 %

The outline is a setting of the derivative's floorplan (380 rows), and
the floorplan stops where the netlist's utilization leaves 46 % +- 2
points.

Most of what the four-lane middle band holds does not shrink with
LANES: the fill FIFO, the eight staging words, the column selects and
the decode (design review L1). The derivative therefore has five
regions. The store is set back from the west edge, so that a
full-height west strip holds the FIFO, its read mux and the request
decode. Each bank's staging word drives its macros' write-data pins,
so it is placed in its bank's channel beside the bank registers, in
channels of 6 um. The middle band holds the crossbar, the configuration
registers and the vertical pass. The east is split between the lanes
at equal rows (design review L2): two coefficient macros stand on the
north edge and one on the south, so the boundary lies at y = 47.79 um,
5.67 um below the die's centre, and lane 0's table stands back to back
with the vertical table so that the north-east's free columns are
contiguous.

The budgets are derived from the unit areas, raised by a fifth for
the scan flip-flops, the tree, the repair and the hold cells, with the
spares counted. The last 32 um2 of the vertical pass, its final sums,
are budgeted in the east, because the whole pass would put the band at
71.4 %. A west strip of 10 um would plan 81.6 %, so the store is set
back by 12 um.

==============  =========  ==================================  ===========  =======  ======
Region          Rows, um2  Contents                            Planned um2  Planned  Budget
==============  =========  ==================================  ===========  =======  ======
West strip      1,146.9    FIFO, read mux, decode, 5 clusters  772.6        67.4 %   70 %
Channels (8)    1,324.5    bank registers, staging words,      727.3        54.9 %   70 %
                           8 channel sets
Middle band     2,600.3    crossbar, configuration, vertical   1,818.3      69.9 %   70 %
                           pass, 8 clusters
North-east      1,376.0    lane 0 pass and matrix, 6 clusters  945.4        68.7 %   70 %
South-east      1,380.8    lane 1 pass and matrix, 6 clusters  947.4        68.6 %   70 %
All             7,828.5                                        5,211.0      66.6 %
==============  =========  ==================================  ===========  =======  ======

The first full pass met every budget on the placed layout and missed
three on the final one (west strip 73.2 %, band 71.7 %, north-east
70.8 %, run 037), because the layout grew by 1.29 times, not by the
fifth that the budgets assume. Most of the west strip's growth is one
hold cell on the shift path of each of the FIFO's 1,152 fill
flip-flops. The budgets stand, and the closure met them on the final
layout (section 18.9).

The placer holds each bank's registers and staging word to its channel
in a placement group while cells are spread, because their reads and
writes pull them into the band, and it holds the west strip to 68 %
and each half of the east to 67 % while spreading, which moves the
vertical pass into the band. From the closure it also holds the band,
less its east 15 um, to 73 % (section 18.9). The project's utilization
script reports
each region on the placed and the final layout and fails where one is
over its budget.

18.5 Floorplan, clocks, scan and power
--------------------------------------

The store keeps the four-lane arrangement: two rows of eight macros,
the lo and hi macro of each bank turned MY and R0 so that their pin
edges face the bank's channel, flush with the north and south edges,
with 18.58 um of middle band between the rows. The vertical table
stands on the north edge at the east end of the store, its pins facing
west into a 6 um channel of its own, with lane 0's table back to back
east of it. Lane 1's table stands on the south edge against the store,
its pins facing the south-east.

On the west edge the fill port lies south of the middle and the
request port, ``clk_core``, ``rst_core_n`` and ``scan_en`` north of
it. On the east edge ``res_valid`` and lane 0 (``res_data[31:0]``)
lie north, and lane 1 (``res_data[63:32]``) south. Each ``scan_in``
and ``scan_out`` sits at the height of its chain. Pins are on M6 as in
the four-lane block.

The clock structure is the four-lane block's (section 11): ``clk_core``
enters at the middle of the west edge and runs a trunk east along the
band, the macros take inverted clocks with their leads, and
``clk_fill`` serves only the FIFO's write side at the west end. The
5,877 flip-flops form 16 chains, 2 on ``clk_fill`` and 14 on
``clk_core``, regrouped by clock leaf after the tree (section 18.9).
The grid keeps the four-lane pitch rules and is fed from a bump plan of
the derivative's own (section 18.8). Power at the workload was
estimated at about 80 mW of macros and 15 mW of logic, the first full
pass read 99.1 mW, 83.2 mW of it in the macros (estimate, run 037), and
the layout of record reads 99.4 mW, 83.2 mW of it in the macros
(estimate, run 039). Spare clusters follow section 16's rules on the
west strip, the band and both halves of the east: 25 clusters and 8
channel sets, all unused.

18.6 Targets and goals
----------------------

The targets are the block specification's, unchanged, in the
derivative's locked limits. As for the four-lane block, the project's
configuration and own checks hold the goals below.

==========================================  ====================================
Goal                                        Value
==========================================  ====================================
Setup at SS, 0.952 ns                       at least +20 ps
Hold at FF, both modes                      at least +5 ps
Block's own static drop                     1.0 % per rail
Every macro half, 0.952 ns at SS            at least 20 ps
Every clock tree pin at SS                  at most 50 ps
SLVT share                                  below 32 % of cells
Region density                              70 % of each region's rows
==========================================  ====================================

The outline, 213.84 x 106.92 um (22,863.8 um2), is a setting of the
derivative's floorplan. Since the first pass the derivative's locked
limits hold it as a die area goal of 22,700 to 22,900 um2, which admits
379 or 380 rows.

18.7 Verification
-----------------

One testbench serves both levels, the level picked by the bench define
``SAMPLER_LEVEL`` of each design file. The model writes the two-lane
vectors into ``tests/cases/2lane``. The sign-off configuration of the
derivative runs every check, with coverage and mutants of its own
bench runs. CI runs the derivative's lock, design, bench, coverage and
mutant checks,
its flow through placement, the proof of that netlist against its RTL,
the early sign-off on its placed DEF, the floorplan and scan check and
the scan shift and reset simulations on the placed netlist, and proves
the four-lane RTL at head against that of 17dd9ad.


18.8 Bump plan and drop
-----------------------

The derivative is placed in the texture unit of another SoC, whose
bump plan is set with the block's outline. It keeps the four-lane
block's 16 um pads, 50 um apart for each rail, with the rails 25 um
apart in x and y, and sets the array's phase for its own die. Eight
columns and four rows of pads fit with every pad centre 8 um or more
inside the die. ``VDD`` takes the odd columns and rows, counted from
the south-west, and ``VSS`` the even ones, so each rail has four
columns and two rows, and ``VDD`` has the east column and the top row,
beside the coefficient macros and the top rows of the core. The pad
centres are listed below.

=====  ======================  ==============  ====  ===========
Rail   Columns, x um           Rows, y um      Pads  Feed points
=====  ======================  ==============  ====  ===========
VDD    46, 96, 146, 196        42.905, 92.905  8     120
VSS    21, 71, 121, 171        17.905, 67.905  8     120
=====  ======================  ==============  ====  ===========

The array lies 10.92 um west and 14.445 um north of its place centred
on the die, and ``make power-sources`` takes that phase from the
level's setting. The 8 um margins allow the east ``VDD`` column between
x = 183 and 205.84 um and the top ``VDD`` row between y = 83 and
98.92 um. Within them the rails trade their far corners, the
south-west for ``VDD`` (the west strip and bank 4's lo macro) and the
north-east for ``VSS`` (the coefficient macros and the east region),
and the phase was chosen from sign-off's drop analysis so that both
rails read about the same drop (run 040). The M9 strap offset of
1.073 um and the first pass's M8 offset of 0.194 um put a strap of each
rail within 0.009 um of every pad row and column of its rail. The rows
lie 0.095 um off the whole micrometre so that M8 keeps its offset,
because the grid extends each M7 strap to the last M8 strap of its
rail, and so no shape on M7 or below changes with the plan. The bands
of section 10.3 as drawn for the derivative (``VSS`` straps on M6 over
both texel rows, ``VDD`` straps on M7 over the coefficient macros at
x = 170 to 198 um and one ``VDD`` strap on M6 at y = 102.98 um) stay
as they are.

The drop of both plans is listed below (sign-off's analysis at 99.1 mW,
estimate). The chosen plan's figures are those of its grid drawn again
on the first pass's placement.

=====  =========================  =========================  ===================================================
Rail   Centred checkerboard       Chosen plan                Worst pin, chosen plan
=====  =========================  =========================  ===================================================
VDD    1.33 %, 9.33 mV, 6 pads    0.84 %, 5.88 mV, 8 pads    u_texel_store.g_bank[4].u_lo.u_ram (x 23, y 23 um)
VSS    1.31 %, 9.15 mV, 4 pads    0.87 %, 6.08 mV, 8 pads    clkbuf_leaf_5__07027_ (x 197, y 90 um)
=====  =========================  =========================  ===================================================

The pads carry 17.7 mA on average, where the centred checkerboard's
carried 23.6 mA (``VDD``) and 35.4 mA (``VSS``). The most loaded pads
carry 24.2 mA (``VDD``, x = 46, y = 42.905 um) and 24.4 mA (``VSS``,
x = 171, y = 67.905 um), so the texture unit's 1.0 % allows about
0.29 ohm from its supply to each pad. M8 and M9 still take 58 to 65 %
of the drop at the worst pins and M7 about 15 % (the router's
breakdown by level).

The layout of record draws this grid at its own grid stage, and
sign-off reads 0.89 % (6.22 mV) on ``VDD`` at ``clkbuf_leaf_7_clk_core``
and 0.89 % (6.21 mV) on ``VSS`` at ``macro_clock_inverter_6`` there, at
99.4 mW (estimate, run 039), within the block's share of 1.0 %. The
most loaded pads carry 24.1 mA (``VDD``) and 24.4 mA (``VSS``) there
(run 040).

18.9 Closure
------------

The first full pass missed four of the derivative's goals (run 037):
the region budgets of the final layout, hold at FF, the worst clock
tree pin and the drop. The closure took each at its cause on the
380-row outline (run 039, and run 040 for the drop), and its layout of
record signs off with every goal of section 18.6 met.

The hold cells came from leaf crossings rather than from the repair
margin. Before hold repair no scan link inside one clock leaf read
under 8.8 ps of hold slack, in the first pass or in trial pc of run
039, while links across two leaves read down to -20.8 ps. The chains
as stitched by location crossed a leaf boundary at 3,939 of their 5,861
links between flip-flops, because the tree's leaf clusters and the
stitcher's 10 um columns do not line up. After the clock tree each chain is therefore
walked again leaf by leaf (``scan_reorder_by_leaf``). A chain keeps its
flip-flops, its domain, its ends and its synchronizer pairs, and its
leaves follow the mean place of their flip-flops in the chain as
stitched. In trial pc the crossings fell to 950. The timing-driven
placement keeps none of its own buffering and sizing
(``place_keep_resize`` at 0), which had added 351 um2, much of it on
paths that ended with slack. The placement then reads WNS -118.5 ps at
SS on its estimate, and timing closes from the clock tree stage on.
The placer holds the middle band, less its east 15 um, to 73 % while
spreading, because a limit over the whole band stopped its timing
repair.

The hold repair margins are derived below. The goal is +5 ps at FF in
both modes, and the margins of the scan inputs and of the ECO add to it
the drift measured from the flow's reading to sign-off's on the same
ends.

=============================  ======  =================================================
Margin                         Value   Derivation
=============================  ======  =================================================
Flow, scan inputs of links     6.5 ps  5 ps, 0.8 ps of drift of such links within 12 ps
inside one leaf                        of their bar, 0.7 ps for the rerouting of the
                                       ECO's touched nets
Flow, every other end          8 ps    as in the first pass, and for the scan inputs of
                                       links across two leaves, which drift by up to
                                       5.3 ps
ECO repair                     12 ps   5 ps, 5.3 ps of drift of the ends within 10 ps of
                                       their bar behind the gated trees of the request
                                       decoder and the crossbar, 1.4 ps that the last
                                       round's rerouting took back
ECO floor                      6 ps    under the scan inputs' margin
ECO data slew limit            295 ps  sign-off read a hold cell's output 21.1 ps over
                                       the flow (325.3 against 304.2 ps at SS), over the
                                       library's 320 ps
=============================  ======  =================================================

A first layout that gave every scan input 6.5 ps read 5.7 ps of hold
at FF at sign-off on a link across two leaves, where the flow read
7.3 ps, so the lower margin stays with links inside one leaf.

The ECO is the derivative's last stage. A region over its budget, hold
under the floor or a clock pin between 50 and 60 ps is kept as a
figure of the stage, which then completes through the final DEF, GDS
and picture, so that a clean checkout always reaches sign-off, where
the utilization check, the clock tree check and the hold goals judge
the layout (design review L5). Routing, rule, slew and load misses
still fail the stage.
Each round gives region area back after its own hold repair, and a
size-down keeps 40 ps of setup slack at its output and may cost it at
most 10 ps. The leakage recovery judges each batch on every endpoint
(design review DR96). On the layout of record the ECO kept no miss, and
its region recovery changed nothing.

The region densities of the final layout are listed below against
their budgets, in percent of each region's rows.

==============  =========  ======  ==================  ======  =====
Region          Rows, um2  Budget  First pass, final   Placed  Final
==============  =========  ======  ==================  ======  =====
West strip      1,146.9    70 %    73.2 %              64.3 %  69.0 %
Channels (8)    1,324.5    70 %    66.1 %              60.4 %  63.1 %
Middle band     2,600.3    70 %    71.7 %              62.8 %  65.3 %
North-east      1,376.0    70 %    70.8 %              64.6 %  67.7 %
South-east      1,380.8    70 %    67.3 %              64.1 %  65.5 %
All             7,828.5            70.0 %              63.2 %  65.9 %
==============  =========  ======  ==================  ======  =====

The cells that the regions count fell from 5,482.2 to 5,160.0 um2, of
which the hold cells from 2,468 (150.4 um2) to 1,316 (80.2 um2). The
results against the goals are listed below (sign-off's figures, and the
project's clock tree and macro halves checks on sign-off's parasitics).

==========================  ==================  =================  =================
Figure                      Goal                First pass         Closure
==========================  ==================  =================  =================
Setup at SS, func           at least +20 ps     +42.5 ps           +27.3 ps
Hold at FF, both modes      at least +5 ps      +2.7 ps            +9.0 ps
Worst clock tree pin, SS    at most 50 ps       50.9 ps            48.7 ps
Worst macro half, SS        at least 20 ps      41.0 ps            23.4 ps
Drop, VDD / VSS             at most 1.0 %       1.33 / 1.31 %      0.89 / 0.89 %
SLVT share                  below 32 %          17.79 %            5.72 %
Worst region, final         at most 70 %        73.2 %             69.0 %
Cells, standard-cell area                       33,408, 5,347.8    30,184, 5,025.6
                                                um2                um2
==========================  ==================  =================  =================

18.10 Speed grade of 1.2 GHz
----------------------------

The SoCs that take the derivative clock their texture units from the
GPU clock, which runs at 1.2 GHz in their top bin, so the derivative is
closed at 1.2 GHz as the four-lane block was (section 14). A speed bin
is the same silicon sorted at test, and one layout of the derivative,
built at the 1.2 GHz constraints, is judged in both grades. The
1.05 GHz grade keeps every goal of section 18.6. The 1.2 GHz grade
differs from it only in the functional period of ``clk_core``, at most
0.833 ns in its locked limits, and in the stated macro power, scaled
with the clock. The fill clock, scan shift, uncertainties, port budgets,
cell ceiling, layers, SLVT cap, drop limit and die area goal are
unchanged, because the outline and the bump plan belong to the same
die. The files and values of each grade are listed below.

====================  ======================================  ===========================================
Item                  1.05 GHz                                1.2 GHz
====================  ======================================  ===========================================
Configuration         signoff/chroma_sampler_2lane.toml       signoff/chroma_sampler_2lane_1200.toml
Locked limits         signoff/chroma_sampler_2lane            signoff/chroma_sampler_2lane_1200
                      .limits.toml                            .limits.toml
Design file           designs/chroma_sampler_2lane.json       designs/chroma_sampler_2lane_1200.json
clk_core              0.952 ns                                0.832 ns
rst_fill_n bound      1.25 ns                                 0.832 ns
Duty-cycle allowance  53 ps                                   48 ps
Stated macro power    1.5 and 1.0 mW                          1.72 and 1.15 mW
Views                 views/2lane/                            views/2lane/1200/
make                  ``LEVEL=chroma_sampler_2lane``          ``LEVEL=chroma_sampler_2lane GRADE=1200``
====================  ======================================  ===========================================

The grade runs at 0.832 ns for the testbench's whole-picosecond half
period (section 14.1). Its workload measures 2 x (31/32) / 0.832 =
2.329 Gpixel/s with a latency of 12 cycles, and the reset minimums are
those of the four-lane grade, 17 core cycles and 16 fill cycles
(section 7.3). Release 1.7's derivative layout, built at 1.05 GHz,
stays buildable from 8f75357 with its views.

At 0.832 ns every full-cycle path loses 120 ps. Each half-cycle macro
path loses 55 ps, since its half period falls by 60 ps and the
duty-cycle allowance of section 6.3 by 5 ps, from 53 to 48 ps, because
the source's part is 5 % of the period. The tree's part was derived on
the four-lane tree (4.6 ps). On the derivative's tree it is 3.9 ps, so
the derivative's own allowance would be 41.6 + 3.9 = 45.5 ps, and the
grade's constraints keep the larger 48 ps (design review G1).

Release 1.7's layout read at the grade's constraints on sign-off's
parasitics gave -85.4 ps of setup at SS, with 902 of 13,134 endpoints
failing, and 1.01 % of drop on both rails at 113.07 mW (run 042). The
classes are listed below, as worst setup slack at SS from the router's
timer on sign-off's parasitics.

=====================================  ===============  ===============
Class at SS                            At 0.952 ns      At 0.832 ns
=====================================  ===============  ===============
Vertical pass, S5 and S6               +34.5 ps         -85.5 ps
Matrices, S9 and S10                   +36.9 ps         -83.1 ps
Lanes, S7 and S8                       +40.5 ps         -79.5 ps
Fill side, stager clock gate enables   +75.7 ps         -44.3 ps
Coefficient reads (out of macro)       +23.4 ps         -31.6 ps
Gather crossbar                        +144.4 ps        +24.4 ps
Texel store, into the macros           +89.1 ps         +34.1 ps
Request decode and port                +189.0 ps        +69.0 ps
=====================================  ===============  ===============

Every half lost exactly 55.0 ps. Row pair 0's vertical table read
-31.6 ps and the lane tables -11.4 and -10.5 ps, and the vertical
table's write half kept +72.0 ps. The fill side's four failing ends
are full-cycle paths from the fill FIFO's read pointer to the stager's
clock gates, which the estimate above had not counted.

The grade was closed on a new layout built at 0.832 ns from synthesis
on, with the outline, macro placement, pins, bump plan, region budgets
and RTL unchanged (run 043). Synthesis at the grade gave 26,449 cells
and 4,259.4 um2, 46.3 % of the rows outside the macros. The levers are
listed below in the order in which the flow applies them.

=======================================  ==================================  ==================================
Lever                                    Cause                               Effect on the layout of record
=======================================  ==================================  ==================================
Grid: the south texel row's M6 band on   drop at channel row ends and in     0.89 / 0.92 % on VDD / VSS at
VDD, the coefficient band's M7 on VSS,   the south-west corner at the        113.46 mW, from 1.01 %
M7 VDD over the west, M5 straps at       grade's power (run 042)
three channel ends
The placer keeps the repair of its       the repair takes a buffer only on   placed WNS -7.3 ps at SS, within
later passes (``place_keep_resize``      rows outside every placement        5 % of the period (41.6 ps)
0.2), the band's limit box leaving its   blockage, and limits over every
east 15 um free                          row leave none (design review L8)
RVT clock inverters barred from          the repair took CKINVDCx16 as a     the kept repair adds 4.6 % of
placement                                data inverter 515 times, 225 um2    area, against 8.3 % in trial c1
                                         (design review L9)
Coefficient macro inputs held to 60 ps   an INVx1 on 20.1 fF of a vertical   the tables' write data driven at
of slew, macros timed at placement       table's write data took 108.7 ps    60 ps or less, each read half
with their lead, placed setup repaired   of its write half                   repaired at its own length
to 0 ps
West strip and north-east limits at      both grow by 3 to 4 points after    final 69.4 and 70.0 %
66 % while placed                        placement
Gated first nets split east and west     sign-off reads the captures behind  no tree pin over 44.9 ps in the
of their driver                          them later than the flow (DR89)     flow
Vertical table's lead: write register    the read half left the tree short   read half -1.1 ps and write half
groups, three tap levels, near-tap       of its floor in every attempt       +68.3 ps in the flow at the ECO's
screening, BUFx8 and BUFx12f, a second                                       end
lead buffer, 35 ps of read gain counted
=======================================  ==================================  ==================================

The vertical table's read half limits the grade. Its two halves sum to
about 45 to 70 ps after the ECO, and the lead divides that sum at the
clock tree stage on estimates that the later setup repairs and the
ECO's clock cell resizes move by 20 to 50 ps. The read gain counted at
the tree is taken from two trials. In trial l1 the read half went from
-14.1 ps at the tree to +20.3 ps at the ECO's end (34.4 ps), and in
trial g1 from -44.6 ps at the tree to -3.5 ps at the ECO's end
(41.1 ps). On the layout of record the tree set 17.0 / -18.4 ps
(write / read) at the estimate, which ended at 68.3 / -1.1 ps in the
flow (``runs/043/vertical_halves_record.txt``). In trial l1, with one
lead buffer, the halves ended at 23.3 / 20.3 ps
(``runs/043/vertical_halves_l1.txt``) and sign-off read +21.8 ps
of setup at SS, but that layout ended with the west strip at 70.7 %
and an ECO hold margin of 8 ps, under which sign-off read +5.2 ps of
hold at FF. A balance
that holds needs the lead set again after the last repair, which the
flow does not do (design review DR94).

The ECO's hold margin stays 12 ps. The drift of the ends within 10 ps
of their bar, from the flow's reading to sign-off's at FF, was measured
on three layouts and then on the layout of record (run 043), as
listed below.

======================================  ====  ======  =======
Layout                                  Ends  Median  Most
======================================  ====  ======  =======
Release 1.7 (1.05 GHz parasitics)       30    +0.21   +0.77
Trial g1                                40    +0.33   +0.87
Trial l1                                150   +0.51   +4.08
Layout of record (0.832 ns)             42    +0.33   +0.63
======================================  ====  ======  =======

The most on trial l1 is a scan link into the gather crossbar
(``window[141]``), whose data sign-off reads 2.6 ps faster and whose
capture 1.5 ps later, through the first net of its gated
tree, which that trial left unsplit. The margin is the goal
of 5 ps, the 5.3 ps of run 039 and the 1.4 ps of the last round's
rerouting.

The results against the goals are listed below. Release 1.7's figures
at 0.952 ns are those of run 039. The layout of record's figures come
from sign-off's recorded runs of both configurations with the project's
own checks (run 043), and the flow's where noted.

==========================  ===============  =================  ==================  =========
Figure                      Goal             Release 1.7        Layout of record    Outcome
                                             (runs 039, 042)    (run 043)
==========================  ===============  =================  ==================  =========
Setup at SS, 0.832 ns       at least +20 ps  -85.4 ps           +3.7 ps             missed
Setup at SS, 0.952 ns       at least +20 ps  +27.3 ps           +58.7 ps            met
Hold at FF, both modes      at least +5 ps   +9.0 ps            +8.8 ps             met
Worst macro half, 0.832 ns  at least 20 ps   -31.6 ps           -0.5 ps             missed
Worst clock tree pin, SS    at most 50 ps    48.7 ps            45.3 ps (flow       met
                                                                44.9 ps)
Drop, VDD / VSS, 1.2 GHz    at most 1.0 %    1.01 / 1.01 %      0.89 / 0.92 %       met
Drop, VDD / VSS, 1.05 GHz   at most 1.0 %    0.89 / 0.89 %      0.79 / 0.81 %       met
SLVT share                  below 32 %       5.72 %             14.26 %             met
Worst region, final         at most 70 %     69.0 %             70.0 % (north-      met
                                                                east)
Placed WNS at SS            within 41.6 ps   -118.5 ps          -7.3 ps             met
Cells, standard-cell area                    30,184,            31,799,
                                             5,025.6 um2        5,148.1 um2
==========================  ===============  =================  ==================  =========

The worst macro half is the vertical table's read half, which is
sign-off's worst setup path at SS. The macro halves check reads the
layout at 0.832 ns, so it fails in the recorded runs of both
configurations, while the 1.05 GHz configuration passes all 8 of
sign-off's goals. Setup at SS at 0.832 ns and the macro halves floor
stay listed with these figures after three attempts
(run 043): the placement's repair at its causes, the write register
groups with higher lead taps and near-tap screening, and the lead's
balance with the read gain and a second lead buffer. Every other goal
of the grade is met on the layout of record, whose final DEF has md5
544dd0ccf7fb3b0e4f36b311e4b1eb49 from two builds at four threads.
