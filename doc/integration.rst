#################################
Chroma sampler integration notes
#################################

The chroma sampler is delivered to the texture unit as one hard block,
``chroma_sampler``, closed flat on ASAP7 at 1.05 GHz with four lanes, so
each request carries one luma quad. Requests from the tag unit and fills
from the texture L2 enter on its west edge, and RGB results leave on its
east edge to the return path. The sign-off command gave SIGNOFF PASS on
the present layout of release 1.1 in run 012, and every figure below
comes from that run unless another source is named. Ports and behaviour are given in the
Chroma sampler interface, and the implementation in the Chroma sampler
specification.


===========
1 Hand-off
===========

The views are listed below. ``make views`` builds every one of them from
the final layout into ``build/views`` and reads each back. ``make
views-commit`` copies the small text views into ``views/`` of the
repository, and the sign-off configuration holds the committed copies
equal to a rebuild.

===============  ================================================  =====================================================  =========
View             Files                                             Content                                                Kept
===============  ================================================  =====================================================  =========
GDS              ``chroma_sampler.gds``                            merged layout, macros as empty cells of their masters  built
LEF              ``chroma_sampler.lef``                            abstract with signal pins, M9 supply straps and        committed
                                                                   obstructions on every layer
Liberty          ``chroma_sampler_{func,shift}_{ss,tt,ff}.lib``    timing model of each mode at each corner               committed
Netlist          ``chroma_sampler.v``                              routed Verilog netlist, macros as instances            built
SPEF             ``chroma_sampler_{ss,tt,ff}.spef``                parasitics of the routed block                         built
SDC              ``chroma_sampler_{func,shift}.sdc``               constraints of each mode as the final layout holds     committed
                                                                   them, port budgets included
Macro placement  ``macros.txt``                                    instance, master, location and orientation of all 22   committed
Pin order        ``pins.txt``                                      pin, edge, layer and location of all 500 signal pins   committed
Scan chains      ``scan_chains.txt``                               clock, length and polarity of each of the 16 chains,   committed
                                                                   and every flip-flop in shift order
===============  ================================================  =====================================================  =========

Each Liberty model is written in a session of its own with one corner
loaded, from the mode's clocks, uncertainties, derates and exceptions
but without drivers, loads and port budgets, which the texture unit
applies (section 4.3). The shift models keep the arc set of the
functional models with the values of the shift mode. The macros have a
typical timing view only, which every corner reads, so every macro arc
inside the models is an estimate.

The model writer leaves out every exception given with ``-through`` or
``-to``. The models therefore carry neither the maximum-delay bounds of
the crossings between ``clk_core`` and ``clk_fill`` nor their hold false
paths. The crossings are bounded and signed off inside the block only,
and a figure of the models that involves both clocks can be tighter than
the block. This is a limit of the models.

The kit has one set of RC rules, so the three SPEF files hold the same
parasitics under the name of each corner.


===========================
2 Outline, pins and layers
===========================

2.1 Outline
-----------

The die is 244.08 x 122.04 um (29,787.5 um2), twice as wide east to west
as it is tall, with a core of 239.76 x 117.72 um inside a margin of
2.16 um. The outline was fixed at RTL freeze and is a setting of the
floorplan, so no later synthesis or ECO moves it. The LEF of run 012 has
this size.


2.2 Layers and keep-out
-----------------------

Signals are routed on M2 to M7 (run 012 has no signal wire on M1, M8 or
M9), and M8 and M9 carry power only. Every signal pin is on M6. The LEF
closes M1 to M9 over the whole outline, so the texture unit routes
nothing over the block and connects to it only at the pins on the west
and east edges and at the M9 supply straps (section 7).


2.3 Pins
--------

The 355 west pins and 145 east pins are grouped as listed below, each
group in order from south to north (run 012, ``pins.txt``). The y range
is that of the pin centres, which lie 0.035 um inside the edge. The scan pins sit between
the data pins along each edge, and ``scan_in[i]`` lies within 0.9 um of
the height of ``scan_out[i]``.

