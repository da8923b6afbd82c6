############################
Chroma sampler specification
############################

The chroma sampler is the bicubic YUV 4:2:0 chroma-upsampling stage of one
GPU texture unit. Each core cycle it takes one request for a row pair of a
luma quad, reads a 4x4 chroma window from its texel store, filters Cb and
Cr with four-tap polyphase kernels and converts each pixel to RGB with a
programmable matrix. It is implemented flat on ASAP7 as the single level
``chroma_sampler``. What is seen at its ports is given in the Chroma
sampler interface, and this document gives the implementation.


=================
1 Design summary
=================

The main figures of the block are given below.

=========================  ==================================================
Item                       Value
=========================  ==================================================
Core clock                 clk_core, 1.05 GHz (0.952 ns)
Fill clock                 clk_fill, 800 MHz (1.25 ns), asynchronous
Lanes                      LANES = 2 (one row pair of one luma row)
Latency                    12 core cycles, constant (limit 16)
Throughput                 2 pixels per cycle, 2.035 Gpixel/s (section 12)
Texel store                8 banks, 16 fakeram_256x64, 8,192 texels
Coefficient store          3 fakeram7_256x32
Size                       about 50,000 instances (estimate), 19 macros
Outline                    2:1, about 242 x 121 um (first estimate)
Modes                      func, shift
=========================  ==================================================

The pipeline never stalls. Every stage advances every cycle, and a stage
without a pixel pair is a bubble. Fill writes into the texel store use
store bubbles and table writes into the coefficient store use the slot of
their own packet, so neither store needs a second port.

LANES may be 2 or 4. At 4 a request covers the whole luma quad, two row
pairs sharing one window, each with its own vertical phase, vertical pass
and vertical coefficient macro, and four horizontal lanes. The request and
result ports then double to 192 and 128 bits, and the block needs 22
macros. A value of 3 is not legal, because a third pixel on one row never
fits a 4-column window. The first synthesis is counted at LANES = 2, and 4
is taken only if that count falls below about 37,000 instances. The count
and the choice are kept in the first synthesis run record.


========
2 Units
========

The units, their modules and their instances at the top are listed below.
Each module is one file.

==================  ===================  ===============================  ==============================================
Unit                Module               Instance                         Work
==================  ===================  ===============================  ==============================================
Request decoder     request_decoder      u_request_decoder                input register, decode, store and table addresses
Configuration       config_registers     u_config_registers               siting, matrix, offsets and clamp registers
Fill FIFO           fill_fifo            u_fill_fifo                      8-word FIFO from clk_fill, flush handshake
Fill stager         fill_stager          u_fill_stager                    one staged line and its address
Texel store         texel_store          u_texel_store                    8 banks, address and read-data registers
Gather crossbar     gather_crossbar      u_gather_crossbar                column select per row bank, 16 taps
Coefficient store   coefficient_store    u_coefficient_store              vertical table, one horizontal table per lane
Vertical pass       vertical_filter      u_vertical_filter                4 columns x (Cb, Cr) x 4 taps
Horizontal pass     horizontal_filter    g_lane[l].u_horizontal_filter    (Cb, Cr) x 4 taps per lane
Matrix              color_matrix         g_lane[l].u_color_matrix         3x3 multiply, offsets, clamp per lane
Reset sync          reset_sync           u_reset_core, u_reset_fill,      two-stage reset synchronizers
                                         u_reset_core_fill
Wrappers            sram_256x64,                                          kit macros, clock gate, synchronizer
                    sram_256x32,
                    clock_gate,
                    sync_cell
Package             chroma_sampler_pkg                                    LANES and field widths
==================  ===================  ===============================  ==============================================

The macros sit inside the wrappers as ``u_ram``. The texel store banks are
``u_texel_store/g_bank[b].u_lo`` and ``.u_hi`` for b = {row bank, parity}
= 0 to 7. The tables are ``u_coefficient_store/u_vertical`` and
``u_coefficient_store/g_lane[l].u_horizontal``. The flow scripts find the
macros by these names.


