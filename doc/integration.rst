#################################
Chroma sampler integration notes
#################################

The chroma sampler is delivered to the texture unit as one hard block,
``chroma_sampler``, closed flat on ASAP7 with four lanes, so each request
carries one luma quad. Requests from the tag unit and fills from the
texture L2 enter on its west edge, and RGB results leave on its east edge
to the return path. Release 1.3 is release 1.2 with functional ECO 1,
which puts the clip flag into bit 31 of each lane's result word. Its
layout is the release 1.2 layout, built at the 1.2 GHz constraints, with
the ECO's cells added, and it is signed off in two speed grades,
1.05 GHz (``clk_core`` at 0.952 ns) and 1.2 GHz (0.832 ns). Release
1.4, revision B, is a new layout of release 1.3's function with spare
cells in the base layers, signed off in both grades (run 026). Release
1.5 is release 1.4 with metal-only ECO 2, which adds a clip flag mask
set by a new configuration packet and changes only the metal and via
layers. Release 1.6, revision C, is a new layout of release 1.5's
function, with the mask folded into the sources (run 029) and built by
synthesis. Section 0 lists what changes for the texture unit in releases
1.6, 1.5, 1.4 and 1.3. Every other figure below comes from run 017 of
release 1.2 unless another source is named, and ECO 1 moves none of
them by more than the changes listed in section 0.4. Release 1.7
keeps release 1.6's four-lane block and adds the two-lane derivative
``chroma_sampler_2lane``, whose notes are in section 9. Release 1.8
keeps the four-lane block of release 1.6 and gives the derivative a new
layout for a second grade, 1.2 GHz (section 9.10). Ports and
behaviour are given in the Chroma sampler interface, and the
implementation in the Chroma sampler specification.


===================
0 Release changes
===================

0.1 Release 1.6
---------------

Release 1.6 is revision C, a new layout of release 1.5's function. ECO
2's clip flag mask and its copy are part of the sources and are built
by synthesis as ordinary registers on an ungated ``clk_core`` leaf
and stitched like any other, so the spare cells that release 1.5 wired for
them are free again. The layout is built at the 1.2 GHz constraints and
signed off in both grades (commit 1f563b2, run 033). It mends row pair 0's vertical table, the clock
tree and the macro clock leads inside the block (Chroma sampler
specification, sections 6.3, 9.4 and 11). The changes that the texture
unit sees are listed below. Timing, power and drop of release 1.6 are
given in the release notes.

======================  =========================================================================
Item                    Release 1.6
======================  =========================================================================
Ports, pins, timing     unchanged from release 1.5: the same ports, pin order and locations,
budgets, function       port budgets, latency of 12 cycles, clip control packet and result
                        bit 31
Clock insertion         the new tree's mean arrival, from which the budgets count, lies later
                        on ``clk_core`` than release 1.5's (below)
Outline, macros, bumps  unchanged: the outline of section 2.1, the macro placement of section 3
                        and the bump plan of section 7.1
Scan chains             stitched anew on the new layout, with the mask and its copy as
                        ordinary ``clk_core`` scan flops (section 6.3); the order and polarity
                        are in ``views/scan_chains.txt``, which a test program must take from
                        this release
Spare cells             all 528 placed again, each on its cluster's tie and unused;
                        ``views/spares.txt`` marks every one ``left`` (section 0.5)
Views                   every view rebuilt from the revision C layout, in ``views/`` and
                        ``views/1200/`` (commit 2662d31), and held equal to a rebuild by
                        sign-off in run 032 (section 1)
======================  =========================================================================

The port budgets are counted as before, from the mean clock arrival at
the block's registers (section 4.3). The tree of release 1.6 is new, so
the mean arrival is its own, 316.6 ps after the ``clk_core`` pin at SS
against 287.3 ps in release 1.5, and 137.9 ps after the ``clk_fill``
pin. The registers of the tag unit, the L2 and the return path that
face the ports must be clocked at these means, so a texture unit that
clocks them for release 1.5 must move them 29.3 ps later on
``clk_core``. The SDC and Liberty views of each grade carry the new
means. The port registers lie within 14.1 ps of the mean of
``clk_core`` at SS (run 032).


0.2 Release 1.5
---------------

Release 1.5 is release 1.4 with metal-only ECO 2, made from release
1.4's spare cells. Every cell of release 1.4 stays in place at its
size, and only wires and vias change, so the ports, pins, pin order,
outline, macro placement, bump plan, port budgets, pipeline and latency
are those of release 1.4. The changes that the texture unit sees are
listed below, with the figures of run 027. Timing, power and drop of
release 1.5, which are release 1.4's, are given in the release notes.

======================  =========================================================================
Item                    Release 1.5
======================  =========================================================================
Clip control packet     packet target 5, reserved up to release 1.4, writes the clip flag mask
                        from request bit 5 and ignores bits [95:6]; targets 6 and 7 stay
                        reserved (Chroma sampler interface, sections 2.2 and 4)
Result bit 31           as in release 1.4 with the mask at 0; 0 in every lane with the mask
                        at 1, with bits 0 to 30 unchanged (interface section 3.2)
Mask timing             written at the end of S9, as the clamp is, so a request sampled after
                        the packet, the next one included, sees the new mask, and one sampled
                        before it the old mask; cleared to 0 by the core reset
Ports, pins, timing     unchanged from release 1.4: the same ports, pin order and locations,
budgets, latency        port budgets and latency of 12 cycles
Scan chains             the two new registers lengthen two ``clk_core`` chains by one flop
                        each and reverse their polarity at ``scan_out`` (section 6.3); the
                        order and polarity are in ``views/scan_chains.txt``, which a test
                        program must take from this release
Spare cells             19 of the 528 spares used (17 gates and 2 flip-flops) and 509 left
                        (section 0.5)
Views                   every view rebuilt from the ECO layout, in ``views/`` and
                        ``views/1200/``, which were ``views/eco2/`` and ``views/eco2/1200/``
                        at the release commit
======================  =========================================================================

The mask is 0 after every core reset, so a tag unit that never sends a
clip control packet sees release 1.4's behaviour, bit 31 included. A
clip control packet sent to release 1.4 or an earlier release has no
effect, and bit 31 there keeps the unmasked flag. The packet is a store
bubble, as every configuration packet is.

From release 1.6 the mask and its copy are synthesized from the sources
as ordinary registers instead of being wired from spare cells. The
interface stays that of release 1.5, so the clip control packet and bit
31 keep their meaning and timing (section 0.1).


0.3 Release 1.4
---------------

Release 1.4 keeps the ports, pins, pin order, outline, macro placement,
bump plan, port budgets, latency and function of release 1.3, bit 31
included (Chroma sampler interface, section 3.2). It is a new layout of
that function, built at the 1.2 GHz constraints, and it signs off in
both grades (run 025, with the release run from a clean checkout in run
026). The changes that the texture unit sees are listed below. Timing,
power and drop of release 1.4 are given in the release notes.

======================  =========================================================================
Item                    Release 1.4
======================  =========================================================================
Ports, pins, timing     unchanged from release 1.3: the same ports, pin order and locations,
budgets, function       budgets and latency, so the texture unit changes nothing of its own
Scan chains             stitched anew on the new layout, 16 chains of 457 to 580 flops, 7,565
                        in all (section 6.3); the order and polarity are in release 1.4's
                        ``scan_chains.txt`` (commit 53f68aa), which a test program must take
                        from this release
Spare cells             528 LVT spares in 44 clusters over the middle band, the east region
                        and the channel ends, for later metal-only changes; the list is in
                        ``spares.txt`` (section 0.5)
Supply straps           M8 and M9 pairs at 1.111 um in place of 1.11 um, under the same bump
                        pads and with the same 150 ``VDD`` and 180 ``VSS`` feed points
                        (section 7.1); the LEF shows the new straps
Views                   every view rebuilt from the revision B layout, for both grades, with
                        the spare list added (section 1)
======================  =========================================================================

The port budgets are counted as before, from the mean clock arrival at
the block's registers (section 4.3). The layout flow now reads port
hold at FF as sign-off does, which changes no budget.


0.4 Release 1.3
---------------

The changes that the texture unit saw in release 1.3 are listed below
(run 019).

======================  =========================================================================
Item                    Release 1.3
======================  =========================================================================
Result bit 31           clip flag of the lane: 1 when the clamp limited R, G or B of the pixel,
                        0 otherwise, and 0 in a disabled lane or a slot without a pixel request
                        (interface section 3.2); 0 in every earlier release
