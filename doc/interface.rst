########################
Chroma sampler interface
########################

The chroma sampler takes one request per core cycle from the tag unit and
returns one result slot per request, a constant 12 core cycles later. A
request is either a pixel request, which reads a 4x4 chroma window from
the texel store, filters it for the row pairs that the request carries and
converts up to LANES pixels to RGB, or a configuration packet, which writes
the kernel tables, the siting, the matrix, the offsets and clamp or, from
release 1.5, the clip flag mask. The request port has no backpressure.
The texel store is written by line fills from the texture L2 on
``clk_fill``, which is asynchronous to ``clk_core``.

The block is built at the two levels listed below. They differ only in
the number of lanes (LANES), and so in the width of the request and result
words, the number of row pairs in a request and the number of coefficient
tables. Everything else in this document holds at both levels. Where the
levels differ, each section gives both.

========================  =====  =========  ========  ========  ====================
Level (top module)        LANES  Row pairs  req_data  res_data  Clock grades
========================  =====  =========  ========  ========  ====================
``chroma_sampler``        4      2          192       128       1.05 GHz and 1.2 GHz
``chroma_sampler_2lane``  2      1          96        64        1.05 GHz and 1.2 GHz
========================  =====  =========  ========  ========  ====================

The two-lane level is added after release 1.6 and has the function of release
1.6, the clip flag and its mask included. Notes on earlier releases concern
the four-lane level alone. At four lanes a request carries a whole luma
quad, and at two lanes one row pair, two pixels on one luma row.


=======
1 Ports
=======

The block has the ports listed below. Inputs are sampled and outputs are
launched at the rising edge of the clock given. ``fill_ready``,
``res_valid`` and ``res_data`` are driven straight from registers. A
width in parentheses is that of the two-lane level.

============  ===  =====  ==========  ==================================================
Port          Dir  Width  Clock       Description
============  ===  =====  ==========  ==================================================
clk_core      in   1                  core clock, 1.05 GHz (0.952 ns), 1.2 GHz grade 0.832 ns
clk_fill      in   1                  fill clock, 800 MHz (1.25 ns)
rst_core_n    in   1      async       core domain reset, active low
rst_fill_n    in   1      async       fill domain reset, active low
req_valid     in   1      clk_core    request valid, 0 is a bubble
req_data      in   192    clk_core    request word (section 2)
                   (96)
fill_valid    in   1      clk_fill    fill beat valid
fill_addr     in   11     clk_fill    fill word address {row[5:0], word[4:0]}
fill_data     in   128    clk_fill    fill word of four P010 CbCr texels (section 6.1)
fill_ready    out  1      clk_fill    fill beat can be accepted
res_valid     out  1      clk_core    result valid
res_data      out  128    clk_core    result word (section 3)
                   (64)
scan_en       in   1      static      scan shift enable
scan_in       in   16     both        scan chain inputs (section 8)
scan_out      out  16     both        scan chain outputs (section 8)
============  ===  =====  ==========  ==================================================

The two clocks have no phase relation. Both clocks run continuously, at
the periods of section 8, while either domain is out of reset, and the
edge counts and bounds of sections 6 and 7 are given for those periods.
In simulation their rising edges must never coincide, and a reset pin
must never change at a clock edge, because the edge counts in sections 6
and 7 assume both.


==============
2 Request word
==============

A request is sampled at every rising edge of ``clk_core`` at which
``req_valid`` is 1. Bits [1:0] of ``req_data`` give its kind.

====  ====================  ===================================
Kind  Request               Result slot
====  ====================  ===================================
0     reserved              no result, store bubble
1     pixel request         one result word
2     configuration packet  no result, store bubble
3     reserved              no result, store bubble
====  ====================  ===================================

An edge at which ``req_valid`` is 0 is a bubble and behaves like a reserved
kind. Any slot that is not a pixel request is a store bubble, and store
bubbles carry the fill writes into the texel store (section 6.4). Unused
and reserved bits of every kind are ignored.