===========
3 Pipeline
===========

The stages are listed below with the place where each sits in the
floorplan. A request sampled at edge n loads the S0 register at n, and
stage Sk ends with the edge n+k, so the result register loads at n+11 and
the return path samples it at n+12.

=====  ==============================================================  ==============================
Stage  Work                                                            Placed in
=====  ==============================================================  ==============================
S0     request input register                                          west edge
S1     decode, siting write, store and table addresses, fill slot      west end of the middle band
S2     texel read or staged line write, falling-edge macro clock       bank channels
S3     column select in each row bank                                  middle band beside each row bank
S4     transport east, vertical coefficient read or table write        middle band
S5     vertical products                                               middle band, east end
S6     vertical sums, horizontal coefficient read or table write       east region
S7     horizontal products                                             east region
S8     horizontal sums and rounding                                    east region
S9     chroma and luma differences, matrix products, matrix write      east region
S10    matrix sums, output offsets and clamp                           east region
S11    result register                                                 east edge
=====  ==============================================================  ==============================

The latency is 12 core cycles. The limit is 16, and the 4 cycles between
are a reserve for transport stages that placement may show are needed.
Taking any of them changes the constant that the neighbouring luma and
blend units are built around.

A configuration packet travels down the pipeline like a pixel pair and
writes each piece of state at the stage that reads it. The siting
registers are written at the end of S1, the vertical table at S4, the
horizontal tables at S6, and the matrix, offsets and clamp at the end of
S9. The matrix state is read only at S9 and S10. Every request before a
packet therefore sees the old state and every request after it the new
state, with no drain. Every macro read is registered before any
arithmetic uses it.

The critical stages are the multiplier stages S5, S7 and S9, each of
which is followed by a stage for the sums, and the transport at S4 from
the western row banks to the vertical pass, which must cover under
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
Vertical table           fakeram7_256x32  8.36 x 42.0   1      u_coefficient_store/u_vertical/u_ram
Horizontal tables        fakeram7_256x32  8.36 x 42.0   2      u_coefficient_store/g_lane[l].u_horizontal/u_ram
=======================  ===============  ============  =====  ================================================

The count is 19 against the limit of 24, and 22 at LANES = 4. The
macros' Liberty is typical only, so every macro figure in this document
is an estimate. Timing derates the macros by 10 %, which gives a setup
and hold of 55 ps and a clock-to-output of 240 ps.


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
banks are read for every pixel pair, at the in-bank address that each
bank's row and word give.

The gather crossbar is split by row bank to keep the 640 read bits local.
Each row bank's four macros feed a column select beside them at S3, where
tap k is texel (c+k) mod 4 of the parity that holds column c+k. Each
texel bit then reaches at most 4 tap selectors. Rows leave the crossbar in
bank order, not window order, so the four vertical taps are rotated by
r[1:0] at the start of S5 to match. That moves 32 coefficient bits in
place of 320 texel bits.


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

The vertical pass multiplies signed 8-bit taps by unsigned 10-bit texels.
With taps of -128 to 127 a product lies in -130,944 to 129,921 (18 bits
signed), and a sum of four lies in -523,776 to 519,684. That fits 20 bits
signed (-524,288 to 524,287) with the rounding constant of 32 added, so
the accumulator is 20 bits. The horizontal pass has the same operand
ranges, because V is clamped to 0 to 1023.

The matrix takes differences of two unsigned 10-bit values, which lie in
-1023 to 1023 (11 bits signed). A product with a 14-bit coefficient has a
magnitude of at most 8,192 x 1,023 = 8,380,416, below 2^23, and a sum of
three at most 25,141,248, below 2^25. After rounding by 1024 and a shift
of 11 the value is at most 12,276 in magnitude, and the 11-bit output
offset brings it to the range -13,300 to 13,299, which fits 15 bits signed
before the clamp.

The stages, their operations and their widths are listed below.