=====  =====================================  =====  =====  ===================
Edge   Ports, south to north                  Pins   Layer  y, um
=====  =====================================  =====  =====  ===================
West   fill_data[127] to fill_data[0]         128    M6     3.216 to 54.736
West   fill_addr[10] to fill_addr[0]          11     M6     55.120 to 59.216
West   fill_ready                             1      M6     59.600
West   fill_valid                             1      M6     59.984
West   rst_fill_n                             1      M6     60.432
West   clk_fill                               1      M6     60.816
West   clk_core                               1      M6     61.200
West   rst_core_n                             1      M6     61.456
West   req_valid                              1      M6     61.776
West   req_data[0] to req_data[95]            96     M6     62.032 to 90.192
West   req_data[96] to req_data[191]          96     M6     90.448 to 118.608
West   scan_en                                1      M6     118.864
West   scan_in[15:0], between the above       16     M6     7.056 to 114.896
East   res_data[127] to res_data[96], lane 3  32     M6     3.472 to 31.568
East   res_data[95] to res_data[64], lane 2   32     M6     32.464 to 60.560
East   res_valid                              1      M6     61.520
East   res_data[0] to res_data[31], lane 0    32     M6     62.416 to 90.000
East   res_data[32] to res_data[63], lane 1   32     M6     90.896 to 118.672
East   scan_out[15:0], between the above      16     M6     6.608 to 115.472
=====  =====================================  =====  =====  ===================

The location of every pin is in ``pins.txt``.


==================
3 Macro placement
==================

The 22 macros are placed as listed below, in the north row and then the
south row, each from west to east. The location is the lower-left corner
of the macro in die coordinates (run 012, ``macros.txt``). A
``fakeram_256x64`` measures 16.72 x 42.0 um and a ``fakeram7_256x32``
8.36 x 42.0 um.

==================================================  ===============  =======  ======  ===========
Instance                                            Master           x, um    y, um   Orientation
==================================================  ===============  =======  ======  ===========
u_texel_store.g_bank[0].u_lo.u_ram                  fakeram_256x64   2.160    77.856  MY
u_texel_store.g_bank[0].u_hi.u_ram                  fakeram_256x64   26.892   77.856  R0
u_texel_store.g_bank[1].u_lo.u_ram                  fakeram_256x64   43.740   77.856  MY
u_texel_store.g_bank[1].u_hi.u_ram                  fakeram_256x64   68.472   77.856  R0
u_texel_store.g_bank[2].u_lo.u_ram                  fakeram_256x64   85.320   77.856  MY
u_texel_store.g_bank[2].u_hi.u_ram                  fakeram_256x64   110.052  77.856  R0
u_texel_store.g_bank[3].u_lo.u_ram                  fakeram_256x64   126.900  77.856  MY
u_texel_store.g_bank[3].u_hi.u_ram                  fakeram_256x64   151.632  77.856  R0
u_coefficient_store.g_pair[0].u_vertical.u_ram      fakeram7_256x32  168.480  77.856  MY
u_coefficient_store.g_lane[0].u_horizontal.u_ram    fakeram7_256x32  184.842  77.856  R0
u_coefficient_store.g_lane[1].u_horizontal.u_ram    fakeram7_256x32  193.320  77.856  MY
u_texel_store.g_bank[4].u_lo.u_ram                  fakeram_256x64   2.160    2.160   MY
u_texel_store.g_bank[4].u_hi.u_ram                  fakeram_256x64   26.892   2.160   R0
u_texel_store.g_bank[5].u_lo.u_ram                  fakeram_256x64   43.740   2.160   MY
u_texel_store.g_bank[5].u_hi.u_ram                  fakeram_256x64   68.472   2.160   R0
u_texel_store.g_bank[6].u_lo.u_ram                  fakeram_256x64   85.320   2.160   MY
u_texel_store.g_bank[6].u_hi.u_ram                  fakeram_256x64   110.052  2.160   R0
u_texel_store.g_bank[7].u_lo.u_ram                  fakeram_256x64   126.900  2.160   MY
u_texel_store.g_bank[7].u_hi.u_ram                  fakeram_256x64   151.632  2.160   R0
u_coefficient_store.g_pair[1].u_vertical.u_ram      fakeram7_256x32  168.480  2.160   MY
u_coefficient_store.g_lane[2].u_horizontal.u_ram    fakeram7_256x32  184.842  2.160   R0
u_coefficient_store.g_lane[3].u_horizontal.u_ram    fakeram7_256x32  193.320  2.160   MY
==================================================  ===============  =======  ======  ===========


