.. ----------------------------------------------------------------------
.. 016-grade-closure.rst  the 1.2 GHz grade closed on a new layout
.. ----------------------------------------------------------------------

##################################################
Run 016: the 1.2 GHz grade closed on a new layout
##################################################

This run rebuilt the block at the 1.2 GHz constraints, synthesis
included, and closed setup at SS with 18.1 ps of slack at 0.832 ns on
sign-off's reading, within the fixed outline, pins, bump plan and region
budgets. It ran in the working build with the scripts of commit d7d4019
(flow) and 19b64c3 (constraints). Thirteen trial layouts came before it,
each in a folder of its own and from the same synthesis. The trials are
named A to M below; only the last layout is kept.


1 Synthesis at the grade
========================

Synthesis at 0.832 ns planned the multiplier stages for the shorter
period. The ripple carries of the matrix and the lanes stayed, but with
SLVT on their critical cells, and synthesis estimated the period met with
2 ps to spare by its layout estimate.

=========================  =============  =============
Figure                     0.952 ns       0.832 ns
=========================  =============  =============
Cells                      43,913         44,652
Standard-cell area         6,805.1 um2    6,880.8 um2
SLVT share                 2.8 %          13.7 %
Starting utilization       45.7 %         46.2 %
=========================  =============  =============

Placement gave the same region use as release 1.1 (23.7, 66.9 and
67.3 % against 23.6, 66.9 and 67.3 %) and worst slack -12.4 ps with
ideal clocks. The horizontal filter's sums were the worst class there,
behind a BUFx3 that placement's slew repair put on a fan-out of 22.


2 Trials
========

The flow's own timer after the ECO, at SS, is given for each trial with
its cell area and the region use against 25, 70 and 70 %.

=====  =============================================  =========  =========  ==================  ========
Trial  Change                                         Setup      Area, um2  Regions, %          Result
=====  =============================================  =========  =========  ==================  ========
A      release 1.1 flow at the grade's constraints    +12.3 ps   8,437      23.7 / 71.0 / 70.4  regions
B      SLVT swaps before every repair, failing        +14.6 ps   8,395      25.3 / 70.8 / 69.4  regions
       paths alone in every repair
C      as B without swaps                             -13.6 ps   8,384      -                   setup
D      full sizing after the tree, swaps and failing  +14.0 ps   8,291      23.6 / 69.7 / 69.2  drop
       paths alone on global routes
E      D with the new grid                            +3.3 ps    8,413      23.6 / 70.5 / 70.4  regions
F      E with the tree's repair aimed at 0 ps         +3.8 ps    8,277      23.6 / 69.2 / 69.4  setup
G      E with the tree's repair aimed at 5 ps         +3.4 ps    8,465      23.7 / 71.2 / 70.7  regions
H      F with the vertical table lead and delay       +10.5 ps   8,434      23.5 / 71.0 / 70.4  regions
       cells for hold
I      H with swaps and failing paths alone after     +19.4 ps   8,324      25.2 / 69.9 / 69.0  channels
       the tree
J, K,  I with the channels held to 27, 28 and 29 %    -20.2,     8,318 to   -                   setup
L      in placement                                   -36.5,     8,338
                                                      -2.9 ps
M      I with region recovery in the ECO and RVT      +13.7 ps   8,319      24.9 / 69.9 / 69.0  kept
       cells in the swaps
=====  =============================================  =========  =========  ==================  ========

Trial A read +19.1 ps at sign-off, so the grade's netlist closes setup
on the release flow, but the router's setup repair sized every cell for
slack and area together and took the middle band and the east over
70 %. Its drop was 0.96 % on ``VDD`` and 1.00 % on ``VSS`` at 137.6 mW.
Trial C showed that the router's repair of failing paths alone cannot
close the grade without the swaps. Trial D met timing and regions (sign-off
+20.4 ps) but kept the grid of release 1.1 and its drop.

The grid of trials E to M adds ``VSS`` M6 straps between the texel
pairs and ``VDD`` M7 straps over the coefficient macros (section 4). It
moved the placement, and on that placement the full sizing after the
tree left 8,250 to 8,445 um2 with small changes of the tree or its
margin (trials E to H). Each layout then missed one budget or the read
of row pair 0's vertical table, whose clock lead had stopped at 37 ps
on the slew aim (write half 67.9 ps, read half 3.8 ps in trial F). Trial
I swapped first and repaired failing paths alone after the tree too,
which keeps the area that placement gives. It read +19.4 ps but left the
channels at 25.2 %. Holding the channels tighter in placement (J to L)
moved every cell and ended 2.9 to 36.5 ps short, so the channels were
taken back in the ECO instead (trial M, section 3).


3 What the flow does now
========================

- Threshold swaps: LVT and RVT cells of every path under the margin take
  their SLVT twin, worst paths first, after the tree (to 0 ps), on global
  routes (10 ps) and in the ECO (12 ps), under a 30 % cap. They cost no
  area. On the kept layout the swaps after the tree took 1,096 cells in
  three rounds and moved the worst path from -65.7 to +0.1 ps.
