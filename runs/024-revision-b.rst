.. ----------------------------------------------------------------------
.. 024-revision-b.rst  layout work of revision B
.. ----------------------------------------------------------------------

###################################
Run 024: layout work of revision B
###################################

Revision B is a new layout of release 1.3's function, from the folded
sources of run 023, with spare cells in the base layers and the open
layout findings fixed. This run built seven layouts in the working
build, t1 to t7, each at the 1.2 GHz constraints from the same
synthesis. t5 was the first candidate (views in 1517da9), and t6, whose
ECO holds the clock tree under a tighter slew aim after t5's sign-off,
is the candidate of record; t7 rebuilt it after the review's fixes with
the same final DEF. Every timing,
slew and area figure below is the layout flow's own, on its routed
extraction at SS and FF, unless sign-off is named. Sign-off of the
candidate is run 025.


1 Layouts
=========

The layouts and what each changed are listed below. Setup is at SS,
hold at SS and FF, and the band is the middle band's share of its rows
at the start and the end of the ECO's recovery.

======  =================  ==========================================  ========  ===========  ===============  =============
Layout  Commit             Change                                      Setup     Hold         Band             Result
======  =================  ==========================================  ========  ===========  ===============  =============
t1      3232432            port hold reading, strictly narrower        -8.1 ps   15.2 / 7.0   69.6 to 69.3 %   setup
                           size-down; trial aim 69.3 %, no spares
t2      d01c620, fold,     clock branch: leads on own read             -         -            -                ECO failed
        port hold          registers, fixed inverter sizes
t3      0b7538c            tree nets held to 40 ps, ECO rounds         +15.1 ps  15.5 / 7.6   69.7 to 69.3 %   recovery met
                           repair after a clock change; trial aim
                           69.3 %, no spares
t4      spares merged      spare clusters and channel sets, grid of    +9.9 ps   13.3 / 7.3   70.4 to 69.9 %   passed
                           release 1.3
t5      ba7556d and later  spares, channel sets, grid, clock, port     +13.3 ps  7.1 / 7.4    70.1 to 69.9 %   candidate
                           hold and recovery together
t6      4f9073a            the ECO holds the tree under 45 ps          +13.4 ps  14.3 / 7.5   70.1 to 69.9 %   of record
t7      15e7825            checks and reports only                     +13.4 ps  14.3 / 7.5   70.1 to 69.9 %   same DEF
======  =================  ==========================================  ========  ===========  ===============  =============

The worst setup path of t1 was the read of row pair 1's vertical table,
which the clock change of t2 addressed. t3 showed that the band meets
the recovery criterion (section 3). t4 showed the spares within the
budgets before the grid change, and t5 brings every change together.
The candidate's worst setup path is the vertical table read of row pair
0, into ``u_coefficient_store.g_pair[0].held[162]/D`` (+13.3 ps).


2 Port hold reading
===================

Sign-off counts the port budgets from the register nearest each
corner's mean arrival, in a session of one corner. The flow loads SS
and FF in one session, where one reference register served both, and
on the fold's layout it read the request port's hold at FF as 10.6 ps
where a session of FF alone read 10.0 ps (design review DR74). From
3232432 the functional constraints set the minimum delays from the
register nearest the SS mean and, added, from the one nearest the FF
mean. The comparison on t1 is listed below.

=================================  ===============  ================
Check on t1                        Flow, SS and FF  Session of one
                                                    corner
=================================  ===============  ================
Request port, hold at FF           8.1 ps           8.1 ps
Fill port, hold at FF              7.8 ps           7.8 ps
Result outputs, hold at FF         16.0 ps          22.7 ps
=================================  ===============  ================

The flow now reads the port paths at least as tightly as sign-off, and
port setup at SS equals a session of SS alone (82.8 ps on the fold's
layout).


3 Region recovery
=================