2.1 Pixel request
-----------------

At four lanes a pixel request carries the four pixels of a luma quad,
which share one 4x4 chroma window. Row pair 0 (lanes 0 and 1) is luma row
y and row pair 1 (lanes 2 and 3) is luma row y+1. Lanes 0 and 2 are luma
column x and lanes 1 and 3 column x+1. This order is a convention of the
tag unit, and the block filters each lane as it is given. Each row pair
has its own vertical phase and each lane its own horizontal phase.

Bits [95:0] hold row pair 0 and bits [191:96] row pair 1 in the same
layout, shifted by 96. The kind, the window row and the window column are
taken from row pair 0 only, and their positions in row pair 1 are
reserved. The fields are given below.

=========  =====  ===================  ========================================
Bits       Width  Field                Description
=========  =====  ===================  ========================================
[1:0]      2      kind                 1
[2]        1      lane 0 enable        1 = lane 0 carries a pixel
[3]        1      lane 1 enable        1 = lane 1 carries a pixel
[13:4]     10     luma lane 0          filtered luma of the pixel, unsigned
[23:14]    10     luma lane 1          filtered luma of the pixel, unsigned
[29:24]    6      window row r         top row of the window, 0 to 63
[36:30]    7      window column c      left column of the window, 0 to 127
[42:37]    6      vertical phase 0     row pair 0, lanes 0 and 1
[48:43]    6      horizontal phase 0   lane 0
[54:49]    6      horizontal phase 1   lane 1
[95:55]    41     reserved             ignored
[97:96]    2      reserved             ignored
[98]       1      lane 2 enable        1 = lane 2 carries a pixel
[99]       1      lane 3 enable        1 = lane 3 carries a pixel
[109:100]  10     luma lane 2          filtered luma of the pixel, unsigned
[119:110]  10     luma lane 3          filtered luma of the pixel, unsigned
[132:120]  13     reserved             ignored
[138:133]  6      vertical phase 1     row pair 1, lanes 2 and 3
[144:139]  6      horizontal phase 2   lane 2
[150:145]  6      horizontal phase 3   lane 3
[191:151]  41     reserved             ignored
=========  =====  ===================  ========================================

At two lanes a pixel request carries row pair 0 alone, lanes 0 and 1 at
luma columns x and x+1 of one luma row. ``req_data[95:0]`` has exactly
the layout of bits [95:0] above, and the fields from bit 96 up do not
exist. The tag unit sends a luma quad as two requests, one for each luma
row, each with the quad's window row and column and its own vertical
phase and lanes. For cosited 8K surfaces at even x and y, for example,
both requests give the window at row y/2-1 and column x/2-1 and the
horizontal phases 0 and 32, with vertical phase 0 for luma row y and 32
for luma row y+1. Each request is answered in its own slot.

A pixel request with no lane enabled is still a pixel request. It reads
the store, does not carry a fill write and gives a result slot with
``res_valid`` = 1 and all lanes invalid.


2.2 Configuration packets
-------------------------

A configuration packet has kind 2 and a target in bits [4:2]. It is held
in ``req_data[95:0]`` at both levels, and at four lanes
``req_data[191:96]`` is ignored. The fields of each target are given
below. Coefficients and offsets are two's complement where they are
marked signed.