=====  =========================================================  ==========================
Stage  Operation                                                  Width
=====  =========================================================  ==========================
S5     p[j][k] = vt[j] * T[j][k], 32 products (4 col x 2 x 4)     8 x 10 bits to 18 signed
S6     V[k] = clamp((sum_j p[j][k] + 32) >>> 6, 0, 1023)          20-bit sum, 10-bit result
S7     q[k] = ht_l[k] * V[k], 8 products per lane                 8 x 10 bits to 18 signed
S8     H_l = clamp((sum_k q[k] + 32) >>> 6, 0, 1023)              20-bit sum, 10-bit result
S9     Yp, Bp, Rp, then m[ch][i] times each, 9 products per lane  14 x 11 bits to 24 signed
S10    v = ((sum_i + 1024) >>> 11) + offset[ch], then clamp       26-bit sum, 10-bit result
S11    lane fields, 0 for a lane that is not enabled              32 bits per lane
=====  =========================================================  ==========================

The products may leave S5, S7 and S9 in carry-save form, with the final
additions at the following stage.


=========================
6 Clocks and port timing
=========================

6.1 Clocks
----------

The clocks are defined as below. The SDC clock names equal the port names.

========  ===================  =============  =================  ================
Clock     Period, func         Period, shift  Setup uncertainty  Hold uncertainty
========  ===================  =============  =================  ================
clk_core  0.952 ns (1.05 GHz)  10 ns          30 ps              8 ps
clk_fill  1.25 ns (800 MHz)    10 ns          35 ps              8 ps
========  ===================  =============  =================  ================

Setup is checked at SS (0.63 V, 100 C) with OCV, and hold at SS and FF.
The two clocks are asynchronous and form separate clock groups. The only
crossings are listed below, each through ``sync_cell`` or behind a
synchronized pointer, with the timing exception and its reason.

==========================  ========================  ==================================================
Crossing                    Exception                 Reason
==========================  ========================  ==================================================
FIFO Gray pointers          max delay, one period     bits must arrive within one period of the
                            of the receiving clock    receiving clock for the Gray code to hold
FIFO entries to stager      max delay, one core       an entry is written with the pointer, which
                            period                    takes two core edges to pass the synchronizer
core_flush, fill_request,   max delay, one period     single bits through two-stage synchronizers
fill_ack                    of the receiving clock
rst_core_n, rst_fill_n      max delay, one period     asynchronous pins into two-stage synchronizers,
                            of the receiving clock    kept short so the edge counts hold
==========================  ========================  ==================================================


6.2 Port timing
---------------

The port budgets are given below. They are counted from the mean clock
arrival at the port registers, with a minimum delay of 0. Every input is
driven by ``BUFx4_ASAP7_75t_R`` and every output loads 5 fF. The last
column is what remains for the path inside the block at SS.

=================================  ========  ==================  ===============
Ports                              Clock     Budget              Inside
=================================  ========  ==================  ===============
req_valid, req_data                clk_core  input 430 ps        492 ps
res_valid, res_data                clk_core  output 380 ps       542 ps
fill_valid, fill_addr, fill_data   clk_fill  input 625 ps        590 ps
fill_ready                         clk_fill  output 560 ps       655 ps
scan_en, scan_in, scan_out         both      40 % of the period
=================================  ========  ==================  ===============

Every port register is ungated and stays within 47 ps (5 % of the period)
of the mean arrival of its clock.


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

Each half of the cycle has its own budget, derived below at SS. The
duty-cycle allowance covers the source and the tree (5 % of the period)
and is applied to every path between a rising and a falling edge.

==================================  ==========================  ==========================
Term                                Rise to fall, into macro    Fall to rise, out of macro
==================================  ==========================  ==========================
Half period                         476 ps                      476 ps
Duty-cycle allowance                -48 ps                      -48 ps
Setup uncertainty                   -30 ps                      -30 ps
Macro setup (derated)               -55 ps
Macro clock-to-output (derated)                                 -240 ps
Left                                343 ps                      158 ps
Left for                            register output and wire    wire and register setup
==================================  ==========================  ==========================