Ports, pins, outline    unchanged, as are the macro placement, the bump plan and the pin order
Latency, rate           unchanged: 12 cycles, 4.07 and 4.657 Gpixel/s
Views                   ``views/eco1`` (abstract, macros, pins, scan chains, and the 1.05 GHz
                        constraints and models) and ``views/eco1/1200`` at the release
                        commit f32b6d2; the models now time
                        ``res_data[32l+31]`` from ``clk_core`` like the other result bits
Scan chains             chains 2, 8, 11, 13 and 15 are one flop longer, 3 and 14 two, and 4
                        three (457 to 460 flops, 7,565 in all); the polarity at ``scan_out``
                        is now inverted on chain 2 and true on 4, 8, 11, 13 and 15
                        (section 6.3); the order is in release 1.3's ``scan_chains.txt``
Timing at sign-off      setup at SS +77.8 ps (1.05 GHz) and +18.1 ps (1.2 GHz), hold +15.0 ps at
                        SS and +5.1 ps at FF in both grades
Power, drop             120.7 mW and 137.2 mW at TT; drop 0.86 / 0.79 % and 0.98 / 0.90 % on
                        ``VDD`` / ``VSS``, as in release 1.2, so the resistance per pad of
                        section 7 stands
======================  =========================================================================

The flag is registered in the same result word as its pixel and follows
the clamp registers as the colour does, so the texture unit needs no
change of timing or ordering to use it. A texture unit that ignored bit
31 because it read 0 must mask it now.

From release 1.4 the flag is synthesized from the sources with the
rest of the matrix instead of being added to a routed layout, and bit 31
keeps its meaning and timing.


0.5 Spare cells and later changes
---------------------------------

The spares let a later change of function or timing be made in the
metal and via layers alone, on the base layers of release 1.4 or
release 1.6, which place the same grid. A cluster
holds two SDFHx1 flip-flops, two NAND2x1, two NOR2x1, an AOI22xp5, an
OAI22xp5, an XOR2xp5, two INVx2, a BUFx4f, a TIELOx1 and a TIEHIx1, all
LVT, with every input on the cluster's TIELO and every output open. The
clusters stand on a grid of about 20 um, two rows along the middle band
and five in the east region. Each texel channel has a set of one INVx2,
one BUFx4f and one TIELOx1 at its die-edge end (Chroma sampler
specification, section 16).

A later metal-only ECO that uses a spare flip-flop as a register must
follow the rules below.

* Its clock comes from a leaf net of its own domain whose clock gate
  opens exactly in the cycles in which it must load, or from another
  leaf of that domain with a hold mux of spare gates that loads it only
  when its enable is asserted.
* It joins a scan chain of its own domain, and the chain's new length
  and polarity are given with the ECO.
* The west end of the middle band holds ``clk_fill`` and ``clk_core``
  registers side by side, so the nearest leaf or chain is not always of
  the right domain.

The channel sets hold no flip-flop. A change to a bank's registers can
use only their gates, so a new register in a channel stays an ECO of
every layer, as ECO 1 was.

ECO 2 of release 1.5 used 19 spares in six clusters of the east region,
2 SDFHx1, 6 NAND2x1, 2 NOR2x1, 1 AOI22xp5, 7 INVx2 and 1 BUFx4f, and
left 509 (Chroma sampler specification, section 17). A later change on
release 1.5's layout takes its spares from those that its
``spares.txt`` marks ``left``, and there the cluster beside the S8
payload register (``spare_e3_03``) has no NAND2, NOR2, INV or AOI22
left. Release 1.6 places the spares again with all 528 unused, so a
later change on its layout may take any of them, by the same rules.


===========
1 Hand-off
===========

The views are listed below. ``make views`` builds every one of them from
the final layout into ``build/views`` and reads each back. ``make
views-commit`` copies the small text views into ``views/`` of the
repository, and the sign-off configuration of each grade holds the
committed copies equal to a rebuild. The Liberty and SDC views are
written for each grade, into ``views/`` for 1.05 GHz and into
``views/1200/`` for 1.2 GHz. The other views serve both grades, because
the layout is the same. The committed views are release 1.6's, from the
revision C layout of run 032 (commit 2662d31), and sign-off's rebuilt
check held them equal to a rebuild in both grades. Release 1.5's views
were in ``views/eco2/`` and ``views/eco2/1200/`` at its commit 4ca04ff,
and the views of releases 1.4 and 1.3 are rebuilt from their commits.

===============  ================================================  =====================================================  =========
View             Files                                             Content                                                Kept
===============  ================================================  =====================================================  =========
GDS              ``chroma_sampler.gds``                            merged layout, macros as empty cells of their masters  built
LEF              ``chroma_sampler.lef``                            abstract with signal pins, M9 supply straps and        committed
                                                                   obstructions on every layer
Liberty          ``chroma_sampler_{func,shift}_{ss,tt,ff}.lib``    timing model of each mode at each corner, per grade    committed
Netlist          ``chroma_sampler.v``                              routed Verilog netlist, macros as instances            built
SPEF             ``chroma_sampler_{ss,tt,ff}.spef``                parasitics of the routed block                         built
SDC              ``chroma_sampler_{func,shift}.sdc``               constraints of each mode as the final layout holds     committed
                                                                   them, port budgets included, per grade
Macro placement  ``macros.txt``                                    instance, master, location and orientation of all 22   committed
Pin order        ``pins.txt``                                      pin, edge, layer and location of all 500 signal pins   committed
Scan chains      ``scan_chains.txt``                               clock, length and polarity of each of the 16 chains,   committed
                                                                   and every flip-flop in shift order
Spare cells      ``spares.txt``                                    instance, cell, location, orientation and use of       committed
                                                                   every spare cell, ``left`` for an unused one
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
floorplan, so no later synthesis or ECO moves it. It is unchanged since
release 1.0, and the LEF of run 017 has this size.


2.2 Layers and keep-out
-----------------------

Signals are routed on M2 to M7 (run 017 has no signal wire on M1, M8 or
M9), and M8 and M9 carry power only. Every signal pin is on M6. The LEF
closes M1 to M9 over the whole outline, so the texture unit routes
nothing over the block and connects to it only at the pins on the west
and east edges and at the M9 supply straps (section 7). The LEF is
unchanged since release 1.1, and the straps that release 1.2 adds on M6
and M7 lie under its obstructions.


2.3 Pins
--------

The 355 west pins and 145 east pins are grouped as listed below, each
group in order from south to north (``pins.txt``, unchanged since
release 1.0). The y range is that of the pin centres, which lie 0.035 um
inside the edge. The scan pins sit between the data pins along each
edge, and ``scan_in[i]`` lies within 0.9 um of the height of
``scan_out[i]``.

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
of the macro in die coordinates (``macros.txt``, unchanged since release
1.0). A ``fakeram_256x64`` measures 16.72 x 42.0 um and a
``fakeram7_256x32`` 8.36 x 42.0 um.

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

The two grades differ in the functional period of ``clk_core``. Both
are signed off on the same layout, each with its own constraints and
timing models (section 1).

Every macro is clocked on the falling edge of ``clk_core``, so the paths
into and out of the macros are half-cycle paths. They are timed with a
duty-cycle allowance that has a part for the clock source and a part for
the block's own tree (Chroma sampler specification, section 6.3). The
source's part is 5 % of the period, and the rest of the allowance is the
tree's part. The allowances and the shortest half of ``clk_core`` that
the texture unit must deliver at the pin are listed below.

=============  ========  =========  =============  ======================
Grade or mode  Period    Allowance  Source's part  Shortest half at pin
=============  ========  =========  =============  ======================
1.05 GHz       0.952 ns  53 ps      47.6 ps        476 - 47.6 = 428.4 ps
1.2 GHz        0.832 ns  48 ps      41.6 ps        416 - 41.6 = 374.4 ps
shift          10 ns     505 ps     500 ps         5 - 0.5 = 4.5 ns
=============  ========  =========  =============  ======================

The clock at the ``clk_core`` pin must therefore keep its duty cycle
within 45 to 55 % in both grades and in shift mode.


4.2 Clock trees
---------------