======  ==================  =======  =====  =========================================
Target  Packet              Bits     Width  Field
======  ==================  =======  =====  =========================================
0       siting              [6:5]    2      vertical kernel set (vset)
0       siting              [8:7]    2      horizontal kernel set (hset)
1       vertical table      [10:5]   6      phase
1       vertical table      [12:11]  2      kernel set
1       vertical table      [20:13]  8      tap 0, signed
1       vertical table      [28:21]  8      tap 1, signed
1       vertical table      [36:29]  8      tap 2, signed
1       vertical table      [44:37]  8      tap 3, signed
2       horizontal table    [44:5]   40     same layout as target 1
3       matrix row          [6:5]    2      row (0 R, 1 G, 2 B, 3 no effect)
3       matrix row          [20:7]   14     coefficient for Y, signed
3       matrix row          [34:21]  14     coefficient for Cb, signed
3       matrix row          [48:35]  14     coefficient for Cr, signed
3       matrix row          [59:49]  11     output offset of the row, signed
4       offsets and clamp   [14:5]   10     luma offset, unsigned
4       offsets and clamp   [24:15]  10     chroma offset, unsigned
4       offsets and clamp   [34:25]  10     clamp low, unsigned
4       offsets and clamp   [44:35]  10     clamp high, unsigned
5       clip control        [5]      1      clip flag mask, 1 = bit 31 of every lane
                                            reads 0 (section 3.2)
6, 7    reserved                            no effect
======  ==================  =======  =====  =========================================

A table entry is addressed by {kernel set, phase}, bits [12:5] of the
packet, and holds four taps. Taps are signed 8-bit values with 6 fraction
bits, so 64 is 1.0 and the range is -2.0 to +1.984. Tap j is bits
[13+8j +: 8] of the packet. A vertical table packet writes the same entry
into the table of every row pair, and a horizontal table packet into the
table of every lane, so the copies stay identical. At four lanes these
are the vertical tables of both row pairs and the horizontal tables of all
four lanes, and at two lanes the one vertical table and the horizontal
tables of lanes 0 and 1. The siting, the matrix, the offsets and the clamp
are common to all lanes. Matrix coefficients have 11 fraction bits
(2048 = 1.0).

The clip control packet (target 5) exists from release 1.5. Its bits
[95:6] are ignored. Up to release 1.4 target 5 is reserved, so a clip
control packet sent to release 1.4 or earlier has no effect and bit 31
keeps the clip flag.


==============================
3 Result word and latency
==============================

3.1 Latency
-----------

A request sampled at rising edge n of ``clk_core`` is answered in the
result register that loads at edge n+11, and the return path samples it at
edge n+12. The latency is 12 core cycles for every request, in every
traffic pattern, and results leave in request order. A pixel request gives
``res_valid`` = 1 in its slot. Every other slot gives ``res_valid`` = 0 and
``res_data`` all 0.


3.2 Result word
---------------

Each lane l, 0 to LANES-1, occupies ``res_data[32l+31:32l]`` with the
fields below. At two lanes ``res_data`` holds lanes 0 and 1 alone, with
the same fields at the same positions as in the four-lane word.

=======  =====  ===============================================
Bits     Width  Field
=======  =====  ===============================================
[9:0]    10     R
[19:10]  10     G
[29:20]  10     B
[30]     1      lane valid, equal to the lane enable
[31]     1      clip flag
=======  =====  ===============================================

A lane that is not enabled reads all 0, bits 30 and 31 included. Lane
positions are kept, so a pixel sent in lane 3 always returns in bits
[127:96], and one sent in lane 1 in bits [63:32] at both levels.

From release 1.3 bit 31 of an enabled lane is 1 when the clamp limited at
least one of R, G and B of the pixel, that is when v < clamp low or
v > clamp high for some channel in the formula of section 5, and 0
otherwise. A value v equal to a bound is not limited. With clamp low above
clamp high every v is limited, so every enabled lane reads 1. The flag
leaves in the same result word as its pixel, and it follows the
offsets-and-clamp packet exactly as the colour does (section 4): a
request sampled after the packet takes the new bounds for both. In
releases 1.0 to 1.2 bit 31 reads 0.

From release 1.5 the clip flag mask (section 4) can hold the flag at 0.
Bit 31 of an enabled lane is then::

    bit 31 = (v < clamp low or v > clamp high for some channel) and not clip mask

With the mask at 0, bit 31 is as in releases 1.3 and 1.4. With the mask
at 1, bit 31 of every enabled lane reads 0, and bits 0 to 30 do not
change. At two lanes these are ``res_data`` bits 31 and 63, and at four
lanes bits 31, 63, 95 and 127. A lane that is not enabled and a slot
without a pixel request read all 0 whatever the mask. Section 4 gives the
mask's timing against requests. Up to release 1.4 the flag has no mask.