The middle band's 16 clusters need 27.3 um2 (0.52 points), and release
1.3 left 5.3 um2 under the budget. The recovery was tried once, on t3,
with the trial settings file setting ``region_recovery_room`` to 0.7 so
that the ECO aimed the band at 69.3 %, without spares. The size-down
takes the widest strictly narrower cell of a family (DR51). The ECO log
of t3 gave::

    eco: middle_band is back, 0.0 um2 over its budget after the recovery
    eco: 1205 cells one size down for region area
    eco: round 2, 173 cells new, resized or moved, 325 nets routed again
    eco: round 3, 17 cells new, resized or moved, 30 nets routed again

The band went from 69.7 % before the recovery to 69.3 % on the final
layout (3,646.3 of 5,261.6 um2), with 1,205, 173 and 17 cells one size
down in the three rounds, which gave back 18.9 um2 (0.36 points). That
meets the criterion of ending at 69.3 % or less, so the first attempt
was the only one, and the band keeps two rows of clusters. The trial's
channels ended at 24.7 % and the east at 68.8 %, with 52,634 cells,
8,272.4 um2 and 25.5 % SLVT. On t1, before the clock change, the same
aim sized 1,156 cells and took the band from 69.6 % to 69.3 %.

With the spares in place the ECO aims at the budget less 0.1 points.
On t5 its three rounds sized 463, 115 and 3 cells and took the band
from 70.1 % to 69.9 % (3,677.8 um2).


4 Clock tree
============

The clock branch (d01c620) measures each macro's lead on its own read
registers, times both halves at every step, fixes the macro clock
inverters at INVx11 LVT from their pin load before the tree and puts
the lead buffers on legal sites (DR49, DR53, DR54). Its own build,
without the port hold and recovery changes, read as below.

=============================================  ==============  ==============
Figure at SS                                   Before          After
=============================================  ==============  ==============
Vertical table, row pair 0, write / read       16.7 / 4.6 ps   36.7 / 36.7 ps
Vertical table, row pair 1, write / read       28.7 / -8.2 ps  33.8 / 39.2 ps
Horizontal tables, worst write / worst read    35.6 / 8.1 ps   51.3 / 25.5 ps
Worst setup                                    -8.2 ps         +16.9 ps
Worst clock slew                               49.8 ps         47.8 ps
=============================================  ==============  ==============

The slew of 49.8 ps before was 51.9 ps after the tree, where the tree
builder had resized the inverters. The read half of row pair 1 counts
416 - 78 - 239.8 - 99.1 - 19.2 + 9.7 = -10.4 ps before any clock skew,
so it needs about 20 ps of lead to reach its 10 ps margin (specification
6.3). The write halves stay short of their 60 ps floor, because the
lead is chosen at the tree on placement estimates, where the two halves
of row pair 0 summed to 43 ps against 73 ps routed, and the rule then
balances them.

Layout t2 took the clock branch with the fold and the port hold change,
and its ECO failed with ``pins stay over their slew or load limits``.
The first net of the gated tree behind
``g_pair[1].u_vertical_filter.u_sum_gate`` (``clknet_0__008813_``, 6
leaves over 26 um) read 57.6 ps at SS after routing against 43.2 ps at
the placement estimate, 14 ps over, where most tree nets read 5 or 6 ps
over. The repair sized ``clkbuf_0`` to BUFx16f, which loaded the ICGx1
over the aim (58.8 ps at ``clkbuf_0/A``). With the clock gates made
sizable, the ECO rounds changed clock cells without repairing setup and
hold behind them, as below (DR75).

=====  ===========  ==========
Round  Hold at FF   Setup, SS
=====  ===========  ==========
1      7.5 ps       15.6 ps
2      6.3 ps       8.6 ps
3      3.7 ps       0.2 ps
=====  ===========  ==========

From 0b7538c every tree net is held to 40 ps at the placement estimate
before the leads are set, and an ECO round that resizes a clock cell
repairs setup and hold again. The tree stage of t5 logged::

    macro clock inverters: 22 sized back after the tree
    clock tree: 22 tree buffers and clock gates one size up for the 40 ps aim
    macro clock lead: 11 cells of the macro halves to SLVT
    macro clock lead: 17 lead buffers