Both clocks enter at the middle of the west edge. The insertion delay
from each clock pin to the register clock pins is given below, from the
project's clock tree check on sign-off's parasitics of run 017. The tree
is the same in both grades, and the check gives the same figures in
each. The mean is the reference of the port budgets (section 4.3), and
sign-off reads the same means to within 0.1 ps.

========  ======  ============  ==================  ========
Clock     Corner  Mean, ps      Range, ps           Skew, ps
========  ======  ============  ==================  ========
clk_core  SS      310.5         300.4 to 334.9      34.5
clk_core  TT      226.7         218.0 to 246.7      28.7
clk_core  FF      178.9         170.5 to 197.1      26.6
clk_fill  SS      140.5         136.8 to 144.9      8.1
clk_fill  TT      101.1         97.4 to 105.0       7.6
clk_fill  FF      78.7          75.1 to 82.9        7.8
========  ======  ============  ==================  ========

The port registers must lie within 5 % of the period of their clock from
its mean, which is 47.6 ps for ``clk_core`` at 1.05 GHz, 41.6 ps at
1.2 GHz and 62.5 ps for ``clk_fill``. At sign-off of run 017 they lie
within 15.5 ps of the mean of ``clk_core`` and within 4.5 ps of the mean
of ``clk_fill`` at SS, and within 17.6 ps of ``clk_core`` at FF. The
worst clock slew is 28.2 ps at TT at sign-off and 51.7 ps at SS in the
project's clock tree check, against 60 ps.

The macro clock pins are hung higher on the ``clk_core`` tree than the
registers, so that the macros are clocked ahead of them. A macro that
stays short of its aim on the tree takes a lead buffer of its own, and
eight macros have one in run 017. A rising edge at the ``clk_core`` pin
reaches the macro clock pins after 234.9 to 294.6 ps at SS, which is 16
to 76 ps ahead of the registers' mean. The lead is taken from the
half-cycle write paths into the macros and gives the read paths out of
them more room.


4.3 Port timing
---------------

The port budgets are listed below. Each is the delay outside the block,
counted from the mean arrival of the clock at the block's port registers,
with a minimum delay of 0. The budgets are the same in picoseconds in
both grades. The constraints assume that every input is driven by
``BUFx4_ASAP7_75t_R`` and every output drives 5 fF.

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
clocked at the block's mean arrival (310.6 ps after the ``clk_core`` pin
and 140.5 ps after the ``clk_fill`` pin at SS in both grades in run
017, and 316.6 and 137.9 ps in release 1.6). A
difference in one direction shortens the budget, and in the other it is
taken from hold. The minimum delay of 0 means that an input must not
change before the mean arrival, and the request and fill inputs have the
smallest hold margins of the block (section 4.4).


4.4 Timing results
------------------

The worst slacks of run 017 at sign-off, with extracted parasitics and
5 % OCV, are listed below for both grades. A figure whose worst path
touches a macro is an estimate (section 8).

=====  ======  ===================  ==============  ===================  ==============
Mode   Corner  Setup, 1.05 GHz      Hold, 1.05 GHz  Setup, 1.2 GHz       Hold, 1.2 GHz
=====  ======  ===================  ==============  ===================  ==============
func   SS      +77.8 ps, estimate   +15.0 ps        +18.1 ps             +15.0 ps
func   TT      +91.0 ps, estimate   +10.7 ps        +36.0 ps, estimate   +10.7 ps
func   FF      +98.8 ps, estimate   +4.8 ps         +43.8 ps, estimate   +4.8 ps
shift  SS      +465.3 ps            +15.0 ps        +345.3 ps            +15.0 ps
shift  TT      +614.7 ps            +10.7 ps        +494.7 ps            +10.7 ps
shift  FF      +699.8 ps            +4.8 ps         +579.8 ps            +4.8 ps
=====  ======  ===================  ==============  ===================  ==============

At 1.05 GHz every worst functional setup path is a read of a horizontal
coefficient table, from the macro to its read-data register. At 1.2 GHz
the worst path at SS runs from a coefficient register of lane 2 into the
sums of its horizontal filter, and at TT and FF it is the same table read
as at 1.05 GHz. In shift mode the worst setup path is a crossing from the
fill FIFO to the stager, which keeps the bound of its grade's core period.
The worst hold path at SS is a shift path, from a request decoder
register to the scan input of a decoder stage register. At FF it is the
request input ``req_data[99]`` to its port register.

The worst slacks at the ports are listed below.

==================================  ==============  ==============
Ports and check                     1.05 GHz        1.2 GHz
==================================  ==============  ==============
res_data, setup at SS               +405.3 ps       +285.3 ps
req_data, hold at FF                +4.8 ps         +4.8 ps
fill_data, hold at FF               +5.9 ps         +5.9 ps
scan_out, hold at FF                +35.6 ps        +35.6 ps
==================================  ==============  ==============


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
return path's edge n+12, for every request, in both grades. The limit is
16 core cycles. The bench of run 017 measured 12 cycles on every result
in both grades, and a sustained 4.07 Gpixel/s at 1.05 GHz and
4.657 Gpixel/s at 1.2 GHz on the cosited 8K workload, against the
2.03 Gpixel/s required. Centered siting halves the rate in each
direction in which it applies, because the tag unit must then split the
quad (Chroma sampler specification, section 12). Sign-off judges the
cosited workload only.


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
delay and is not checked for hold, so the reset network of the texture
unit needs no timing to the block's clocks. The bound is one period of
the pin's own domain at 1.05 GHz (0.952 ns for ``rst_core_n`` and
1.25 ns for ``rst_fill_n``) and 0.832 ns for both pins at 1.2 GHz.


6.2 Modes
---------

The modes are selected by ``scan_en``, which is static in each mode, as
listed below.

======  =======  ===========================  ================
Mode    scan_en  Clocks, clk_core, clk_fill   Use
======  =======  ===========================  ================
func    0        0.952 or 0.832 ns, 1.25 ns   normal operation
shift   1        10 ns, 10 ns                 scan shift
======  =======  ===========================  ================


6.3 Scan
--------

The block has 16 chains, stitched in layout, with 7,565 flip-flops in
all in release 1.3 (7,553 in release 1.2). Chain i runs from
``scan_in[i]`` on the west edge to ``scan_out[i]`` on the east edge and
never crosses a clock domain. The chains of releases 1.2 and 1.3 are
listed below. The clip registers of release 1.3 lengthen eight chains.
Polarity tells whether a bit shifted in leaves at ``scan_out`` as sent
(true) or inverted.

=======  ========  ===========  =============  ===========  =============
Chain    Clock     Length, 1.2  Polarity, 1.2  Length, 1.3  Polarity, 1.3
=======  ========  ===========  =============  ===========  =============
0        clk_fill  572          true           572          true
1        clk_fill  580          true           580          true
2        clk_core  456          true           457          inverted
3        clk_core  457          inverted       459          inverted
4        clk_core  457          inverted       460          true
5        clk_core  456          true           456          true
6        clk_core  457          inverted       457          inverted
7        clk_core  457          inverted       457          inverted
8        clk_core  457          inverted       458          true
9        clk_core  463          inverted       463          inverted
10       clk_core  457          inverted       457          inverted
11       clk_core  457          inverted       458          true
12       clk_core  456          true           456          true
13       clk_core  457          inverted       458          true
14       clk_core  457          inverted       459          inverted
15       clk_core  457          inverted       458          true
=======  ========  ===========  =============  ===========  =============

Release 1.4 stitches its chains anew on its own layout, with the same
7,565 flip-flops, and the spare flip-flops are in no chain. The chains
of release 1.4 (the committed ``scan_chains.txt``) are listed below.

=======  ========  ======  ========
Chains   Clock     Length  Polarity
=======  ========  ======  ========
0        clk_fill  572     true
1        clk_fill  580     true
2, 4     clk_core  457     inverted
3, 5     clk_core  458     true
6        clk_core  457     inverted
7        clk_core  458     true
8        clk_core  460     true
9        clk_core  462     true
10, 12   clk_core  458     true
11, 13   clk_core  457     inverted
14, 15   clk_core  458     true
=======  ========  ======  ========

Release 1.5 adds the two registers of ECO 2, the clip flag mask and
its copy, to two ``clk_core`` chains. Each chain grows by one flop, and
its polarity at ``scan_out`` is reversed, because the spare flip-flop
drives the next flop's scan input from its inverting output. The
chains that the ECO changed are listed below, and every other chain is
as in release 1.4. ``views/scan_chains.txt`` gives every chain's
order and polarity.