==========================
4 Clocks and port timing
==========================

4.1 Clocks
----------

The clocks are listed below. They have no phase relation, and both run
at 100 MHz in scan shift.

========  ========================  =============  =================  ================
Clock     Period, func              Period, shift  Setup uncertainty  Hold uncertainty
========  ========================  =============  =================  ================
clk_core  0.952 ns, 1.05 GHz        10 ns          30 ps              8 ps
          0.832 ns, 1.2 GHz grade
clk_fill  1.25 ns, 800 MHz          10 ns          35 ps              8 ps
========  ========================  =============  =================  ================

The 1.2 GHz grade is not signed off yet. Its constraints and timing
models are in ``views/1200`` and its baseline on the release 1.1 layout
is run 014.

Every macro is clocked on the falling edge of ``clk_core``, so the paths
into and out of the macros are half-cycle paths. They are timed with a
duty-cycle allowance of 48 ps, 5 % of the period, which assumes that each
half of ``clk_core`` lasts at least 476 - 48 = 428 ps. The clock that the
texture unit delivers to the ``clk_core`` pin must therefore keep its
duty cycle within 45 to 55 %. In shift mode the allowance is 500 ps, and
each half must last at least 4.5 ns.


4.2 Clock trees
---------------

Both clocks enter at the middle of the west edge. The insertion delay
from each clock pin to the register clock pins is given below, from the
project's clock tree check on sign-off's parasitics of run 012. The mean
is the reference of the port budgets (section 4.3), and sign-off reads
the same means.

========  ======  ============  ==================  ========
Clock     Corner  Mean, ps      Range, ps           Skew, ps
========  ======  ============  ==================  ========
clk_core  SS      295.1         282.3 to 310.4      28.1
clk_core  TT      216.6         205.5 to 231.5      26.0
clk_core  FF      172.0         162.0 to 187.4      25.4
clk_fill  SS      140.9         137.8 to 144.5      6.7
clk_fill  TT      101.0         98.4 to 105.2       6.8
clk_fill  FF      78.5          75.9 to 82.7        6.8
========  ======  ============  ==================  ========

At sign-off of run 012 the port registers lie within 15.3 ps of the
mean of ``clk_core`` and within 3.5 ps of the mean of ``clk_fill`` at SS,
against a limit of 5 % of each period. The worst clock slew of run 012 is
28.4 ps at TT at sign-off and 49.0 ps at SS in the project's clock tree
check, against 60 ps.

The macro clock pins are hung higher on the ``clk_core`` tree than the
registers, so that the macros are clocked ahead of them. In run 012 they
arrive at 220.3 to 280.5 ps at SS (flow figures), which is 17 to 77 ps
ahead of the registers' mean. The lead is taken from the
half-cycle write paths into the macros and gives the read paths out of
them more room.


4.3 Port timing
---------------

The port budgets are listed below. Each is the delay outside the block,
counted from the mean arrival of the clock at the block's port registers,
with a minimum delay of 0. The constraints assume that every input is
driven by ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF.

