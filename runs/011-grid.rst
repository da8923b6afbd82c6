.. ----------------------------------------------------------------------
.. 011-grid.rst  drop breakdown and the grid of release 1.1
.. ----------------------------------------------------------------------

###################################################
Run 011: drop breakdown and the grid of release 1.1
###################################################

Release 1.0 reads a static drop of 1.56 % on ``VDD`` and 1.44 % on
``VSS`` (run 008), which leaves the texture unit 0.44 % and 0.56 % of the
specification's 2 %. This run broke the drop down, tried grids on the
release 1.0 placement with sign-off's own drop analysis, laid out the
chosen grid, and ran the whole sign-off on it in the working build. The
layout of release 1.0 was rebuilt from commit 9ecfb9f for the breakdown,
and its DEF was byte for byte that of run 010.


1 Breakdown of the release 1.0 drop
===================================

Sign-off's power table of the release 1.0 layout (120.3 mW, 95.1 mW of
it in the macros) and its drop files give the worst pins below
(``runs/011/drop_release_1_0.txt``, written by ``make ir-report``)::

    VDD: worst 10.92 mV (1.56%), mean over powered pins 5.81 mV; worst macro
         u_coefficient_store.g_lane[2].u_horizontal.u_ram 10.92 mV
    VSS: worst 10.10 mV (1.44%), mean over powered pins 4.55 mV; worst macro
         u_texel_store.g_bank[4].u_lo.u_ram 10.10 mV

The macros draw 135.8 mA on 13,343 um2, 10,180 mA/mm2, against 2,170 to
2,650 mA/mm2 in the middle band and the east region. The router's drop
analysis (``flow/ir_analysis.tcl``, fed at the same points, on the same
power) was then run once as it is and once with each routing and via
level's resistance raised by 10 % (``make ir-layers``). The shares at the
worst pins are listed below in mV (``runs/011/layers_release_1_0.txt``;
the levels add up to the drop within 4 %).

=====  =========  =========  =========  =========
Level  VDD macro  VDD logic  VSS macro  VSS logic
=====  =========  =========  =========  =========
M1-M3  0.01       1.28       0.03       1.49
V1-V3  0.00       0.36       0.00       0.58
M4-V4  0.51       0.17       0.37       0.41
M5-V5  1.15       0.69       0.56       0.49
M6-V6  0.65       0.33       0.89       0.57
M7-V7  1.09       1.02       0.27       0.19
M8-V8  1.73       1.83       4.11       3.23
M9     3.70       3.62       1.89       1.28
Drop   9.19       9.66       8.40       8.57
=====  =========  =========  =========  =========

Two causes follow. M8 and M9 take 55 % of the drop at the worst ``VDD``
macro and 67 % at the worst ``VSS`` macro: each rail's 1.6 um straps
every 5.4 um cover 30 % of either layer, and the bumps lie 50 um apart
for each rail. The grid comment in the settings still derived the straps
from logic power of 60 to 100 mW and put most of the drop in the M1 and
M2 rails, which now take at most 17 %. Second, the router's analysis
reads 9.7 mV where sign-off reads 10.9 mV, and the drop map of sign-off
(``runs/011/drop_release_1_0_VDD.png``) has its southern half 3 to 4 mV
above its northern half. The ``VDD`` feed squares of the southern pad
row, 35.22 to 36.82 um, touch no ``VDD`` M8 strap (32.31 to 33.91 and
37.71 to 39.31 um), while those of the northern row overlap the strap at
86.31 to 87.91 um, so the southern current first runs along a 1.6 um M9
strap. Sign-off feeds a square only through the grid inside it, and the
router's analysis is kinder there.


2 Trial grids
=============

Each grid was drawn again on the release 1.0 placement
(``IR_GRID=1``), its feed points written by ``scripts/power_sources.py``
from the bump plan, and sign-off's drop analysis run on it alone
(``--only ir``, with the release 1.0 power). The router's figures came
first, in seconds each, and steered the choice.