=======  ========  ===========  =============  ===========  =============
Chain    Clock     Length, 1.4  Polarity, 1.4  Length, 1.5  Polarity, 1.5
=======  ========  ===========  =============  ===========  =============
6        clk_core  457          inverted       458          true
8        clk_core  460          true           461          inverted
=======  ========  ===========  =============  ===========  =============

The chains hold 7,567 flip-flops in release 1.5.

Release 1.6 stitches its chains anew on its own layout, with the same
7,567 flip-flops. The clip flag mask is now an ordinary scan flop of
chain 8 and its copy one of chain 7, and the spare flip-flops are in no
chain. The chains of release 1.6 (the committed ``scan_chains.txt``)
are listed below.

===================================  ========  ======  ========
Chains                               Clock     Length  Polarity
===================================  ========  ======  ========
0                                    clk_fill  572     true
1                                    clk_fill  580     true
2, 5, 12                             clk_core  457     inverted
3, 4, 6, 7, 10, 11, 13, 14, 15       clk_core  458     true
8, 9                                 clk_core  461     inverted
===================================  ========  ======  ========

The order of every flip-flop in each chain, from ``scan_in``, and its
polarity are in ``scan_chains.txt``. The limit is 800 flip-flops per
chain. Both clocks shift at 100 MHz, and the project's scan shift
simulation shifted every chain of the netlist at that rate, with the
length and polarity of each (run 017 for release 1.2, runs 020 and 021
for release 1.3). For release 1.5 it ran on the ECO netlist at the new
lengths (run 027), and for release 1.6 on its own netlist (run 032).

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
wide that run north to south from y = 2.151 um to 119.889 um. In
release 1.3 the straps alternate between the rails every 0.555 um, from
x = 2.596 um (``VSS``) to 241.801 um (``VDD``), with 216 straps of each
rail. From release 1.4 the pair pitch is 1.111 um, with 216 ``VSS``
straps centred at x = 2.608 + 1.111 k um (up to 241.473 um) and 215
``VDD`` straps at x = 3.163 + 1.111 k um (up to 240.917 um) in release
1.4's LEF. Below them the
grid has M8 straps of the same width and pitch running west to east,
0.544 um M7 straps every 2.7 um for each rail, and the release 1.0 straps
on M5 and M6. Release 1.2 adds 0.288 um ``VSS`` straps on M6 between the
core's M6 straps over the two texel rows, and 0.288 um ``VDD`` straps on
M7 between the M7 straps over the coefficient macros (x = 160 to 205 um).
The grid is derived in the Chroma sampler specification, section 10.

The IR figures assume flip-chip bumps on the M9 straps. ``VDD`` and
``VSS`` bumps alternate on a checkerboard centred on the die, with a pad
of 16 um every 50 um in both directions for each rail, and each pad feeds
the straps of its rail that it covers, at the pad's centre row. The
``VDD`` pads lie at x = 22.04 + 50 k um and y = 36.02 and 86.02 um, and
the ``VSS`` pads at x = 47.04 + 50 k um and y = 11.02, 61.02 and
111.02 um. The bump plan is unchanged since release 1.0. Every pad row
and column has a strap of its own rail within 0.22 um of its centre on
M8 and M9 in release 1.3, and within 0.010 um from release 1.4. That gives 10 ``VDD`` pads with 150 feed points and 12
``VSS`` pads with 180 feed points, taken as ideal supplies. A top that
feeds the block in another way must repeat the analysis with its own
feed points.


7.2 Power
---------

The power of run 017 is listed below for both grades. It was measured at
TT on the activity of the sustained cosited 8K workload in the functional
mode, at the period of each grade and at the 0.70 V supply of the
sign-off power and IR analysis.

==============  ==============  =============  ====================
Part            1.05 GHz, mW    1.2 GHz, mW    Note
==============  ==============  =============  ====================
Macros          95.1            108.5          estimate (section 8)
Combinational   12.4            13.9
Sequential      8.7             9.7
Clock           4.5             5.1
Total           120.7           137.2          estimate (section 8)
==============  ==============  =============  ====================

At 0.70 V the block draws 172.4 mA at 1.05 GHz and 196.0 mA at 1.2 GHz.
Leakage is 3.0 mW of the total in both grades. Glitch power is left out,
because the activity comes from a simulation without cell delays.


7.3 IR drop
-----------

The limit of the specification is a static IR drop of 2 % of 0.7 V,
14 mV, per rail. It is shared between the block and the texture unit,
because the drop in the texture unit's grid and bumps adds to the drop
inside the block. The block keeps its own drop, from the feed points of
section 7.1 to its cells, within 1.0 % on each rail, and leaves 1.0 % to
the texture unit. The block's drop in run 017 is given below for both
grades with the share left to the texture unit. The worst pins are the
same in both grades.

====  ================  ================  ================  ================  =============================================
Rail  Block, 1.05 GHz   Left to the top   Block, 1.2 GHz    Left to the top   Worst at
====  ================  ================  ================  ================  =============================================
VDD   0.86 %, 6.02 mV   1.14 %, 7.98 mV   0.98 %, 6.86 mV   1.02 %, 7.14 mV   macro_clock_inverter_0, north edge at x = 183
VSS   0.79 %, 5.54 mV   1.21 %, 8.46 mV   0.90 %, 6.29 mV   1.10 %, 7.71 mV   u_texel_store.g_bank[4].u_lo.u_ram, west end
====  ================  ================  ================  ================  =============================================

The block's figures are estimates (section 8). The split is equal,
because no estimate of the texture unit's grid is given. The texture
unit must keep its own static drop up to the feed points within 1.0 %
(7 mV) on each rail in the grade that it runs, and the table shows what
the block leaves. Release 1.0 read 1.56 % and 1.44 % on the same bump
plan. The current per pad and the resistance that 7 mV allows from the
supply to each pad are given below for both grades.

====================================  ==============  ==============
Figure                                1.05 GHz        1.2 GHz
====================================  ==============  ==============
Power at TT                           120.7 mW        137.2 mW
Current per rail                      172.4 mA        196.0 mA
Mean current per VDD pad (10 pads)    17.2 mA         19.6 mA
Mean current per VSS pad (12 pads)    14.4 mA         16.3 mA
Most loaded VDD pad (x 172, y 86 um)  21.5 mA         24.5 mA
Most loaded VSS pad (x 47, y 11 um)   17.2 mA         19.6 mA
Resistance per VDD pad                0.33 ohm        0.29 ohm
Resistance per VSS pad                0.41 ohm        0.36 ohm
====================================  ==============  ==============

The pads do not carry equal currents, because the macros draw about four
times the current per area of the logic. The current of each pad comes
from the current files of run 017's drop analysis of each grade (``make
ir-report``), and the resistance is 7 mV over the current of the most
loaded pad of each rail. A texture unit that runs both grades must meet
the 1.2 GHz figures. All figures rest on the estimated macro power.


===========
8 Estimates
===========

The SRAM macros have a typical timing and power view only. Timing reads
that one view at every corner with a derate of 10 % on the macros, twice
that of the standard cells. The figures below therefore rest on
estimates.

* Every path into or out of a macro, and with it the half-cycle budgets,
  the hold margins at the macro pins and the worst setup slack at every
  corner at 1.05 GHz (+77.8 ps at SS) and at TT and FF at 1.2 GHz.
* The macro arcs inside the Liberty models.
* The macro power, which is the Liberty figure plus the stated 1.5 mW per
  ``fakeram_256x64`` and 1.0 mW per ``fakeram7_256x32`` at 1.05 GHz, and
  1.72 and 1.15 mW at 1.2 GHz. The Liberty figure may already hold part
  of the stated power, so the sum errs on the high side. The total power,
  the drop on both rails and the resistance per pad follow from it.


=======================
9 Two-lane derivative
=======================

The two-lane derivative ``chroma_sampler_2lane`` is a second hard block
of release 1.7, for texture units that need one row pair (two pixels)
per cycle. It carries release 1.6's function at two lanes, the clip
flag and its mask included, with 19 macros on an outline of its own,
closed flat on ASAP7. Release 1.7 was signed off at 1.05 GHz.
Release 1.8 has a new layout of the same function, built at the
1.2 GHz constraints and judged at 1.05 GHz and 1.2 GHz, whose changes
are given in section 9.10. Its ports and words are given in the Chroma
sampler interface, and its implementation in the Chroma sampler
specification, section 18. The figures of sections 9.1 to 9.9 come
from run 039, release 1.7's layout of record and its recorded sign-off
with the project's own checks, unless another source is named. The drop
and current of each pad there come from run 040.
Sections 1 to 8 describe the four-lane block. Their rules for the
texture unit hold for the derivative as well where this section refers
to them, and its figures are those given here.