========================
4 Configuration state
========================

The configuration registers are listed below with their reset values. All
of them are reset by the core reset. A packet sampled at edge n writes a
register at the edge that ends the stage given (siting at n+1, matrix,
offsets, clamp and clip mask at n+9). The clip mask exists from release
1.5.

====================  =====  ===========  ==============  =====
Register              Width  Reset value  Packet          Stage
====================  =====  ===========  ==============  =====
vset                  2      0            0 siting        S1
hset                  2      0            0 siting        S1
matrix R, Y           14     2392         3 row 0         S9
matrix R, Cb          14     0            3 row 0         S9
matrix R, Cr          14     3448         3 row 0         S9
offset R              11     0            3 row 0         S9
matrix G, Y           14     2392         3 row 1         S9
matrix G, Cb          14     -385         3 row 1         S9
matrix G, Cr          14     -1336        3 row 1         S9
offset G              11     0            3 row 1         S9
matrix B, Y           14     2392         3 row 2         S9
matrix B, Cb          14     4399         3 row 2         S9
matrix B, Cr          14     0            3 row 2         S9
offset B              11     0            3 row 2         S9
luma offset           10     64           4               S9
chroma offset         10     512          4               S9
clamp low             10     0            4               S9
clamp high            10     1023         4               S9
clip mask             1      0            5 clip control  S9
====================  =====  ===========  ==============  =====

The reset matrix is BT.2020 limited range at 10 bits. The coefficient
tables are held in macros and are not reset. They are listed below with
the levels that have them, six tables at four lanes and three at two.

======================  ==========  ===============  ==============  =====  ============
Table                   Entries     Entry            Packet          Stage  Levels
======================  ==========  ===============  ==============  =====  ============
vertical, row pair 0    256         4 taps, 32 bit   1               S4     both
vertical, row pair 1    256         4 taps, 32 bit   1               S4     four lanes
horizontal, lane 0      256         4 taps, 32 bit   2               S6     both
horizontal, lane 1      256         4 taps, 32 bit   2               S6     both
horizontal, lane 2      256         4 taps, 32 bit   2               S6     four lanes
horizontal, lane 3      256         4 taps, 32 bit   2               S6     four lanes
======================  ==========  ===============  ==============  =====  ============

A table packet sampled at edge n writes its entry into every copy on the
falling edge of ``clk_core`` between n+3 and n+4 (vertical) or between
n+5 and n+6 (horizontal). The tables and the texel store hold their
contents through every reset. Their contents are unknown after power-up
and after scan shift (section 8). A request that reads an entry or a store
location that was never written gives an unknown result.

Every request sampled after a packet sees the new state, the request in
the next cycle included, and every request sampled before it sees the old
state. Packets need no drain and stall nothing.

This holds for the clip mask in the same way as for the clamp, although
bit 31 loads one edge after the clamp acts. For a clip control packet
sampled at edge n, the request sampled at n-1 returns bit 31 under the
old mask, and the request sampled at n+1 under the new mask, both in
every enabled lane.


=================
5 Result values
=================

The result of each enabled lane is defined below. Division is rounded
down (an arithmetic shift right), and clamp(x, a, b) limits x to the range
a to b.

The window of a pixel request at row r and column c holds 16 texels.
Texel T[j][k], for j and k in 0 to 3, is the texel at row (r+j) mod 64 and
column (c+k) mod 128, and it has a Cb and a Cr value of 10 bits. Row pair
p is 0 to LANES/2-1, lane l is 0 to LANES-1, and lane l belongs to row
pair p = l / 2 (rounded down). The taps are taken from the tables as::

    vt_p[j] = tap j of row pair p vertical table entry {vset, vertical phase p}
    ht_l[k] = tap k of lane l horizontal table entry {hset, horizontal phase l}