=================================  ========  ==================
Ports                              Clock     Budget
=================================  ========  ==================
req_valid, req_data                clk_core  input 430 ps
res_valid, res_data                clk_core  output 380 ps
fill_valid, fill_addr, fill_data   clk_fill  input 625 ps
fill_ready                         clk_fill  output 560 ps
scan_en, scan_in, scan_out         chain's   40 % of the period
every port, shift mode             either    40 % of 10 ns
=================================  ========  ==================

Because the budgets are counted from the mean arrival, the block's
insertion delay is part of the texture unit's clock tree. The registers
of the tag unit, the L2 and the return path that face these ports must be
clocked at the block's mean arrival (295.2 ps after the ``clk_core`` pin
and 140.9 ps after the ``clk_fill`` pin at SS). A difference in one
direction shortens the budget, and in the other it is taken from hold.
The minimum delay of 0 means that an input must not change before the
mean arrival, and the fill inputs have the smallest hold margin of the
block (section 4.4).


4.4 Timing results
------------------

The worst slacks of run 012 at sign-off, with extracted parasitics and
5 % OCV, are listed below.

=====  ======  ==============  ==============
Mode   Corner  Setup, ps       Hold, ps
=====  ======  ==============  ==============
func   SS      +57.3 estimate  +9.1
func   TT      +85.1           +10.6
func   FF      +98.1           +6.7
shift  SS      +455.7          +9.1
shift  TT      +607.3          +10.6
shift  FF      +691.6          +6.7
=====  ======  ==============  ==============

The worst setup path at SS is a read of a vertical coefficient table,
from the macro to its read-data register, so that figure is an estimate
(section 8). The worst hold path at FF is a shift path, from a request
decoder stage register to the scan input of a coefficient store
register (6.6 ps on the router's timing of sign-off's parasitics, ``make
paths``).


==================================
5 Operation with the texture unit
==================================

5.1 Tag unit and L2 duties
--------------------------

The block has no backpressure on requests and reports no fill completion,
so the tag unit and the L2 must keep the rules below.

* Leave one store bubble in every 32 core cycles. An empty slot, a
  reserved kind or a configuration packet serves as a store bubble, and
  each can write one line.
* Send the four pixels of a luma quad in one request, row y in lanes 0
  and 1 and row y+1 in lanes 2 and 3. Send a quad whose footprints do not
  share one 4x4 window as more than one request, each with only the lanes
  enabled whose pixels share its window, and keep each pixel in its lane.
* Send fills by the line rule, 8 beats of one 4-row by 8-texel block in
  any order, without interleaving lines.
* Restart the L2 at a line boundary after ``rst_fill_n``.
* Read a line only after the store bubble that writes it, counted from
  the line's last beat by the bound in the Chroma sampler interface,
  section 6.4.
* Load the coefficient tables and fill the store after power-up and after
  scan shift, before the first pixel request.


5.2 Latency and throughput
--------------------------

A request sampled at rising edge n of ``clk_core`` is answered at the
return path's edge n+12, for every request. The limit is 16 core cycles.
The bench of run 012 measured 12 cycles on every result and a sustained
4.07 Gpixel/s on the cosited 8K workload, against the 2.03 Gpixel/s
required. Centered siting halves the rate in each direction in which it
applies, because the tag unit must then split the quad (Chroma sampler
specification, section 12). Sign-off judges the cosited workload only.


============================
6 Resets, modes and scan
============================

6.1 Resets
----------

``rst_core_n`` and ``rst_fill_n`` are active low and asynchronous at the
pins, and each is taken into its own domain by a two-stage synchronizer.
Their minimum lengths are given below. They cover the synchronizers, the
pipeline clear and the flush of the fill path (Chroma sampler
specification, section 7.3).

==========  ====================  ===========  ===========
Pin         Minimum low time      At 1.05 GHz  At 1.2 GHz
==========  ====================  ===========  ===========
rst_core_n  17 clk_core cycles    16.184 ns    14.144 ns
rst_fill_n  16 clk_fill cycles    20.0 ns      20.0 ns
==========  ====================  ===========  ===========