9.1 Outline, layers and pins
----------------------------

The die is 213.84 x 106.92 um (22,863.8 um2), twice as wide east to
west as it is tall, with a core of 209.52 x 102.60 um (380 rows) inside
a margin of 2.16 um. The outline is a setting of the derivative's
floorplan and stands as a die area goal in its locked limits. Signals
are routed on M2 to M7 (run 039 has no signal wire on M1, M8 or M9),
and M8 and M9 carry power only. Every signal pin is on M6. The LEF
closes M1 to M9 over the whole outline, so the texture unit routes
nothing over the block and connects to it only at the pins and at the
M9 supply straps (section 9.5).

The block has 340 signal pins, 259 on the west edge and 81 on the east
edge, grouped as listed below, each group in order from south to north
(``views/2lane/pins.txt``). The y range is that of the pin centres,
which lie 0.035 um inside the edge. The scan pins sit between the data
pins along each edge, each at the height of its chain, and
``scan_in[i]`` lies within 1.41 um of the height of ``scan_out[i]``.

=====  =====================================  =====  =====  ===================
Edge   Ports, south to north                  Pins   Layer  y, um
=====  =====================================  =====  =====  ===================
West   fill_data[127] to fill_data[0]         128    M6     3.152 to 48.016
West   fill_addr[10] to fill_addr[0]          11     M6     48.336 to 51.856
West   fill_ready                             1      M6     52.240
West   fill_valid                             1      M6     52.560
West   rst_fill_n                             1      M6     52.944
West   clk_fill                               1      M6     53.264
West   clk_core                               1      M6     53.712
West   rst_core_n                             1      M6     54.224
West   req_valid                              1      M6     54.736
West   req_data[0] to req_data[95]            96     M6     55.248 to 103.184
West   scan_en                                1      M6     103.696
West   scan_in[15:0], between the above       16     M6     6.544 to 100.368
East   res_data[63] to res_data[32], lane 1   32     M6     3.792 to 52.688
East   res_valid                              1      M6     54.288
East   res_data[0] to res_data[31], lane 0    32     M6     55.824 to 103.248
East   scan_out[15:0], between the above      16     M6     6.160 to 100.880
=====  =====================================  =====  =====  ===================

From south to north the scan pins come in the order of chains 2 to 6,
1, 7, 0 and 8 to 15 on both edges, so the two ``clk_fill`` chains (0
and 1) stand beside the fill port. The location of every pin is in
``pins.txt``.


9.2 Macro placement
-------------------

The 19 macros are placed as listed below, the north row and then the
south row, each from west to east (``views/2lane/macros.txt``). The
location is the lower-left corner of the macro in die coordinates. The
store is set back 12 um from the core's west edge, where a full-height
strip holds the fill FIFO and the request decode. Each bank's lo and hi
macros face the channel between them, the vertical table stands back
to back with lane 0's table at the east end of the north row, and lane
1's table stands at the east end of the south row.

==========================================================  ===============  =======  ======  ===========
Instance                                                    Master           x, um    y, um   Orientation
==========================================================  ===============  =======  ======  ===========
u_sampler.u_texel_store.g_bank[0].u_lo.u_ram                fakeram_256x64   14.202   62.736  MY
u_sampler.u_texel_store.g_bank[0].u_hi.u_ram                fakeram_256x64   36.936   62.736  R0
u_sampler.u_texel_store.g_bank[1].u_lo.u_ram                fakeram_256x64   53.784   62.736  MY
u_sampler.u_texel_store.g_bank[1].u_hi.u_ram                fakeram_256x64   76.518   62.736  R0
u_sampler.u_texel_store.g_bank[2].u_lo.u_ram                fakeram_256x64   93.366   62.736  MY
u_sampler.u_texel_store.g_bank[2].u_hi.u_ram                fakeram_256x64   116.100  62.736  R0
u_sampler.u_texel_store.g_bank[3].u_lo.u_ram                fakeram_256x64   132.948  62.736  MY
u_sampler.u_texel_store.g_bank[3].u_hi.u_ram                fakeram_256x64   155.682  62.736  R0
u_sampler.u_coefficient_store.g_pair[0].u_vertical.u_ram    fakeram7_256x32  178.416  62.736  R0
u_sampler.u_coefficient_store.g_lane[0].u_horizontal.u_ram  fakeram7_256x32  186.894  62.736  MY
u_sampler.u_texel_store.g_bank[4].u_lo.u_ram                fakeram_256x64   14.202   2.160   MY
u_sampler.u_texel_store.g_bank[4].u_hi.u_ram                fakeram_256x64   36.936   2.160   R0
u_sampler.u_texel_store.g_bank[5].u_lo.u_ram                fakeram_256x64   53.784   2.160   MY
u_sampler.u_texel_store.g_bank[5].u_hi.u_ram                fakeram_256x64   76.518   2.160   R0
u_sampler.u_texel_store.g_bank[6].u_lo.u_ram                fakeram_256x64   93.366   2.160   MY
u_sampler.u_texel_store.g_bank[6].u_hi.u_ram                fakeram_256x64   116.100  2.160   R0
u_sampler.u_texel_store.g_bank[7].u_lo.u_ram                fakeram_256x64   132.948  2.160   MY
u_sampler.u_texel_store.g_bank[7].u_hi.u_ram                fakeram_256x64   155.682  2.160   R0
u_sampler.u_coefficient_store.g_lane[1].u_horizontal.u_ram  fakeram7_256x32  172.530  2.160   MY
==========================================================  ===============  =======  ======  ===========

The macros measure as in section 3 (16.72 x 42.0 um and 8.36 x 42.0 um),
12,289.2 um2 in all.


9.3 Clocks and port timing
--------------------------

The clocks, uncertainties and duty-cycle allowance are those of the
four-lane block's 1.05 GHz grade (section 4.1): ``clk_core`` at
0.952 ns with an allowance of 53 ps, ``clk_fill`` at 1.25 ns, and both
at 10 ns in scan shift. The clock at the ``clk_core`` pin must keep its
duty cycle within 45 to 55 %. Both clocks enter at the middle of the
west edge. The insertion delay from each clock pin to the register
clock pins is listed below. The means are sign-off's, and the ranges
and skews come from the project's clock tree check on sign-off's
parasitics.

========  ======  ========  ==============  ========
Clock     Corner  Mean, ps  Range, ps       Skew, ps
========  ======  ========  ==============  ========
clk_core  SS      287.7     237.9 to 302.6  64.7
clk_core  TT      211.0     177.7 to 224.1  46.4
clk_core  FF      167.6     143.1 to 179.3  36.2
clk_fill  SS      136.9     130.5 to 142.3  11.8
clk_fill  TT      98.1      -               -
clk_fill  FF      76.5      -               -
========  ======  ========  ==============  ========

``clk_core`` reaches its 4,725 registers and ``clk_fill`` its 1,152. A
rising edge at the ``clk_core`` pin reaches the 19 macro clock pins
after 228.5 to 269.1 ps at SS, ahead of the registers, as in the
four-lane block (section 4.2). The worst clock slew is 28.4 ps at TT at
sign-off and 48.7 ps at SS in the clock tree check (at
``clkbuf_2_0__f__07033_/A``), against sign-off's 60 ps and the
project's 50 ps.

The port budgets are those of the four-lane block at 1.05 GHz, unchanged
(section 4.3): requests 430 ps in, results 380 ps out, fills 625 ps in
and ``fill_ready`` 560 ps out, each counted from the mean clock arrival
at the block's port registers with a minimum delay of 0, and the scan
ports and every port in shift mode 40 % of the period. The inputs are
driven by ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF. The
registers of the tag unit, the L2 and the return path that face the
ports must therefore be clocked at the derivative's own means, 287.7 ps
after the ``clk_core`` pin and 136.9 ps after the ``clk_fill`` pin at
SS, which differ from the four-lane block's (section 4.3). The port
registers must lie within 5 % of the period from the mean of their
clock (47.6 ps for ``clk_core`` and 62.5 ps for ``clk_fill``), and
they lie within the figures below at sign-off.