The leads of the vertical tables on t5, at the placement estimate, are
listed below.

==========  ===============  ===========  ==========  ================
Table       Lead, own reads  Write half   Read half   Lead on the mean
==========  ===============  ===========  ==========  ================
Row pair 0  76.1 ps          5.1 ps       -0.9 ps     70.6 ps
Row pair 1  96.0 ps          30.4 ps      37.6 ps     81.1 ps
==========  ===============  ===========  ==========  ================

After routing and the repair, t5 has no slew miss and a worst clock
slew of 49.4 ps at ``macro_clock_inverter_0/A``, a ``clk_core`` skew of
41.9 ps, and port registers within 17.2 ps of the mean arrival of
``clk_core`` and 5.0 ps of ``clk_fill``.


5 Power grid
============

Three changes were made to the grid. The M8 and M9 pairs moved from
1.11 to 1.111 um (6abde23, DR33): 45 pairs span 49.995 um, every pad row
and column keeps a strap of its rail within 0.010 um, and each fed
strap lies 0.461 to 0.471 um of its 0.496 um under the pad, against as
little as 0.259 um before. ``make power-sources`` rewrote the feed points
of the sign-off configuration, 150 on ``VDD`` and 180 on ``VSS``. The V4
vias where the M5 straps cross the macros' M4 bars take 2 x 2 cuts
(2b99320, DR31). The grid stage of t5 logged::

    grid: 12870 vias on the macros' M4 bars take 2 x 2 cuts

The worst ``VDD`` pins at 1.2 GHz were the macro clock inverters in the
top row at the north ends of the macro channels, about 30 uA each, with
``macro_clock_inverter_0`` at (183.2, 119.6 um). The last core M6 strap
of ``VDD`` lies at y = 117.44 um, 2.17 um below the top ``VDD`` rail,
against a gap of 1.61 um at the south edge. The router's breakdown at
that pin gave 0.64 mV on M5, 1.56 mV on the rails, 0.78 mV in the M2 to
M5 stacks and about 4.1 mV on M7 to M9. A ``VDD`` strap on M6 at
y = 119.18 um along the whole north edge feeds those rows (89da8a1).

The grids tried, with sign-off's drop analysis at 1.2 GHz, are listed
below.

==============================  ===============  ===============  ===========================
Grid                            VDD              VSS              Layout
==============================  ===============  ===============  ===========================
Release 1.3's grid              0.90 %           0.90 %           the fold's layout
With the north M6 strap         0.84 %           0.88 %           a trial layout
With north and south straps     no gain          -                not kept
Revision B grid                 0.83 %, 5.83 mV  0.88 %, 6.17 mV  its own layout, 137.66 mW
==============================  ===============  ===============  ===========================

The south strap gave no gain at the worst pin and was dropped.
Release 1.3's 0.98 % on ``VDD`` did not reproduce on the folded
sources. The router's own analysis reads about 1.6 mV more at the worst
``VDD`` pin and served only to compare. The grid costs the router
little: the overflow of the grid's trial layout rose from 83 to 90
tracks, with no DRC violation before or after and track use within 0.6
points on every layer.


6 Spare cells
=============

The spare gates are placed after legalization at placement and the
spare flip-flops after the tree and the leads. The logs of t5 gave::

    spare gates: 456 in 44 clusters
    spare flip-flops: 72 in 44 clusters
    spares: 528 spares in 44 clusters as recorded
    spare tie nets: heaviest spare_b1_08_tie_low, 24.54 fF on 29 inputs, slew 5.1 ps

The spare gates took the placed band from 66.5 % to 66.8 %. The last
line is from the routed layout. The TIELO's Liberty gives no
capacitance limit and no arc, so the load is recorded and not judged.

The checks were each seen to fail once on the spares branch, before the
channel sets. The per-stage check failed with 2 differences when
``spare_e3_02_sdfh_1`` was swapped to its RVT twin (its record line and
its cell) and with 1 difference when ``spare_b2_05_xor2_0`` moved by
one site, and passed on the unchanged layout. The floorplan check, run
on a placed DEF without cluster ``spare_b1_03``, failed with::

    FAIL: 35 spare clusters, the grid plans 36
    FAIL: a register of the middle band lies 25.6 um from the nearest spare cluster, over 21.0 um