Cb and Cr are filtered alike. Each row pair has its own vertical pass over
the common window, and each lane has its own horizontal pass over the
result of its row pair. Each sum runs over 0 to 3::

    V_p[k] = clamp(floor((sum_j vt_p[j] * T[j][k] + 32) / 64), 0, 1023)
    H_l    = clamp(floor((sum_k ht_l[k] * V_p[k] + 32) / 64), 0, 1023)

The matrix of lane l works on signed differences. For each channel ch
(R, G, B) with coefficients m[ch][0..2] for Y, Cb and Cr and output offset
offset[ch]::

    Yp = luma_l  - luma offset
    Bp = H_l.Cb  - chroma offset
    Rp = H_l.Cr  - chroma offset
    s  = m[ch][0]*Yp + m[ch][1]*Bp + m[ch][2]*Rp
    v  = floor((s + 1024) / 2048) + offset[ch]
    out[ch] = clamp low    if v < clamp low
              clamp high   if v >= clamp low and v > clamp high
              v            otherwise

With taps (0, 64, 0, 0) in both passes a lane returns T[1][1] unchanged,
so constant chroma passes through at phase 0. With the reset matrix,
luma 940 and chroma 512 give R = G = B = 1023, and luma 64 gives 0.

At two lanes only p = 0 and l = 0, 1 exist. Lanes 0 and 1 of a four-lane
result depend only on bits [95:0] of the request and on the state, and
packets are taken from bits [95:0] at both levels. For the same requests
cut to bits [95:0] and the same fills, the two-lane level therefore
returns exactly bits [63:0] of the four-lane level's results.


====================================
6 Texel store and fill port
====================================

6.1 Store and texel format
--------------------------

The texel store is an array of 64 rows by 128 columns of CbCr texels that
wraps in both directions. A word is four texels of one row, so a row has
32 words. ``fill_addr`` = {row[5:0], word[4:0]} and texel t of word w is
column 4w+t. Each texel occupies 32 bits of ``fill_data`` in P010 order,
as shown below. The lower 6 bits of each 16-bit container are stored but
never read by the filter.

=====  ===================  ===================
Texel  Cb                   Cr
=====  ===================  ===================
0      fill_data[15:6]      fill_data[31:22]
1      fill_data[47:38]     fill_data[63:54]
2      fill_data[79:70]     fill_data[95:86]
3      fill_data[111:102]   fill_data[127:118]
=====  ===================  ===================

The store has eight banks. A word goes to bank {row[1:0], word[0]} at
in-bank address {row[5:2], word[4:1]}. The window at (r, c) reads rows r to
r+3, one from each row bank, and words c[6:2] and (c[6:2]+1) mod 32, one of
each parity.


6.2 Fill transfers
------------------

A beat transfers at a rising edge of ``clk_fill`` at which ``fill_valid``
and ``fill_ready`` are both 1. ``fill_addr`` and ``fill_data`` are ignored
at every other edge. The L2 may raise or drop ``fill_valid`` and change
the address and data at any edge, because the block does not require a
beat to be held until it transfers.


6.3 Line rule
-------------

The store is written a line at a time. A line is 8 beats, one word for
each bank, all with the same in-bank address {row[5:2], word[4:1]}. It is a
block of rows 4i to 4i+3 and words 2j and 2j+1. Its 8 beats are sent in any
order as 8 consecutive transfers, which may be spread over any number of
cycles, and lines are never interleaved. The fill side counts beats, so
every 8 transfers after a line boundary form a line whatever their
addresses. The outcome of a line that breaks the rule is given in
section 9.

The fill FIFO holds 8 words and the stager holds one line. The core side
moves one word per core cycle from the FIFO into the stager while the
stager is not holding a complete line. A complete line is written into the
store by the first store bubble that reaches stage S1 after the line is
complete.


6.4 Line visibility
-------------------