========  ==============  ====================  ====================  ====================
Clock     Port registers  SS                    TT                    FF
========  ==============  ====================  ====================  ====================
clk_core  141             15.0 ps               13.1 ps               11.8 ps
clk_fill  1,125           6.3 ps                4.9 ps                4.2 ps
========  ==============  ====================  ====================  ====================

The worst slacks at sign-off, with extracted parasitics and 5 % OCV, are
listed below. A figure whose worst path touches a macro is an estimate
(section 8).

=====  ======  ===================  ==========
Mode   Corner  Setup                Hold
=====  ======  ===================  ==========
func   SS      +27.3 ps, estimate   +20.5 ps
func   TT      +53.5 ps, estimate   +14.6 ps
func   FF      +69.4 ps, estimate   +9.0 ps
shift  SS      +450.8 ps            +20.5 ps
shift  TT      +609.2 ps            +14.6 ps
shift  FF      +697.4 ps            +9.0 ps
=====  ======  ===================  ==========

Every worst functional setup path is a read of the vertical table, from
the macro to its read-data register. In shift mode the worst setup path
at SS runs from the fill FIFO to a clock gate of the stager. The worst hold
path at SS is the request input ``req_data[15]`` to its port register,
and at TT and FF a scan shift link in the vertical pass. The worst
macro half keeps 23.4 ps at SS (the vertical table's), against the
project's floor of 20 ps.


9.4 Operation, resets and modes
-------------------------------

The tag unit and the L2 keep the duties of section 5.1 at two lanes:
one store bubble in every 32 core cycles, one row pair on one luma row
in lanes 0 and 1 of each request, a pair whose footprints do not share
one window sent as two requests, and fills by the line rule. A request
sampled at rising edge n of ``clk_core`` is answered at edge n+12. The
bench of run 039 measured 12 cycles on every result and a sustained
2.035 Gpixel/s on the cosited 8K workload, against 2.03 Gpixel/s. The
resets, their minimum lengths at 1.05 GHz and the modes are those of
sections 6.1 and 6.2.


9.5 Bump plan and drop
----------------------

The derivative has a bump plan of its own, which the texture unit
must provide. The pads are those of the four-lane block, 16 um wide
and 50 um apart for each rail, with the rails 25 um apart in x and y,
and the array is placed for this die: eight columns at
x = 21 + 25 k um and four rows at y = 17.905 + 25 k um, with ``VDD``
where both indices are odd and ``VSS`` where both are even, counted
from the south-west. The pad centres are listed below (die
coordinates).

=====  ======================  ==============  ====  ===========
Rail   Columns, x um           Rows, y um      Pads  Feed points
=====  ======================  ==============  ====  ===========
VDD    46, 96, 146, 196        42.905, 92.905  8     120
VSS    21, 71, 121, 171        17.905, 67.905  8     120
=====  ======================  ==============  ====  ===========

The supply pins are M9 straps 0.496 um wide that run north to south,
188 of each rail at a pair pitch of 1.111 um, with ``VSS`` centred at
x = 3.233 + 1.111 k um and ``VDD`` at x = 3.788 + 1.111 k um. Each pad
feeds the 15 straps of its rail whose centres it covers, at the pad's
centre row, and each pad row and column has an M8 and an M9 strap of
its own rail within 0.009 um of its centre. These are the feed points
of the derivative's sign-off configuration, taken as ideal supplies. A
top that feeds the block in another way must repeat the analysis with
its own feed points.

The limit of the specification is a static drop of 2 % of 0.7 V,
14 mV, per rail, shared between the block and the texture unit. The
block keeps its own drop, from the feed points to its cells, within
1.0 % per rail and leaves 1.0 % (7 mV) to the texture unit, as the
four-lane block does (section 7.3). The block's drop on the layout of
record is listed below.

====  ================  ================  ============================================
Rail  Block             Left to the top   Worst at
====  ================  ================  ============================================
VDD   0.89 %, 6.22 mV   1.11 %, 7.78 mV   ``clkbuf_leaf_7_clk_core`` (35.2, 26.2 um)
VSS   0.89 %, 6.21 mV   1.11 %, 7.79 mV   ``macro_clock_inverter_6`` (72.0, 104.8 um)
====  ================  ================  ============================================

The plan was chosen against the four-lane checkerboard centred on this
die, which would leave ``VDD`` 6 pads in two rows and ``VSS`` 4 pads in
one row at mid-height. The drop of both is listed below from run 040,
sign-off's analysis on trial grids drawn again on the first pass's
placement (run 037) at 99.1 mW, so these are trial figures and not
those of the layout of record.

=====  =========================  =========================  ========================
Rail   Centred checkerboard       This plan, trial grid      Most loaded pad, trial
=====  =========================  =========================  ========================
VDD    1.33 %, 9.33 mV            0.84 %, 5.88 mV            24.2 mA (46, 42.905)
VSS    1.31 %, 9.15 mV            0.87 %, 6.08 mV            24.4 mA (171, 67.905)
=====  =========================  =========================  ========================

The current that each pad feeds on the layout of record is listed
below in mA, from the current files of run 039's drop analysis (run
040, section 7). Each rail carries 142.0 mA, 17.75 mA per pad on
average.

=====  ==============  ==============================================
Rail   Row             Pads (x um: mA)
=====  ==============  ==============================================
VDD    y = 92.905 um   46: 18.19, 96: 15.79, 146: 15.12, 196: 12.73
VDD    y = 42.905 um   46: 24.09, 96: 21.65, 146: 20.29, 196: 14.12
VSS    y = 67.905 um   21: 14.52, 71: 19.41, 121: 20.42, 171: 24.36
VSS    y = 17.905 um   21: 11.45, 71: 16.06, 121: 16.50, 171: 19.24
=====  ==============  ==============================================

The south-western ``VDD`` pad and the north-eastern ``VSS`` pad carry
the most, and at 24.4 mA the texture unit's 1.0 % (7 mV) allows about
0.29 ohm from its supply to each pad of either rail. All drop figures
rest on the estimated macro power (section 8).


9.6 Power
---------

The power of run 039 is listed below. It was measured at TT on the
activity of the sustained cosited 8K workload in the functional mode,
at 0.952 ns and at the 0.70 V supply of the drop analysis.

==============  ======  ====================
Part            mW      Note
==============  ======  ====================
Macros          83.2    estimate (section 8)
Combinational   6.7
Sequential      5.9
Clock           3.6
Total           99.4    estimate (section 8)
==============  ======  ====================

At 0.70 V the block draws 142.0 mA. Leakage is 2.5 mW of the total.
Glitch power is left out, because the activity comes from a simulation
without cell delays.


9.7 Scan
--------

The block has 16 chains with 5,877 flip-flops in all. Chain i runs from
``scan_in[i]`` on the west edge to ``scan_out[i]`` on the east edge and
never crosses a clock domain. Chains 0 and 1 shift on ``clk_fill`` and
hold the fill FIFO's ``clk_fill`` registers, and the other 14 shift on
``clk_core``. After the
clock tree each chain is walked again leaf by leaf of its clock, so the
order inside a chain follows the tree's leaves and not the placement
(Chroma sampler specification, section 18.9). The chains of the layout
of record are listed below. Polarity tells whether a bit shifted in
leaves at ``scan_out`` as sent (true) or inverted.

=================================  ========  ======  ========
Chains                             Clock     Length  Polarity
=================================  ========  ======  ========
0                                  clk_fill  572     true
1                                  clk_fill  580     true
2 to 9, 11, 12, 13, 15             clk_core  337     inverted
10                                 clk_core  338     true
14                                 clk_core  343     inverted
=================================  ========  ======  ========

The first and last flip-flop of each chain are listed below, the first
beside ``scan_in``.