Both clocks must run during any reset. No order between the two pins is
required, and each may be asserted alone, together with the other or
during the flush of an earlier reset. Both must be asserted after
power-up and after scan shift. After a core reset the first request is
accepted at the 3rd core edge after the pin rises, and the configuration
registers hold their reset values. ``fill_ready`` is 0 from the 4th fill
edge after either pin falls and has risen by the 16th fill edge after the
later pin rises. The effects of each reset on the ports are given in the
Chroma sampler interface, section 7.

Each reset pin is timed to the first synchronizer stage with a maximum
delay of one period of its own domain's clock, and is not checked for
hold, so the reset network of the texture unit needs no timing to the
block's clocks.


6.2 Modes
---------

The modes are selected by ``scan_en``, which is static in each mode, as
listed below.

======  =======  =================  ================
Mode    scan_en  Clocks             Use
======  =======  =================  ================
func    0        0.952 ns, 1.25 ns  normal operation
shift   1        10 ns, 10 ns       scan shift
======  =======  =================  ================


6.3 Scan
--------

The block has 16 chains, stitched in layout, with 7,553 flip-flops in
all. Chain i runs from ``scan_in[i]`` on the west edge to ``scan_out[i]``
on the east edge and never crosses a clock domain. The chains of run 012
are listed below. Polarity tells whether a bit shifted in leaves at
``scan_out`` as sent (true) or inverted.

=======  ========  ======  ========
Chain    Clock     Length  Polarity
=======  ========  ======  ========
0        clk_fill  572     true
1        clk_fill  580     true
2        clk_core  456     true
3        clk_core  457     inverted
4        clk_core  457     inverted
5        clk_core  456     true
6        clk_core  457     inverted
7        clk_core  457     inverted
8        clk_core  464     true
9        clk_core  456     true
10       clk_core  457     inverted
11       clk_core  457     inverted
12       clk_core  456     true
13       clk_core  457     inverted
14       clk_core  457     inverted
15       clk_core  457     inverted
=======  ========  ======  ========

The order of every flip-flop in each chain, from ``scan_in``, and its
polarity are in ``scan_chains.txt``. The limit is 800 flip-flops per
chain. Both clocks shift at 100 MHz, and the project's scan shift
simulation of run 012 shifted every chain of the netlist at that rate.

While ``scan_en`` is 1 every macro's chip enable is held low, so the
shift itself cannot read or write the store or the tables. The chip
enable and write enable registers are in the chains, however, and can
hold 1 when ``scan_en`` falls, so the first functional cycle may write
the store or a table. The contents of the texel store and the tables are
therefore unknown after shift. Both resets must be applied after shift,
and the tables and the store loaded again before they are read (Chroma
sampler interface, section 8).


===================
7 Power and IR drop
===================

7.1 Supply pins and feed points
-------------------------------

The supply pins are ``VDD`` and ``VSS``, each a set of M9 straps 0.496 um
wide that run north to south from y = 2.151 um to 119.889 um. The straps
alternate between the rails every 0.555 um, from x = 2.596 um (``VSS``)
to 241.801 um (``VDD``), with 216 straps of each rail. Below them the
grid has M8 straps of the same width and pitch running west to east,
0.544 um M7 straps every 2.7 um for each rail, and the release 1.0 straps
on M5 and M6 (specification, section 10).

The IR figures assume flip-chip bumps on the M9 straps. ``VDD`` and
``VSS`` bumps alternate on a checkerboard centred on the die, with a pad
of 16 um every 50 um in both directions for each rail, and each pad feeds
the straps of its rail that it covers, at the pad's centre row. The
``VDD`` pads lie at x = 22.04 + 50 k um and y = 36.02 and 86.02 um, and
the ``VSS`` pads at x = 47.04 + 50 k um and y = 11.02, 61.02 and
111.02 um. Every pad row and column has a strap of its own rail within
0.22 um of its centre on M8 and M9. That gives 10 ``VDD`` pads with 150
feed points and 12 ``VSS`` pads with 180 feed points, taken as ideal
supplies. A top that feeds the block in another way must repeat the
analysis with its own feed points.