The address, enable and read-data registers of each texel macro sit in
its channel at the pin edge, so their wires are a few micrometres long.
The staging words reach the write-data pins from the middle band within
the first half. The inverter delay is part of the macro's clock latency
and is balanced by the tree like any other sink.

Hold at the macro pins is checked against the falling edge half a period
before the launching rising edge, and at the read-data registers against
the rising edge half a period before the macro's falling edge. Either
check keeps a margin of about half a period less the macro hold, the
duty-cycle allowance and the hold uncertainty (476 - 55 - 48 - 8 =
365 ps before any cell delay), at SS and at FF alike. No hold buffers are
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
reset. The internal reset of a domain is asserted from the 2nd rising
edge of its clock after the pin falls to the 2nd after it rises, so
registers take their reset values at the 3rd edge.

The registers that reset and those that hold are listed below.

===============================================  ======  ==========================
Registers                                        Domain  Through reset
===============================================  ======  ==========================
valid bits and lane enables of every stage       core    reset to 0
res_valid, res_data                              core    reset to 0
macro chip and write enables                     core    reset to 0
stager word count, FIFO read pointer             core    reset to 0
configuration registers                          core    reset values of interface
core_flush                                       core    reset to 1
fill_ready, fill_ack, drop flag, beat counter    fill    reset to 0
fill_request                                     fill    reset to 1
FIFO write pointer                               fill    held, cleared by flush
pipeline data, staging words                     core    held
macro address and write-data registers           core    held
FIFO entries                                     fill    held
synchronizer flip-flops                          both    held
tables and texel store                           macros  held
===============================================  ======  ==========================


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

``fill_ready`` is loaded with 1 only at an edge at which the fill domain
is out of reset, ``u_reset_core_fill`` does not hold the core reset,
``fill_request`` is 0, ``core_flush`` is seen at 0, ``fill_ack`` is 0 or
clears at that edge, and the FIFO will not be full. At every other edge it
is loaded with 0.

The fill side counts every transfer of the current line mod 8. The fill
reset clears the count, because the L2 is reset with the fill domain and
restarts at a line boundary. A flush after a core reset alone keeps the
count. No FIFO write is made while the fill domain is in reset. While the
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
``fill_ack``, as counted below.

===========================================================  ==================
Step                                                         Worst case
===========================================================  ==================
core synchronizer and clear, core_flush = 1 at core edge 3    3 x 0.952 = 2.86 ns
fill capture, 2nd stage, stop, pointer clear, fill_ack        5 x 1.25 = 6.25 ns
core capture, 2nd stage, ready to act                         3 x 0.952 = 2.86 ns
resolution, one fill and one core edge                        2.20 ns
Total                                                         14.16 ns
===========================================================  ==================

That is 14.9 core cycles, and the minimum is set at 16 core cycles
(15.23 ns). When a reset of that length ends, the fill side has already
acknowledged and the core completes the flush at the 3rd edge after the
rise.

For ``rst_fill_n`` the core must have set ``core_flush`` and the fill side
must see it before the reset ends, as counted below.

===========================================================  ==================
Step                                                         Worst case
===========================================================  ==================
fill synchronizer, fill_request = 1 at fill edge 3            3 x 1.25 = 3.75 ns
core capture, 2nd stage, core_flush = 1                       3 x 0.952 = 2.86 ns
fill capture and 2nd stage                                    2 x 1.25 = 2.50 ns
resolution, one core and one fill edge                        2.20 ns
Total                                                         11.31 ns
===========================================================  ==================

That is 9.1 fill cycles, and the minimum is set at 16 fill cycles
(20 ns). Both clocks must run during any reset.