The moment at which a line is in the store is bounded as follows. Let E be
the fill edge that transfers the last beat of a line while the FIFO and the
stager hold no other line. Let C1 be the first rising edge of ``clk_core``
after E and C2, C3, C4 the edges after it. Let B3 be the first store bubble
sampled at C3 or later and B4 the first sampled at C4 or later.

* The line is written by B3 or by B4. In RTL simulation it is written by
  B3. The extra cycle covers synchronizer resolution in silicon.
* A pixel request sampled after the bubble that writes the line reads the
  new line. One sampled before that bubble reads the old contents.
* The line is written whole in one cycle, so no window ever sees part of it.

When a line is written by a bubble sampled at edge n, the stager takes the
next line's first word at edge n+2 at the earliest and one word per cycle
after that, so a line that was waiting in the FIFO can be written by a
store bubble sampled at n+9 or later. Such a line is written by the first
store bubble at or after the later of n+9 and its own B3 (or B4).


6.5 Ready
---------

``fill_ready`` is 0 while the FIFO is full, while either domain is in
reset and until the flush that follows a reset is done (section 7.4). A
full FIFO is seen by the fill side through a synchronizer, so
``fill_ready`` may stay 0 until the 3rd fill edge after the core edge at
which a word leaves a full FIFO (the 4th in silicon).


========
7 Resets
========

7.1 Reset synchronization
-------------------------

Each reset pin is asynchronous and is taken through a two-stage
synchronizer into its own domain. Edges are counted from a pin change in
the clock of the domain concerned. F1 is the first rising edge after the
pin falls, F2 the next and so on, and F0, F-1 and so on are the edges
before the fall. R1 is the first rising edge after the pin rises. The
internal reset of a domain is asserted from its edge F2 to its edge R2, so
the core registers and ``fill_ready`` take their reset values at F3 and
run again from R3. Every other fill register takes its reset value one
fill edge later, at F4, and runs again from R4.

The pins are asynchronous, so these counts hold only where the change
reaches the synchronizer before the edge called F1 or R1. The block
bounds the path from each pin to its synchronizer by at most one period
of that synchronizer's clock (specification section 6.1). A pin that is
driven from a register of the same domain at the edge before F1 or R1
therefore keeps the counts, as long as the texture unit's part of the
path fits in the rest of that period. A pin that changes at any other
time may be taken one edge later, and every count after the change then
moves by one edge. The request at R3 is then ignored and the one at R4
is the first accepted.

The minimum reset lengths are given below. Both clocks must run during any
reset. A reset may start at any time, during the flush of an earlier one
included.

==========  ====================  ===========  ===========
Pin         Minimum low time      At 1.05 GHz  At 1.2 GHz
==========  ====================  ===========  ===========
rst_core_n  17 clk_core cycles    16.184 ns    14.144 ns
rst_fill_n  16 clk_fill cycles    20.0 ns      20.0 ns
==========  ====================  ===========  ===========

Both pins must be asserted after power-up and after scan shift, because
every register is unknown until then.


7.2 Core reset
--------------

A reset of the core domain alone is seen at the ports as follows, with
edges counted in ``clk_core``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Effect
   * - F-9 and before
     - Requests sampled here are answered normally. The last result is
       the one loaded at F2, which the return path samples at F3.
   * - F-8 to F0
     - Requests sampled here are in flight at F3 and give no result.
   * - F1 to R2
     - Requests sampled here are ignored.
   * - F3
     - ``res_valid`` and ``res_data`` are 0 from this edge. Every
       configuration register takes its reset value.
   * - R3
     - The request sampled here is the first that is accepted. Its result
       is sampled by the return path at R15.

A table write is made only if its packet reached the table before F3. A
vertical table packet sampled at F-1 or earlier writes its entry, and one
sampled at F0 or later does not. For a horizontal table packet the last
edge is F-3. The effects on the fill port are given in section 7.4.


7.3 Fill reset
--------------

