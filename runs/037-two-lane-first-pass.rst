.. ----------------------------------------------------------------------
.. 037-two-lane-first-pass.rst  derivative's first full pass and sign-off
.. ----------------------------------------------------------------------

################################################################
Run 037: first full pass and sign-off of the two-lane derivative
################################################################

The derivative's layout of run 036 was taken through the clock tree
with the macro leads, routing and finishing, streamed to GDS, and
judged by the whole sign-off and the project's own checks with
``make signoff LEVEL=chroma_sampler_2lane THREADS=8 ROUTE_THREADS=8``
at commit 93cb3cc, in the working build. The layout was built in a work
tree of b815cf1, whose flow inputs 93cb3cc keeps; 93cb3cc adds the feed
points written from that layout's DEF. The own checks were run again
on the same layout and extraction with the level-aware checks of
3590bc4 (section 3). The first pass ends at finishing: the
ECO and the hand-off views belong to the derivative's closure. The
run gave SIGNOFF FAIL with 27 checks passed, and the misses below are
listed in ``tb/pending``.

.. image:: ../doc/layout_2lane.png
   :width: 600


1 Layout
========

The figures of the flow at each stage are given below (SS for setup,
SS and FF for hold, the router's extraction).

=======================  ========  ========  ======  ======  ========  ======  =========
Stage                    Setup ps  TNS ps    Hold    Hold    Overflow  DRC     Area um2
                                             SS ps   FF ps
=======================  ========  ========  ======  ======  ========  ======  =========
Placement                -19.2     -91.8     -       -       66        -       5,224.2
Clock tree               +16.8     0         +18.1   +8.0    -         -       5,336.4
Global route, first      -16.4     -72.3     +12.0   -2.8    59        -       5,336.4
Global route, repaired   +24.8     0         +14.6   +1.4    91        -       5,347.8
Finishing                +34.3     0         +13.8   +3.6    -         0       5,347.8
=======================  ========  ========  ======  ======  ========  ======  =========

Overflow counts tracks over the derated capacity of the global route,
with no edge short of its real tracks; the detailed router ended with
no violation. The clock tree put 2,156 hold cells in, most on scan
shift paths from a flip-flop's QN to the next one's SI. The final
layout holds 33,408 cells and 5,347.8 um2 of standard cells, 1.26
times the first synthesis (5,482.2 um2 and 1.29 times with the tap
cells that the regions count). ``clk_core`` reaches its 4,725 registers
with 78.9 ps of skew around a mean latency of 298.0 ps at SS, and
``clk_fill`` its 1,152 with 12.6 ps. The finishing stage counts one
pin over its slew limit, a macro clock inverter's input at 50.4 ps.


2 Sign-off
==========

The sign-off command gave::

    FAIL  goals        3 of 6 items passed, 0 s
            fail ir_drop_pct: 1.3331 (at most 1)
            fail hold_slack_func_FF_ns: 0.002727 (at least 0.005)
            fail hold_slack_shift_FF_ns: 0.002727 (at least 0.005)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for chroma_sampler_2lane: run once with --record, and commit it
    SIGNOFF FAIL chroma_sampler_2lane (not signed off): 27 passed; failed: goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed: lock, placement, size (26,403 of the 70,000
cells planned), structure, design, equivalence, crossings, parasitics,
electrical, corners, slack, grid, LVS, rtl, exceptions, clocks,
constrained, sdc, macros, power, routing, bench, coverage, gatesim,
ir (at the specification's 2 %), DRC and mutants. Its figures are
listed below.

=======================================  ==============================
Figure                                   Value
=======================================  ==============================
Setup at SS, func                        +42.5 ps
Setup at SS, shift                       +409.6 ps
Hold at SS / FF                          +13.2 / +2.7 ps
``clk_core`` skew, latency at SS         78.4 ps, 295.1 ps
Port registers from the mean arrival     18.7 ps
Static drop, VDD / VSS                   1.33 % / 1.31 % (9.33 mV)
Power at the workload (TT)               99.1 mW, 83.2 mW of it macros
Leakage                                  2.53 mW
Cells placed, standard-cell area         33,408, 5,347.8 um2
Workload                                 2.035 Gpixel/s, latency 12
Coverage                                 100 % of lines and branches
Mutants                                  29 of 30, 20 of 20 in control
DRC, LVS                                 no judged marker, clean
=======================================  ==============================

The worst drop of each rail lies at the top rows of the core: VDD at
``macro_clock_inverter_0`` (196.7, 104.5 um) and VSS at
``macro_clock_inverter_6`` (72.2, 104.8 um). The grid keeps the
four-lane rules, the M6 ``VDD`` strap near the north edge of
specification section 10.3 included. ``make ir-report
LEVEL=chroma_sampler_2lane`` on sign-off's drop files shows the cause in
the bump plan: the 50 um checkerboard on a die 106.92 um tall gives
``VDD`` 6 pads in two rows (y = 28.46 and 78.46 um) and ``VSS`` 4 pads in
one row (y = 53.46 um), which feed 23.6 and 35.4 mA each on average.
The top rows lie 26 um from the nearer ``VDD`` row and 51 um from the
``VSS`` row, and the worst macro of each rail is a north macro (lane
0's table at 9.04 mV on ``VDD``, bank 3 hi at 7.63 mV on ``VSS``). The
breakdown by routing level (``make ir-layers``) was not run. The
hold misses at FF are the goal's (+5 ps), not
sign-off's bar: the ECO, which repairs hold to 8 ps and holds a floor
of 6 ps, did not run in the first pass. The record check fails because
the derivative has no recorded run; its layout of record comes with
closure.


3 Own checks
============

In the ``make signoff`` run at 93cb3cc the own checks gave 2 passed
and 6 failed. Four of them did not yet take the level: the SLVT check
looked for the module ``chroma_sampler``, the macro halves check
counted 22 macros, and the scan shift and reset runs instantiated the
four-lane top. Each now takes the level's top, macro count or result
width from make (3590bc4), and ``make checks LEVEL=chroma_sampler_2lane``
on the same layout and extraction gave 6 passed and 2 failed::

    clock_tree: FAIL, worst clock slew 50.9 ps (func SS), port registers within 18.7 ps of the mean (func SS), clk_core skew 78.4 ps and latency 295.1 ps at SS, clk_fill skew 11.6 ps and latency 137.7 ps at SS; 4 of 6 cases pass, parasitics extracted
    slvt: pass, 17.79 % SLVT of 33408 standard cells (limit 32 %, goal below 32.0 %)
    macro_halves: pass, worst half 41.0 ps at u_sampler.u_coefficient_store.g_lane[0].u_horizontal.u_ram (floor 20 ps)
    utilisation: FAIL, final west_strip at 73.2 %, budget 70 %; final middle_band at 71.7 %, budget 70 %; final north_east at 70.8 %, budget 70 %
    withdrawn_macro: pass, no fakeram_256x128 in final.v, final.def
    scan_shift: pass, 16 chains of 337 to 580 flops, 12955 bits shifted out at 100 MHz, every bit with the chain's length and polarity
    reset_four_state: pass, res_valid, res_data and fill_ready known from the fourth fill edge of the reset; rtl 0 unknown in 45 samples, netlist 0 unknown in 45 samples
    floorplan: pass, build/2lane/layout/final.def meets the floorplan and scan targets; 25 spare clusters of 14 cells and 8 channel sets of 3, reach 15.1 um in the west strip, 18.7 um in the band, 19.3 um in the north-east and 17.0 um in the south-east (limit 22.0)

Each changed check was seen to fail on a wrong level setting at two
lanes: the macro halves check with 20 macros ("19 macros in the
report, expected 20"), the SLVT check with the top ``chroma_sampler``
("has no module chroma_sampler"), the scan shift run with that top
(the simulator exited with 1), and the reset run with a result width
of 128 bits, which the check now compares with the netlist's port
(``res_data of build/2lane/layout/final.v is not 128 bits wide``,
added after a first try at 128 bits passed, since the simulator fills
a wider wire). On release 1.6's files the four-lane SLVT, scan shift
and reset checks give the same results as before (13.27 %, 16 chains
of 457 to 580, 0 unknown), and the macro halves check on run 032's
path report gives 22.7 ps and 86.9 ps as before. The four-lane path
report itself, whose patterns now take the ``u_sampler.`` prefix, was
not run again on a four-lane layout.

The regions of the final layout are given below.

===========  =========  =========  ======  ======  =======  ======
Region       Rows, um2  Cells um2  Plan    Placed  Final    Budget
===========  =========  =========  ======  ======  =======  ======
west strip   1,146.9    839.7      67.4 %  65.7 %  73.2 %   70 %
channels     1,324.5    875.5      54.9 %  62.9 %  66.1 %   70 %
middle band  2,600.3    1,864.2    69.9 %  69.6 %  71.7 %   70 %
north-east   1,376.0    974.0      68.7 %  66.9 %  70.8 %   70 %
south-east   1,380.8    928.8      68.6 %  65.7 %  67.3 %   70 %
all          7,828.5    5,482.2    66.6 %  66.7 %  70.0 %
===========  =========  =========  ======  ======  =======  ======

The budgets are met on the placed layout and missed on the final one,
which holds 70.0 % of all rows on average. No balance between the
regions can put all five under 70 % then, so area must come back. The
plan's factor of 1.2 from synthesis to layout is 1.23 at placement
(scan flip-flops +428 um2, the placer's repair +379, taps 134, port
buffers 23, spares 26) and 1.29 at the end. The west strip grows most,
from 65.7 to 73.2 %, because each of the FIFO's 1,152 fill flip-flops
takes a hold cell on its shift path (51.6 of the strip's 67.7 um2 of
hold cells end at a FIFO flip-flop's SI).


4 Attempts beyond the first pass
================================

Two runs on the way are recorded here with their figures. Neither is
the layout of record.

The ECO stage ran on the finished layout of run 036's settings. It
ended with setup +10.0 ps and hold +14.3 / +5.7 ps in the flow's
reading, no routing violation, no slew or load miss, 33,584 cells and
5,328.2 um2, and stopped on its own floor::

    FAIL: hold stays under the floor of 6 ps after 3 rounds

Its region recovery took 1,884 cells one size down over three rounds
and still left the west strip, the band and the north-east 39.7, 32.4
and 3.9 um2 over their budgets. The leakage recovery after the last
round took the SLVT share from 19.6 to 5.7 % and the setup from +25.1
to +10.0 ps, under the ECO's 23 ps margin: the recovery does not find
the side loads of a failing path (design review DR96), and here it
cost 15 ps.

A layout of 383 rows (die 215.46 x 107.73 um, 44.4 %, within 46 +- 2
points but not the row rule's 380) with the store set back 13.5 um
ran through the ECO with setup +23.3 ps, hold +17.9 / +8.1 ps and
every region at or under 70 % (west strip 69.9, band 66.5, north-east
68.2 %). It shows what the outline would need for the budgets with
today's flow. The outline stays at 380 rows, as the row rule gives.


5 Open findings of the flow on this layout
==========================================

The tree was built by release 1.6's clock code, whose open findings
were met here as follows.

==========  =====================================================================
Finding     On the derivative's layout
==========  =====================================================================
DR88, DR95  no lead buffer was set; 12 write registers took their clock higher
            up their chains (23 moves), and every macro half ended at 41.0 ps
            or more at 0.952 ns, so no lead trial decided a half near the floor
DR89        4 far-load groups of gated trees were split, none on a tree's first
            net, with no fanout bound
DR92 to 94  the clock cell check runs in the ECO alone; in the ECO trial of
            section 4 round 1 resized 11 clock cells and undid none, round 2
            resized 4, and the worst tree pin of the final layout is 50.9 ps
DR96        the ECO trial's leakage recovery took setup from +25.1 to +10.0 ps
==========  =====================================================================


6 Open
======

* Region budgets on the final layout (west strip 73.2 %, band 71.7 %,
  north-east 70.8 %): area must come back, most of it the shift-path
  hold cells of the west strip, or the budgets of a 380-row outline
  must be derived again from a factor of 1.29.
* Hold at FF +2.7 ps against the goal of +5 ps, and the worst clock
  tree pin at 50.9 ps against the 50 ps aim: the ECO's hold and slew
  repair, which did not run.
* Static drop 1.33 % against the block's share of 1.0 %, at the top
  rows of the core, which the bump plan serves with one ``VSS`` pad row
  at mid-height and two ``VDD`` rows, 10 pads in all.
* No recorded run.
* The one drawn mutant that survived at two lanes in this run is
  caught since 6e80e38 (run 034).
* The ECO's leakage recovery spends 15 ps of setup here (DR96), and
  the fixes of DR88, DR89 and DR92 to DR95 belong to the closure
  (section 5).
* Not run: the hand-off views, the drop breakdown by routing level,
  the path report by class on sign-off's parasitics.