The rise of ``fill_ready`` is bounded from the same steps. After a fill
reset the fill side stops, clears the pointer and sets ``fill_ack`` at
fill edges 3 to 5 after the rise. The core acts within 3 core edges and
one of resolution (3.81 ns), which the fill side captures by fill edge 9.
The second stage, the ``fill_ready`` register and one edge of resolution
bring the rise to fill edge 12 at the latest. After a core reset alone
the core acts by 3.81 ns after the rise, and the rise comes by fill
edge 8. The interface bound of 16 fill edges after the later rise keeps a
margin of 4 edges.

``fill_ready`` falls at the 3rd fill edge after either pin falls, driven
by ``u_reset_fill`` or by ``u_reset_core_fill``. Through ``core_flush``
alone it would take up to 6 fill edges after a core reset, which is why
the core reset has its own synchronizer in the fill domain.


=================================
8 Modes, scan and clock gating
=================================

The modes are ``func`` (``scan_en`` = 0) and ``shift`` (``scan_en`` = 1,
both clocks at 100 MHz). Constraints are written for each mode. In shift
mode ``scan_en`` holds every macro's chip enable low, so shifting cannot
write the store or the tables.

Full scan uses 16 chains of at most 800 flip-flops, and no chain crosses
domains. About 7,500 flip-flops are expected (estimate), about 1,200 of
them on ``clk_fill``. Chains 0 and 1 therefore serve ``clk_fill`` with
about 600 flip-flops each, and chains 2 to 15 serve ``clk_core`` with
about 450 each.

Flip-flops are swapped to SDFH cells after the floorplan and stitched by
location after the first global placement. Chains start at ``scan_in`` on
the west edge and end at ``scan_out`` on the east edge. All flip-flops
are clocked on the rising edge, so no chain mixes edges.

Clock gates are ICG cells behind ``clock_gate``, with the test enable on
``scan_en``. Each gate opens in every cycle in which its registers load,
and on reset where they need a reset value. The gated groups and their
enables are given below.

==================================  ===========================================
Registers                           Gate opens on
==================================  ===========================================
pipeline data, S1 to S10            a pixel pair or a packet in the stage before
bank address registers              a pixel pair or a staged line write
coefficient address and write data  a pixel pair or a table packet
staging words                       the load of that word
configuration registers             their write, and reset
==================================  ===========================================

Valid bits, lane enables, macro chip and write enables, the stager count,
pointers, flush state, the beat counter, the FIFO entries and every port
register are not gated.


=============
9 Floorplan
=============

9.1 Outline and size
--------------------

The outline is a rectangle twice as wide, east to west, as it is tall.
Utilization is defined as::

    utilization = standard-cell area / (core area - macro area)

The macro area is 16 x 16.72 x 42.0 + 3 x 8.36 x 42.0 = 11,235.8 +
1,053.4 = 12,289.2 um2. With about 7,500 um2 of standard cells at first
synthesis (estimate) and a starting utilization of 46 %, the core area is
7,500 / 0.46 + 12,289.2 = 28,593 um2, which is 239 x 120 um at 2:1. The
first estimate rounds this up to a die of 242 x 121 um, which gives 44 %
at the estimated cell area. The die is recomputed from the first
synthesis, and the floorplan run record gives the figure used.
Utilization is measured by the project's own script.


9.2 Regions
-----------

The texel store occupies the western 69 % of the width in two rows of
eight macros, flush with the north edge (row banks 0 and 1) and the south
edge (row banks 2 and 3). Macros alternate R0 and MY, so the pin edges of
each bank's two macros face one channel of 8 um. With a 1 um halo on each
macro, 6 um of rows remain in each channel. A channel holds only its
bank's address, chip enable, write enable and read-data registers. A row
bank is 4 macros and 2 channels, and its column select and staging words
sit in the middle band just below or above it. Routing crosses the macros
on M5 to M7, since their obstructions stop at M4.

The middle band between the two macro rows is about 35 um tall. It
carries the request decoder and the fill FIFO at its west end, the column
selects and staging lines, and the first half of the vertical pass at its
east end.