A reset of the fill domain alone does not affect requests or results. The
fill side clears its beat count, so the first beat that transfers after
``fill_ready`` rises starts a new line. The L2 is reset with the fill
domain and must restart at a line boundary. The effects on the fill port
and on lines are given in section 7.4.

When both pins are asserted, each has the effects of its own reset, and
the fill port bounds are those of section 7.4.


7.4 Fill port during a reset
----------------------------

Either reset stops the fill port and flushes the FIFO and the stager. Fill
edges are counted in ``clk_fill`` from the pin of the reset concerned,
whichever domain it belongs to.

* ``fill_ready`` is 0 at the 4th fill edge after either pin falls (the
  register is cleared at the 3rd at the latest) and stays 0 until the flush
  is done. The fill port is in reset from that 4th edge until
  ``fill_ready`` rises, for a core reset as well, and no transfer can
  complete in that window. No fill register is in reset while
  ``fill_ready`` can still be 1.
* ``fill_ready`` is 0 at every fill edge up to the 3rd after the later of
  the two pins rises. It has risen by the 16th fill edge after that rise,
  given the minimum reset lengths, so a beat offered at the 17th transfers.
* Beats that transfer at the 1st to 3rd fill edges after a pin falls are
  accepted at the port and count as beats of the line in progress. They
  are written into the FIFO by fill logic that is not in reset (a fill
  reset reaches it at the 4th edge and a core reset not at all), and the
  flush discards them with their line.
* A line whose 8th beat transferred before ``fill_ready`` fell is written
  if the bubble that section 6.4 guarantees to write it was sampled before
  the pin fell. Otherwise it may be written or discarded, and the order is
  free. A line is written whole or not at all.
* A line that is not complete when ``fill_ready`` falls is discarded.
  After a core reset alone the L2 is not reset and goes on with the
  interrupted line. Its remaining beats are accepted once ``fill_ready``
  rises and are dropped, and the next line is written whole.
* After a fill reset the beats before the restart are discarded with their
  line, and the first line after ``fill_ready`` rises is written normally.

A reset that starts before ``fill_ready`` has risen after an earlier one
joins it, and the bounds count from the first fall and the last rise.
``fill_ready`` may still rise at the 1st or 2nd fill edge after the later
fall, and is 0 at the 4th, as after any fall.

Once ``fill_ready`` has risen the FIFO and stager are empty, and the
visibility bound of section 6.4 holds for the first line.


==================
8 Modes and scan
==================

The block has two modes, selected by ``scan_en`` as shown below.

======  =======  ===========================  ================================
Mode    scan_en  Clocks                       Use
======  =======  ===========================  ================================
func    0        0.952 or 0.832 ns, 1.25 ns   normal operation
shift   1        10 ns, 10 ns                 scan shift
======  =======  ===========================  ================================

In shift mode the registers form 16 scan chains. Chain i runs from
``scan_in[i]`` to ``scan_out[i]`` and holds at most 800 flip-flops. Chains
0 and 1 are clocked by ``clk_fill`` and chains 2 to 15 by ``clk_core``.

The chip enable of every macro is held low while ``scan_en`` is 1, so the
shift itself cannot read or write the store or the tables. The chip enable
and write enable registers are scan flip-flops, though, and can hold 1
when ``scan_en`` falls, so the first cycle after shift may write the
store or a table. The contents of the texel store and the tables are
therefore unknown after scan shift, which is a test-mode sequence. Both
resets are applied after shift (section 7.1), and the tables and the
store must then be loaded again before they are read.

The chains are stitched in layout. In the RTL ``scan_in`` is not read and
``scan_out`` is tied to 0, and ``scan_en`` must be 0 in RTL simulation.


==========================
9 Ordering and conflicts
==========================