The reach limit was then 21.0 um. That branch's own layout, without
channel sets, read a reach of 18.7 um in the band, 20.6 um in the east
and 58.1 um in the channels when placed, and 18.9, 21.0 and 58.7 um on
the final layout. The east's 21.0 um is the far corner of an east grid
cell, so the limit became 22 um to leave about 1 um for the packing of
a cluster (0f8ada2). The channels then stood at 24.7 % without spares,
so each channel took a set at its die-edge end (f9f7925). Sign-off's
electrical and constrained groups passed on that branch's ECO layout
with its 504 spares. The reach figures of the candidate come from the
floorplan check of run 025.

The layer check of the floorplan script counted every pin via on M1 of
a routed DEF as a wire (163,561 segments on each). It now counts
two-point segments on M1, M8 and M9 and cuts above M7 (d99d056).


7 Against release 1.3
=====================

The candidate is compared with release 1.3 below. Release 1.3's
figures are sign-off's (runs 019 and 021) unless marked, and the
candidate's are the flow's. The flow read +13.7 ps of setup on the
release 1.2 layout (run 016, trial M), against sign-off's +18.1 ps.

============================  ==============================  ====================
Figure, 1.2 GHz               Release 1.3                     Candidate t5
============================  ==============================  ====================
Setup at SS                   +18.1 ps (flow +13.7 ps)        +13.3 ps
Hold at SS, FF                +15.0, +5.1 ps                  +7.1, +7.4 ps
Cells, cell area              52,951, 8,324.5 um2             52,996, 8,330.9 um2
SLVT share                    25.4 % (release 1.2)            28.3 %
Regions                       24.9 / 69.9 / 69.1 %            24.7 / 69.9 / 69.3 %
Spare cells                   none                            528, 63.2 um2
Worst clock slew at SS        51.7 ps (run 017)               49.4 ps
Scan flops, chain lengths     7,565, 456 to 580               7,565, 457 to 580
M8 and M9 pair pitch          1.11 um                         1.111 um
Cuts on the macros' M4 bars   1 x 2                           2 x 2
Drop, VDD / VSS               0.98 / 0.90 %                   run 026
============================  ==============================  ====================


8 The tree against sign-off's extraction
========================================

Sign-off of t5 at 1.2 GHz (a run of ``make signoff GRADE=1200`` in the
working build, not recorded) passed every group but the record, with
setup +12.6 ps and hold +6.4 / +5.9 ps at SS / FF. On sign-off's
parasitics the clock tree check read the worst tree pin at 53.9 ps at
SS, the input of ``macro_clock_lead_buffer_7``, where the flow had read
49.4 ps. From 4f9073a the ECO counts a tree pin over 45 ps as a miss and
sizes its driver up in a round that also repairs setup and hold. The
ECO of t6 sized 5 and then 2 clock cells and ended at 44.4 ps on the
flow's reading, with setup +13.4 ps and hold 14.3 / 7.5 ps. Sign-off of
t6 is run 025.

Layout t7 rebuilt the layout from synthesis after the review's fixes
(15e7825), which change the constraints' comments, checks and reports
only. Its final DEF has the md5 of t6, bfd443ac.


9 Failed and not run
====================

The ECO of t2 failed on the tree slew (section 4), and t1 missed setup
by 8.1 ps on the read of row pair 1's vertical table. Both led to the
changes in t3.

The sign-off of the candidate was not part of this run and is run 025.
Its timing, clock slew at every pin and corner, port budgets, drop,
DRC, LVS, equivalence with the folded RTL, gate simulation, scan shift
through the new chains and the floorplan check's reach on the final
layout are not recorded here. The release run of both grades from a
clean checkout is run 026. The write halves of the vertical tables are
known to stay below their 60 ps floor (design review DR49).