- The router's setup repair changes failing paths alone after the tree,
  on global routes and in the ECO.
- Hold repair may use the kit's delay cells, which cut the area of hold
  cells after the tree from 198 um2 (trial F) to 152 um2.
- Macro clock lead: a macro still short of its aim after the walk hangs
  its inverter on one of the two nets above its driver through a buffer
  of its own, with the net, spot and size that bring its lead nearest
  the aim within the slew aim. Each vertical table aims at 55 ps. Row
  pair 0's table went from 37.2 to 63.6 ps with a BUFx4 on the net two
  levels up, and seven texel macros took a buffer as well.
- ECO: a region over its budget less 0.1 points gives area back by
  sizing gates with 20 ps of setup slack one size down; the channels
  went from 25.2 to 24.9 % in three rounds. A clock net still over the
  slew aim may take BUFx24, and a macro clock inverter behind it the
  next smaller size.


4 Result
========

Sign-off's timing, power and drop on the kept layout, each grade with
its own output folder::

    chroma_sampler_1200  FAIL  slack   36 of 37 items passed
                               fail pending/setup/func/SS: nothing fails under the pending
                               row chroma_sampler_1200:slack:setup/func/SS: remove the row
                         PASS  power   4 of 4 items passed
                         PASS  ir      2 of 2 items passed
                         figures: power_mw=137.18 period_ns=0.832 setup_slack_ns=0.018052
                                  hold_slack_ns=0.004755
    chroma_sampler       PASS  slack   36 of 36 items passed
                         figures: period_ns=0.952 setup_slack_ns=0.078798
                                  hold_slack_ns=0.004755

The only failure is the pending row itself, which has nothing left
under it, so the row was removed from ``tb/pending``. The worst setup
path at SS runs from ``u_coefficient_store.g_lane[2].held[36]`` into the
sums of lane 2's horizontal filter (+18.1 ps). Hold is +15.0 ps at SS and
+4.8 ps at FF, at the fill and request ports.

The worst paths by class at SS, from ``make paths GRADE=1200`` on
sign-off's parasitics (router's timer, ps; ``runs/016/paths_*.txt``),
beside run 014's reading of release 1.1 at the same period:

=====================  ==========================  ==========================
Class                  Release 1.1 (run 014)       This layout
=====================  ==========================  ==========================
Vertical pass          -41.8 (434 failing)         +35.8
Lanes                  -42.4 (168 failing)         +18.0
Matrix                 -48.6 (235 failing)         +25.5
Coefficient reads      -7.0 (2 failing)            +19.7
Into the macros        +27.4                       +34.7
All setup              -48.6 (839 failing)         +18.0
Hold, all (FF)         +6.6                        +5.9
=====================  ==========================  ==========================

The vertical tables' halves are 34.7 ps (write) and 31.3 ps (read) for
row pair 0, and 48.2 and 32.5 ps for row pair 1. The write half of row
pair 0 is below the 60 ps that the closure plan wanted to keep, because
its lead of 64 ps came from it. The lead is measured against the mean
of all registers: the table's read-data registers take the clock about
20 ps before the mean and its write registers up to 35 ps after it, so
the read gained about 15 ps of that lead, and its write half paid about
90 ps (design review DR49). At 1.05 GHz on the same layout the classes
hold 75.7 ps or more at SS.

=========================  ==================  ==================
Figure                     Release 1.1         This layout
=========================  ==================  ==================
Cells                      52,650              52,919
Standard-cell area         8,218 um2           8,319 um2
Regions                    23.3 / 68.5 / 69.1  24.9 / 69.9 / 69.0
SLVT share                 7.7 %               25.4 %
Power at 1.2 GHz (TT)      136.7 mW            137.2 mW
Drop at 1.2 GHz            0.96 % / 1.00 %     0.98 % / 0.90 %
=========================  ==================  ==================

The drop of ``VSS`` fell to 0.90 % as the grid study predicted (0.90 %
on release 1.1's placement). ``VDD`` read 0.98 % against the study's
0.91 %: its worst pin is ``macro_clock_inverter_0`` at the north edge
above the coefficient macros (6.86 mV), where the router's breakdown
(``runs/016/drop_layers_1200.txt``) puts 26 % on M9, 14 % on M7 and 20 %
on the M1 and M2 rails. The 1.0 % goal holds with 0.02 points to spare,
and the 0.95 % that the closure plan asked of the grid before the swaps
is not met on ``VDD`` on the final layout. Power rose only 0.5 mW with
the SLVT share, since leakage is 3 mW of the total at TT.

.. image:: 016/layout.png
   :width: 800

The picture shows the kept layout; ``runs/016/drop_1200_*.png`` are the
drop maps of both rails.


5 Not checked here
==================

This run checked timing, power and drop only. The whole sign-off of both
grades, the views and the own checks are runs 017 and 018. The
utilization and SLVT checks of ``make checks`` passed on the kept layout
(24.9, 69.9 and 69.0 %; SLVT 25.4 %).