The east 31 % holds the rest of the vertical pass, each lane's horizontal
pass and matrix (lane 0 north, lane 1 south) and the result registers on
the east edge. The vertical table macro sits on the north edge at the east
end of the store, and the horizontal table macros on the north and south
edges beside their lanes. Macro placement is a script that finds the
macros by query.

The regions are budgeted as below (estimates), so that no region starts
far above the average density.

==============  ===============  =============  =======
Region          Placeable area   Planned cells  Density
==============  ===============  =============  =======
Channels (8)    2,000 um2        400 um2        20 %
Middle band     5,800 um2        2,800 um2      48 %
East            7,700 um2        3,900 um2      51 %
==============  ===============  =============  =======


9.3 Pins
--------

The pins are placed on the sides below, on M4 and M6.

=====  =====  ============================================================
Side   Pins   Ports
=====  =====  ============================================================
West   259    clocks, resets, req_valid, req_data, fill ports, scan_en,
              scan_in
East   81     res_valid, res_data, scan_out
=====  =====  ============================================================

On the west edge the clocks and resets are at the middle, the request
pins to the north of them and the fill pins to the south. On the east
edge lane 0 of ``res_data`` is in the north half and lane 1 in the south
half, beside their lanes. The pin order for both edges is written by the
project.


==============
10 Power grid
==============

M1 and M2 carry the rails. Straps run on M5 (also over the macros, to
their M4 pins), M6 and M7, and wide straps on M8 and M9. The block's
supply pins are the M9 straps. Signals use M2 to M7.

Static IR drop must stay within 2 % of 0.7 V, which is 14 mV per rail, at
the typical corner. The block is flat, so it takes the whole limit. At
full rate 1.5 mW per ``fakeram_256x64`` and 1.0 mW per ``fakeram7_256x32``
are added to the macros' own Liberty power of about 2.8 mW each, so the
macros draw about 16 x 4.3 + 3 x 3.8 = 80 mW (estimate). The logic is
estimated at 40 to 60 mW until the sustained workload is simulated, so the
IR analysis sees about 120 to 140 mW.


===================
11 Clock structure
===================

Each clock enters at the middle of the west edge. ``clk_core`` runs a
trunk east along the middle band, with branches north and south into the
bank channels and the east region, and is balanced to every flip-flop and
to every macro clock pin behind its wrapper inverter. ``clk_fill`` drives
only the FIFO write side, the fill-side flush logic and its synchronizers
at the west end.

Port registers are not gated and stay within 47 ps of the mean arrival of
their clock. Clock slew at the register pins stays within 60 ps at the
typical corner.


==============
12 Throughput
==============

The sustained workload is a cosited 8K surface with one store bubble in
every 32 core cycles and fill lines at the demand rate. It gives::

    2 pixels x 31/32 / 0.952 ns = 2.035 Gpixel/s

against the target of 2.03 and the 8K60 active rate of 1.99 Gpixel/s.

The fill supply and demand are::

    supply = 8 words / (32 x 0.952 ns)       = 263 M words/s
    demand = 3840 x 2160 x 60 / 4 texels     = 124 M words/s

One line per 32 cycles therefore covers the 8K60 chroma stream with a
factor of 2.1.


===========
13 Budgets
===========

The instance estimate at LANES = 2 is given below. All figures are
estimates until the first synthesis.

===============================================  =============
Unit                                             Instances
===============================================  =============
Request decoder and configuration                2,500
Fill FIFO and staging (about 2,200 flip-flops)   5,500
Texel store registers and gather crossbar        5,000
Vertical pass                                    12,000
Horizontal pass, 2 lanes                         7,000
Matrix, 2 lanes                                  11,000
Pipeline, result, clock gates, resets            3,000
Tree, repair and hold buffers                    4,000
Total                                            about 50,000
===============================================  =============

SLVT cells are held to at most 32 % of all cells and LVT is unrestricted.
The vertical pass's multipliers are the densest logic and the main user
of the SLVT share.