=====  ===========================================================  ==============================================================
Chain  First flip-flop                                              Last flip-flop
=====  ===========================================================  ==============================================================
0      ``u_sampler.u_fill_fifo.g_entry[4].held[132]$_DFF_P_``       ``u_sampler.u_fill_fifo.g_entry[7].held[90]$_DFF_P_``
1      ``u_sampler.u_fill_fifo.g_entry[6].held[48]$_DFF_P_``        ``u_sampler.u_fill_fifo.g_entry[7].held[13]$_DFF_P_``
2      ``u_sampler.u_request_decoder.g_stage[2].held[44]$_DFF_P_``  ``u_sampler.g_lane[1].u_color_matrix.result[31]$_DFF_P_``
3      ``u_sampler.u_fill_stager.g_bank[4].held[34]$_DFF_P_``       ``u_sampler.g_lane[1].u_color_matrix.sum[51]$_DFF_P_``
4      ``u_sampler.u_fill_stager.g_bank[4].held[112]$_DFF_P_``      ``u_sampler.g_lane[1].u_color_matrix.result[21]$_DFF_P_``
5      ``u_sampler.u_request_decoder.g_stage[2].held[48]$_DFF_P_``  ``u_sampler.g_lane[1].u_color_matrix.result[14]$_DFF_P_``
6      ``u_sampler.g_pair[0].u_vertical_filter.carry[49]$_DFF_P_``  ``u_sampler.g_lane[1].u_color_matrix.result[5]$_DFF_P_``
7      ``u_sampler.g_pair[0].u_vertical_filter.sum[65]$_DFF_P_``    ``u_sampler.u_config_registers.g_channel[2].coefficient[39]$_DFF_P_``
8      ``u_sampler.g_pair[0].u_vertical_filter.carry[52]$_DFF_P_``  ``u_sampler.g_lane[0].u_color_matrix.clip_flag[1]$_DFF_P_``
9      ``u_sampler.g_pair[0].u_vertical_filter.sum[69]$_DFF_P_``    ``u_sampler.g_lane[0].u_color_matrix.result[3]$_DFF_P_``
10     ``u_sampler.g_pair[0].u_vertical_filter.carry[55]$_DFF_P_``  ``u_sampler.g_lane[0].u_color_matrix.channel[21]$_DFF_P_``
11     ``u_sampler.u_request_decoder.payload[0][34]$_DFF_P_``       ``u_sampler.g_lane[0].u_color_matrix.result[6]$_DFF_P_``
12     ``u_sampler.u_request_decoder.payload[0][28]$_DFF_P_``       ``u_sampler.g_lane[0].u_color_matrix.result[10]$_DFF_P_``
13     ``u_sampler.u_request_decoder.payload[0][49]$_DFF_P_``       ``u_sampler.g_lane[0].u_color_matrix.result[18]$_DFF_P_``
14     ``u_sampler.u_fill_fifo.u_request_sync.capture$_DFF_P_``     ``u_sampler.g_lane[0].u_color_matrix.channel[24]$_DFF_P_``
15     ``u_sampler.u_request_decoder.payload[0][30]$_DFF_P_``       ``u_sampler.u_request_decoder.enable_stage[13]$_DFF_P_``
=====  ===========================================================  ==============================================================

The order of every flip-flop in each chain, from ``scan_in``, and its
state are in ``views/2lane/scan_chains.txt``, which a test program must
take from release 1.7. The limit is 800 flip-flops per chain. Both
clocks shift at 100 MHz with ``scan_en`` at 1, and the project's scan
shift simulation shifted every chain of the final netlist at that rate
with the length and polarity of each (run 039). As in the four-lane
block, the macros' chip enables are held low during shift, the store
and the tables are unknown after it, and both resets must be applied
after shift (section 6.3).


9.8 Spare cells
---------------

The layout holds 374 LVT spare cells, all unused, for a later
metal-only change: 25 clusters of 14 cells as in section 0.5 and 8
channel sets of 3 (one INVx2, one BUFx4f and one TIELOx1 at the
die-edge end of each texel channel). Every input is on its cluster's
or set's TIELO and every output is open. ``views/2lane/spares.txt``
marks every one ``left``. The clusters stand on a grid of 20 um, as
listed below with the reach of the floorplan check, the Manhattan
distance from a register to the centre of the nearest cluster.

=============  ========  ======================================  =========
Region         Clusters  Names                                   Reach, um
=============  ========  ======================================  =========
West strip     5         ``spare_w1_01`` to ``spare_w5_01``      15.6
Middle band    8         ``spare_b1_01`` to ``spare_b1_08``      18.9
North-east     6         ``spare_n1_01`` to ``spare_n3_02``      18.9
South-east     6         ``spare_s1_01`` to ``spare_s3_02``      17.7
Channels       8 sets    ``spare_c1_01`` to ``spare_c1_08``      29.9
=============  ========  ======================================  =========

The limit of the reach is 22 um, and the channels with their sets are
reported beside it without a limit. A later change that uses a spare
flip-flop follows the rules of section 0.5. The west strip holds the
``clk_fill`` write side of the fill FIFO beside ``clk_core`` registers,
so the nearest leaf or chain there is not always of the right domain.


9.9 Hand-off
------------

The views of the derivative are listed below. ``make views
LEVEL=chroma_sampler_2lane`` builds every one of them from the final
layout into ``build/2lane/views`` and reads each back, and ``make
views-commit LEVEL=chroma_sampler_2lane`` copies the small text views
into ``views/2lane/``. The derivative's sign-off configuration holds the
committed copies equal to a rebuild, and in run 039 all 13 were equal.

===============  =========================================================  =====================================================  =========
View             Files                                                      Content                                                Kept
===============  =========================================================  =====================================================  =========
GDS              ``chroma_sampler_2lane.gds``                               merged layout, macros as empty cells of their masters  built
LEF              ``chroma_sampler_2lane.lef``                               abstract with signal pins, M9 supply straps and        committed
                                                                            obstructions on every layer
Liberty          ``chroma_sampler_2lane_{func,shift}_{ss,tt,ff}.lib``       timing model of each mode at each corner               committed
Netlist          ``chroma_sampler_2lane.v``                                 routed Verilog netlist, macros as instances            built
SPEF             ``chroma_sampler_2lane_{ss,tt,ff}.spef``                   parasitics of the routed block                         built
SDC              ``chroma_sampler_2lane_{func,shift}.sdc``                  constraints of each mode as the final layout holds     committed
                                                                            them, port budgets included
Macro placement  ``macros.txt``                                             instance, master, location and orientation of all 19   committed
Pin order        ``pins.txt``                                               pin, edge, layer and location of all 340 signal pins   committed
Scan chains      ``scan_chains.txt``                                        clock, length and polarity of each of the 16 chains,   committed
                                                                            and every flip-flop in shift order
Spare cells      ``spares.txt``                                             instance, cell, location, orientation and use of       committed
                                                                            every spare cell, ``left`` for an unused one
===============  =========================================================  =====================================================  =========

The GDS, netlist and SPEF stay in the build and are not committed. The
Liberty models are written as for the four-lane block (section 1), so
they carry neither the bounds of the crossings between ``clk_core`` and
``clk_fill`` nor their hold false paths, and every macro arc inside
them is an estimate.


9.10 Speed grade of 1.2 GHz (release 1.8)
-----------------------------------------

Release 1.8 replaces the derivative's layout with a new one built at
the 1.2 GHz constraints and judged in two grades, 1.05 GHz
(``clk_core`` at 0.952 ns) and 1.2 GHz (0.832 ns), as the four-lane
block is (Chroma sampler specification, section 18.10). The outline,
layers, pins, pin order, macro placement and bump plan are those of
sections 9.1, 9.2 and 9.5, and the new layout's ``pins.txt`` and
``macros.txt`` equal release 1.7's. The figures below come from
sign-off's recorded runs of both configurations on the layout of
record, with the project's own checks (run 043). The 1.05 GHz
configuration signs off with 29 groups passed. The 1.2 GHz
configuration passes 28 groups and fails only the goals, at setup at
SS (+3.7 ps against +20 ps). In both runs the macro halves check, which
reads the layout at 0.832 ns, fails at the vertical table's read half
(Chroma sampler release notes, section 1.3).

The constraints of each grade are listed below. The port budgets in
picoseconds, the uncertainties, ``clk_fill`` and scan shift are the
same in both.

=========================  ================================  ================================
Item                       1.05 GHz                          1.2 GHz
=========================  ================================  ================================
clk_core, func             0.952 ns                          0.832 ns
Duty-cycle allowance       53 ps                             48 ps
Shortest half at the pin   476 - 47.6 = 428.4 ps             416 - 41.6 = 374.4 ps
clk_fill, func             1.25 ns                           1.25 ns
Both clocks, shift         10 ns                             10 ns
rst_fill_n bound           1.25 ns                           0.832 ns
Scan ports, func           40 % of 0.952 ns, 380.8 ps        40 % of 0.832 ns, 332.8 ps
Port registers, clk_core   within 47.6 ps of the mean        within 41.6 ps of the mean
Constraints, models        ``views/2lane/``                  ``views/2lane/1200/``
=========================  ================================  ================================