The outcome wherever requests meet on one address or resource is given
below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Fill line and a read of its words
     - The line is written whole by one store bubble (section 6.4). A
       pixel request sampled after that bubble reads the new line and one
       sampled before reads the old contents. A request sampled between
       B3 and B4 can see either, but never a mix.
   * - Fill write and a pixel read in one cycle
     - They cannot meet, because fill writes use store bubbles only.
   * - Configuration packet in the slot of a fill write
     - Both take place. The line is written into the texel store and the
       packet writes its own state, with no conflict.
   * - Two lines waiting
     - Lines are written in the order of their 8th beats, one per store
       bubble. A later line to the same address overwrites the earlier
       one.
   * - Configuration packet and pixels in flight
     - Requests sampled before the packet see the old state and requests
       sampled after it see the new state. Packets take effect in the order
       they were sent, and a later write to a register wins.
   * - Table write and a read of the same entry
     - A read sampled in the cycle after the packet, or later, gets the new
       taps. A read sampled before the packet gets the old taps. A write
       and a read cannot be in one slot.
   * - Both row pairs of a quad
     - At four lanes both row pairs filter the one window of the request,
       at the window row and column of row pair 0, read in one cycle. Each
       row pair reads its own vertical table at its own vertical phase. A
       vertical table packet writes both tables in one cycle, so row pairs
       with the same phase get the same taps. A row pair with neither lane
       enabled still reads the window, and its lanes return 0. At two
       lanes the two row pairs of a quad are two requests (section 2.1),
       which read the window in their own cycles and see the state that
       each was sampled under.
   * - Lanes with different phases
     - Each lane reads its own horizontal table, so the lanes of one
       request can all use different horizontal phases, and at four lanes
       the two row pairs two different vertical phases. A horizontal table
       packet writes the table of every lane in one cycle, so lanes with
       the same phase get the same taps.
   * - Lanes of a split quad or pair
     - The tag unit sends a quad (at four lanes) or a row pair (at two
       lanes) whose footprints do not share one window as more than one
       request. Each request enables only the lanes whose pixels share its
       window, and every pixel keeps its lane. Each request is answered in
       its own slot, 12 cycles after it, in order, with the other lanes all
       0.
   * - Pixel request with no lane enabled
     - It is a pixel request. It reads the store, is not a store bubble,
       and gives ``res_valid`` = 1 with ``res_data`` all 0.
   * - Window at the row wrap
     - Rows are taken mod 64. The window at r = 62 reads rows 62, 63, 0
       and 1, with the same latency and result rules.
   * - Window at the column wrap
     - Columns are taken mod 128. The window at c = 126 reads columns 126,
       127, 0 and 1, from words 31 and 0.
   * - Reserved kinds 0 and 3
     - Treated as a bubble. No result, no state change, and the slot is a
       store bubble.
   * - Clip control packet and pixels in flight
     - As for any packet (section 4), bit 31 included, although bit 31
       loads one edge after the clamp acts. Of two clip control packets,
       the later one wins.
   * - Reserved targets 6 and 7, matrix row 3
     - The packet changes nothing and gives no result. The slot is a store
       bubble. Up to release 1.4 target 5 is reserved in the same way.
   * - Request during a core reset
     - Ignored from F1 to R2 (section 7.2). Requests in flight at F3 give
       no result.
   * - Request right after a core reset
     - The request sampled at R3 is the first accepted. It sees the reset
       configuration, and the store and tables as the reset left them
       (sections 7.2 and 7.4).
   * - Request during or right after a fill reset
     - Unaffected. Lines in flight at the reset may be missing from the
       store (section 7.4).
   * - Fill beat during a reset
     - No beat transfers while the fill port is in reset. Beats that
       transfer at the 1st to 3rd fill edges after a pin falls are written
       into the FIFO by logic that is not yet in reset and are discarded
       with their line by the flush. If one of them completes its line,
       that line may be written or discarded.
   * - Line that breaks the line rule
     - Every 8 transfers after a line boundary form one line, written at
       the in-bank address of its 8th beat. A bank that got two words keeps
       the later one. A bank that got none writes whatever its staging
       word held, which is unknown after power-up. A flush discards the
       staged line but does not change the staging words, so after a
       reset a bank's staging word is the last word that moved into it
       from the FIFO before the flush began.