========================================================  ==============  ==============  ===============
Grid                                                      VDD, sign-off   VSS, sign-off   Router VDD/VSS
========================================================  ==============  ==============  ===============
Release 1.0 (drawn again)                                 1.56 %          1.44 %          9.66/8.57 mV
A: M8 1.6 um, pitch 5.556 um, rows on their own straps    1.10 %          1.51 %          9.74/8.83 mV
C: M8 and M9 0.496 um at 1.11 um, rows and columns        0.92 %          0.99 %          7.91/7.21 mV
   on their own straps
E: C and M7 0.544 um at 5.4 um                            0.89 %          0.97 %          7.50/6.96 mV
F2: E and M5 0.216 um, three-column via stacks            0.78 %          0.91 %          6.91/6.41 mV
G2: E and M5 0.312 um, three-column via stacks            0.77 %          0.91 %          6.65/6.44 mV
H7: C and M7 0.544 um at 2.7 um (chosen)                  0.81 %          0.89 %          6.77/6.58 mV
========================================================  ==============  ==============  ===============

Other grids were judged on the router's figures alone: M8 and M9 at
0.496 um without the alignment to the pad rows (7.78/7.19 mV), 2.0 um
straps at 6.0 um (9.59/7.48 mV), M6 and M7 at 0.544 um on the release
M8 and M9 (8.55/7.91 mV), M5 at 1.35 um (8.42/7.81 mV), E with 0.416 um
M6 straps (7.37/6.81 mV), and E with M7 straps added over the macros by
the macro grid (7.34/6.82 mV). Two patterns that gave ``VSS`` more of M8
than ``VDD`` did not draw as written (the tool placed straps of one net
at the other net's place in the pair), and were dropped.

The alignment is what the router's analysis misses: grid A gained 3 mV
on ``VDD`` at sign-off and nothing in the router's analysis. With every
feed point on its own rail's M8 strap, the two analyses agree within
1.3 mV. Grids F2 and H7 cost the logic's routing about alike. F2's wider
M5 straps took 3 % of M3's and 8 % of M5's tracks (the router's
resource) and raised the router's usage of M3 by 2.7 points and of M5 by
0.9 in its trial layout. H7 leaves M2 to M6 all their tracks, but the
vertical wiring that leaves M7 raised the usage of M3 by 3.2 points and
of M5 by 2.9 (section 3). H7 was taken for the lower drop on ``VSS``,
the harder rail, and because it leaves the via stacks from M5 to the
rails as they were. F2 was not laid out again with the clock lead of
section 3.


3 Layout
========

The first layouts with the new grids missed setup by 6.7 ps at the
vertical table reads (grids C and G2), although grid E met it with
30.1 ps. The grid changes the placement (only the 5,758 fixed cells kept
their places even for grid C, which changes no signal layer), and with
another tree the macro clock lead of release 1.0 stopped early. Its
move of a macro's wrapper inverter up the tree is undone when the upper
net's slew passes the aim of 50 ps with the net's driver at BUFx12, and
on grid C's tree 14 of 22 macros stopped so, five of them with under
5 ps of lead (upper nets at 50.3 to 78.1 ps).

Two cures were tried. The tree builder can build a latency set on a
clock pin as skew (``-latency_as_skew``). Asking it for 20 to 40 ps at
the macro pins gave every macro its lead, but cost 700 to 2,000 cells
against the walk on the same grid (hold buffers and rebuffering), and
four of ten such layouts passed the 70 % region budget (70.2 to
71.5 %). The second cure lets the
walk size the upper driver one step past the tree's largest buffer, to
BUFx16f, and it was kept, with the tree's own share of the lead set to
0 ps. On grid H7 it made 29 moves and gave leads of 14.1 to 75.2 ps,
with setup at 50.0 ps after the clock tree.

The ECO stage had stopped on two of those layouts at clock pins over the
slew aim after routing (50.5 and 51.6 ps on one of them), which its
repair of slew and load does not touch.
It now sizes the driver of such a clock net one step up before that
repair; on the layout that had stopped, one buffer was resized and the
ECO passed.

The chosen layout was built twice, once as a trial at 6 threads and once
in the build of record at the default 4 and 8 threads, with the same
DEF. Its figures against run 010 are listed below (flow figures after
the ECO, and sign-off's drop).

=============================  ===================  ===================
Figure                         Release 1.0 (010)    Run 011
=============================  ===================  ===================
Setup WNS at SS (flow)         +31.3 ps             +54.7 ps
Hold at SS / FF (flow)         +18.2 / +8.1 ps      +16.3 / +7.8 ps
Cells / cell area              52,631 / 8,213 um2   52,650 / 8,218 um2
Middle band / east density     68.5 / 69.0 %        68.5 / 69.1 %
Clock slew at SS (flow)        49.5 ps              48.6 ps
Port register offset (flow)    15.9 ps              14.0 ps
Power at TT                    120.3 mW             120.2 mW
Static drop VDD / VSS          1.56 / 1.44 %        0.84 / 0.88 %
Largest M9 wire current        6.5 / 6.8 mA         0.8 / 1.3 mA
=============================  ===================  ===================

Route usage of the last global route (``runs/011/route_usage.txt``)
keeps M2, M4 and M6 of the logic regions within 0.4 points of run 007.
M7 loses 41 % of its tracks to the straps and its demand halves (80,706
to 41,756 gcell edges), so the router takes more of the vertical wiring
on M3 and M5: their usage of the router's resource rises from 32.2 to
35.4 % and from 13.3 to 16.2 %, and their raw usage by about 2 points in
each region. The column selects are below.

=====================  ==========  ==========  ==========  ==========
Column selects, raw %  M3          M4          M5          M7
=====================  ==========  ==========  ==========  ==========
Run 007                52.0        60.0        16.1        10.4
Run 011                54.1        60.2        17.9        5.1
=====================  ==========  ==========  ==========  ==========


4 Drop of the chosen grid
=========================

The feed points of the sign-off configuration changed with the grid:
the points of release 1.0 lie on no M9 strap of the new grid, so
``make power-sources`` wrote them again from the final DEF by the same
rule and the same bump plan (16 um pads, 50 um per rail, 25 um offset
between the rails). Each pad now feeds the 15 straps of its rail whose
centre lies under it, 150 points on ``VDD`` and 180 on ``VSS`` in place
of 30 and 36. The pads themselves, which the texture unit places, did
not move.

Sign-off's analysis of the chosen layout reads 5.87 mV (0.84 %) on
``VDD`` and 6.14 mV (0.88 %) on ``VSS`` (``runs/011/drop.txt``,
``runs/011/drop_VDD.png`` and ``runs/011/drop_VSS.png``). The worst
``VDD`` pins are a macro clock inverter and the cells of the rows at the
north and south edges, 34 um from the ``VDD`` pad rows; the worst
``VSS`` pin is the western texel macro of bank 4, whose centre lies
36.5 um from the first ``VSS`` pad column. M8 and M9 still take 51 % and 66 % of the drop at
the worst ``VDD`` and ``VSS`` macros (``runs/011/layers.txt``), which is
what the bump pitch leaves, since both layers are at the widest straps
that their spacing rules allow.


5 Not checked here
==================

The figures rest on the estimated macro power, as before. No current
density is judged, because the kit gives no limit. The macro path from
the M4 bars to M6 is that of release 1.0: sign-off's current file gives
at most 115 uA per M4 to M5 cut and 342 uA per M5 to M6 cut, where a
table macro has only 24 vias, and the crossings of the M5 straps with
the M4 bars would hold 2 x 2 cuts where the grid places 1 x 2 (DR31). The trial grids of
section 2 were analysed on the release 1.0 placement, not laid out; the
drop of the chosen grid is that of its own layout. The whole sign-off
and the project's checks ran on this layout in the working build; the
clean-checkout runs are runs 012 and 013.