7.2 Power
---------

The power of run 012 is listed below. It was measured at TT on the
activity of the sustained cosited 8K workload in the functional mode, at
the 0.70 V supply of the sign-off power and IR analysis.

==============  ==========  ====================
Part            Power, mW   Note
==============  ==========  ====================
Macros          95.1        estimate (section 8)
Combinational   12.0
Sequential      8.5
Clock           4.7
Total           120.2       estimate (section 8)
==============  ==========  ====================

At 0.70 V the block draws 120.2 / 0.70 = 171.8 mA. Glitch power is left
out, because the activity comes from a simulation without cell delays.


7.3 IR drop
-----------

The limit of the specification is a static IR drop of 2 % of 0.7 V,
14 mV, per rail. It is shared between the block and the texture unit,
because the drop in the texture unit's grid and bumps adds to the drop
inside the block. The block keeps its own drop, from the feed points of
section 7.1 to its cells, within 1.0 % on each rail, and leaves 1.0 % to
the texture unit. The block's drop in run 012 is given below with the
share left to the texture unit.

====  ====================  ==============================================  ===============
Rail  Block drop, estimate  Worst at                                        Left to the top
====  ====================  ==============================================  ===============
VDD   0.84 %, 5.9 mV        macro_clock_inverter_0, north edge at x = 183   1.16 %, 8.1 mV
VSS   0.88 %, 6.1 mV        u_texel_store.g_bank[4].u_lo.u_ram, west end    1.12 %, 7.9 mV
====  ====================  ==============================================  ===============

The split is equal, because no estimate of the texture unit's grid is
given. The texture unit must keep its own static drop up to the feed
points within 1.0 % (7 mV) on each rail, and the table shows what the
block leaves at present. The current per pad and the resistance that 7 mV
allows from the supply to each pad are given below for both grades.
Release 1.0 read 1.56 % and 1.44 % on the same bump plan.

====================================  ==============  ==============
Figure                                1.05 GHz        1.2 GHz grade
====================================  ==============  ==============
Power at TT                           120.2 mW        136.7 mW
Current per rail                      171.8 mA        195.3 mA
Mean current per VDD pad (10 pads)    17.2 mA         19.5 mA
Mean current per VSS pad (12 pads)    14.3 mA         16.3 mA
Most loaded VDD pad (x 172, y 86 um)  20.9 mA         23.8 mA
Most loaded VSS pad (x 47, y 11 um)   16.7 mA         19.0 mA
Resistance per VDD pad                0.33 ohm        0.29 ohm
Resistance per VSS pad                0.42 ohm        0.37 ohm
Block drop, VDD and VSS               0.84, 0.88 %    0.96, 1.00 %
====================================  ==============  ==============

The pads do not carry equal currents, because the macros draw about four
times the current per area of the logic. The current of each pad comes
from the current files of the drop analysis (``make ir-report``), and
the resistance is 7 mV over the current of the most loaded pad of each
rail. The current of every pad is in run 014's drop reports. The
1.2 GHz figures come from the grade's power and drop analysis on the
release 1.1 layout (run 014), which is not signed off at that grade. All
figures rest on the estimated macro power.


===========
8 Estimates
===========

The SRAM macros have a typical timing and power view only. Timing reads
that one view at every corner with a derate of 10 % on the macros, twice
that of the standard cells. The figures below therefore rest on
estimates.

* Every path into or out of a macro, and with it the half-cycle budgets,
  the hold margins at the macro pins and the worst setup slack of run 012
  (+57.3 ps at SS).
* The macro arcs inside the Liberty models.
* The macro power, which is the Liberty figure plus the stated 1.5 mW per
  ``fakeram_256x64`` and 1.0 mW per ``fakeram7_256x32``. The Liberty figure
  may already hold part of the stated power, so the sum errs on the high
  side. The total power and both IR drop figures follow from it.