Each grade's folder holds its own SDC of both modes and Liberty models
of both modes at three corners. The LEF, macro placement, pin order,
scan chains and spare list are shared and stand in ``views/2lane/``.
``make views-commit LEVEL=chroma_sampler_2lane`` and the same with
``GRADE=1200`` write both folders from the layout of record, and each
configuration holds its folder equal to a rebuild. Sign-off's
rebuilt check passed 13 of 13 items in both recorded runs (run 043).

The tree is the same in both grades. Sign-off's mean arrivals are
listed below, with the skew at SS of the project's clock tree check on
sign-off's parasitics.

========  ======  ========  ========
Clock     Corner  Mean, ps  Skew, ps
========  ======  ========  ========
clk_core  SS      290.5     52.5
clk_core  TT      213.7     -
clk_core  FF      170.1     -
clk_fill  SS      135.8     12.3
clk_fill  TT      97.6      -
clk_fill  FF      76.0      -
========  ======  ========  ========

The flow reads ``clk_core`` from 259.4 to 312.0 ps at SS and
``clk_fill`` from 130.6 to 142.9 ps, and the 19 macro clock pins from
201.3 to 265.3 ps, ahead of the registers. The registers of the tag
unit, the L2 and the return path that face the ports must be clocked at
these means, 290.5 ps after the ``clk_core`` pin and 135.8 ps after the
``clk_fill`` pin at SS, which is 2.8 ps later and 1.1 ps earlier than
release 1.7's. The worst clock slew is 45.3 ps at SS in the clock tree
check, against the project's 50 ps. The port registers lie within
the figures below of their clock's mean at sign-off.

========  ==============  =======  =======  =======
Clock     Port registers  SS       TT       FF
========  ==============  =======  =======  =======
clk_core  140             18.1 ps  17.4 ps  18.2 ps
clk_fill  1,125           6.7 ps   5.2 ps   4.5 ps
========  ==============  =======  =======  =======

The worst slacks at sign-off are listed below for both grades. A figure
whose worst path touches a macro is an estimate (section 8).

=====  ======  ===================  ==============  ===================  ==============
Mode   Corner  Setup, 1.05 GHz      Hold, 1.05 GHz  Setup, 1.2 GHz       Hold, 1.2 GHz
=====  ======  ===================  ==============  ===================  ==============
func   SS      +58.7 ps, estimate   +20.0 ps        +3.7 ps, estimate    +20.0 ps
func   TT      +77.4 ps, estimate   +15.0 ps        +22.4 ps, estimate   +15.0 ps
func   FF      +89.4 ps, estimate   +8.8 ps         +34.4 ps, estimate   +8.8 ps
shift  SS      +393.9 ps            +20.0 ps        +273.9 ps            +20.0 ps
shift  TT      +572.0 ps            +15.0 ps        +452.0 ps            +15.0 ps
shift  FF      +662.7 ps            +8.8 ps         +542.7 ps            +8.8 ps
=====  ======  ===================  ==============  ===================  ==============

At each corner the functional setup at 1.05 GHz is 55.0 ps above that at
1.2 GHz, the loss of a half-cycle macro path, and the shift setup
120.0 ps above it. Hold is the same in both grades.

At 1.2 GHz every worst functional setup path is a read of the vertical
table, from the macro to its read-data register (``rd_out[13]`` to
``held[93]``), and in shift mode it runs from the fill FIFO to the
stager. The worst hold path at SS is the request input ``req_data[13]``
to its port register, and at FF a scan shift link in the vertical pass.
The worst slacks at the ports at 1.2 GHz are listed below.

==================================  ==============
Ports and check                     1.2 GHz
==================================  ==============
res_data, setup at SS               +265.2 ps
req_data, hold at SS                +20.0 ps
scan_out, hold at FF                +36.0 ps
==================================  ==============

The power at TT on the activity of the sustained cosited 8K workload,
at each grade's period and 0.70 V, is listed below.

==============  ==============  =============  ====================
Part            1.05 GHz, mW    1.2 GHz, mW    Note
==============  ==============  =============  ====================
Macros          83.2            94.9           estimate (section 8)
Combinational   6.9             7.8
Sequential      5.9             6.6
Clock           3.7             4.2
Total           99.7            113.5          estimate (section 8)
==============  ==============  =============  ====================

The block draws 142.5 mA per rail at 1.05 GHz and 162.1 mA at 1.2 GHz,
and leakage is 2.5 mW of the total in both. The block keeps its own drop within 1.0 % per rail in each
grade and leaves 1.0 % (7 mV) to the texture unit, as in section 9.5.
The block's drop is listed below, from sign-off's drop analysis of
each configuration (run 043).

====  ================  ================  ================  ==================================================
Rail  Block, 1.05 GHz   Block, 1.2 GHz    Left to the top,  Worst at, 1.2 GHz
                                          1.2 GHz
====  ================  ================  ================  ==================================================
VDD   0.79 %, 5.52 mV   0.89 %, 6.25 mV   1.11 %, 7.75 mV   ``rebuffer2419`` (10.0, 4.6 um), south-west
VSS   0.81 %, 5.70 mV   0.92 %, 6.47 mV   1.08 %, 7.53 mV   ``clkbuf_leaf_5__07020_`` (201.0, 102.1 um)
====  ================  ================  ================  ==================================================

The current that each pad feeds at 1.2 GHz is listed below in mA, from
the current files of sign-off's drop analysis (run 043). Each rail
carries 162.1 mA, 20.26 mA per pad on average.

=====  ==============  ==============================================
Rail   Row             Pads (x um: mA)
=====  ==============  ==============================================
VDD    y = 92.905 um   46: 20.56, 96: 17.48, 146: 17.22, 196: 14.69
VDD    y = 42.905 um   46: 28.29, 96: 24.28, 146: 23.72, 196: 15.84
VSS    y = 67.905 um   21: 16.68, 71: 22.44, 121: 23.36, 171: 28.94
VSS    y = 17.905 um   21: 12.87, 71: 17.95, 121: 18.28, 171: 21.57
=====  ==============  ==============================================

At an equal split, 7 mV over the most loaded pad gives what the texture
unit may spend from its supply to each pad, as listed below. A texture
unit that runs both grades must meet the 1.2 GHz figures. All figures
rest on the estimated macro power (section 8).

=================================  ==============  ==============
Figure                             1.05 GHz        1.2 GHz
=================================  ==============  ==============
Most loaded VDD pad (46, 42.905)   24.89 mA        28.29 mA
Most loaded VSS pad (171, 67.905)  25.45 mA        28.94 mA
Resistance per VDD pad             0.28 ohm        0.25 ohm
Resistance per VSS pad             0.27 ohm        0.24 ohm
=================================  ==============  ==============

The chains are stitched and regrouped by clock leaf anew on the new
layout, 16 chains with 5,877 flip-flops as before, and a test program
must take the order and polarity from release 1.8's
``views/2lane/scan_chains.txt``. They are listed below.

=================================  ========  ======  ========
Chains                             Clock     Length  Polarity
=================================  ========  ======  ========
0                                  clk_fill  572     true
1                                  clk_fill  580     true
2 to 11, 13                        clk_core  337     inverted
12                                 clk_core  338     true
14                                 clk_core  339     inverted
15                                 clk_core  341     inverted
=================================  ========  ======  ========

Scan shift runs at 100 MHz in both grades, as in section 9.7. The
project's scan shift simulation of the final netlist shifted 12,955
bits out at 100 MHz in both recorded runs, every bit with its chain's
length and polarity (run 043). The new layout places the 374 LVT spare
cells again in the 25 clusters and 8 channel sets of section 9.8, every
one on its tie and unused, so a later metal-only change may take any
of them by the rules of section 0.5. Their reach in the floorplan check
of the recorded runs is listed below against release 1.7's.

=============  ===========  ===========
Region         Release 1.7  Release 1.8
               reach, um    reach, um
=============  ===========  ===========
West strip     15.6         16.2
Middle band    18.9         18.9
North-east     18.9         17.7
South-east     17.7         17.0
Channels       29.9         29.9
=============  ===========  ===========

The limit of the reach is 22 um, and the channels with their sets are
reported beside it without a limit, as before. Both derivative release
runs repeated both checks with the same figures (run 044).
