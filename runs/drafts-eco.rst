.. ----------------------------------------------------------------------
.. drafts-eco.rst  draft record of the derivative's ECO stage
.. ----------------------------------------------------------------------

###############################################################
Draft: the ECO as the two-lane derivative's last layout stage
###############################################################

The ECO of ``chroma_sampler_2lane`` now ends the derivative's layout.
It was run on the finished layout of run 037's first pass, which reads
+34.3 ps of setup at SS, +13.8 / +3.6 ps of hold at SS and FF and one
clock pin over the tree's aim (``macro_clock_inverter_12/A`` at
50.4 ps), with ``make eco LEVEL=chroma_sampler_2lane THREADS=2
ROUTE_THREADS=2``. Every run started from the same ``6_finish.odb``, and
each took about six minutes. Two runs of the same inputs at two threads
gave the same figures, so the runs below differ by their code alone. The
layout of this record is run 5, at commit 481525c. Sign-off and the own
checks other than the utilisation check were not run on it.


1 Changes
=========

Each change is held behind a setting of the ECO, whose four-lane value
keeps the code path that built release 1.6's final layout. The settings
are given below.

==========================  ==========  =========  ==============================================
Setting                     Derivative  Four-lane  Effect
==========================  ==========  =========  ==============================================
eco_record_misses           1           0          region or hold floor miss kept as a figure
region_recovery_after_hold  1           0          region excess judged after the hold repair
region_recovery_margin      40          20         setup slack kept at a size-down's output, ps
region_recovery_step        10          none       setup that one size-down may cost, ps
leakage_endpoint_check      1           0          leakage batches judged on every endpoint
eco_record_tree_misses      1           0          clock pin between 50 and 60 ps kept as a figure
==========================  ==========  =========  ==============================================

A region over its budget or hold under the 6 ps floor no longer stops
the derivative's ECO. The stage writes each miss into its figures
(``hold_floor_miss``, ``REGION_density_pct``, ``region_budget_misses``)
and as a log line, saves ``7_eco``, writes the final database, DEF,
netlist and chain files, and make then streams the GDS and draws the
picture. Routing violations, rule markers and pins over the library's
slew and load limits still fail the stage. The ECO is the derivative's
last layout stage in the Makefile, and its hand-off views are not yet
listed.

Each round now gives region area back after its own hold repair, so
the hold cells of the round are counted. No setup repair follows the
recovery there. With the recovery's margin of 20 ps, run 1 ended at
+3.1 ps of setup at SS, its worst path through ``_39870_``, sized from
INVx4 to INVx1 and driving 23.3 fF at 254 ps of slew. With 40 ps, run 2
ended at +20.9 ps, and its worst path held six cells that the recovery
had sized down (``_50001_`` from AO221x2 to AO221x1 on a 19.4 fF net
costs that path 64 ps). The derivative's recovery therefore keeps 40 ps
at each output, skips a size-down that costs its output more than
10 ps, and undoes one that takes the hold of its output, or of the
drivers of its inputs, under the 8 ps repair margin.

The leakage recovery judges each batch of SLVT to LVT swaps on every
endpoint under its goal: setup at SS under the ECO's margin of 23 ps,
and hold at SS and FF under the 6 ps floor. A batch that takes an
endpoint under its goal, or makes one already under it worse, first
gives back the cells on that endpoint's path and the cells that load
the path's nets, and is otherwise undone and tried again in halves down
to 12 cells.

Four of the first six runs, the trials included, stopped on one clock
pin at 50.6 to 53.2 ps, over the tree's own aim of 50 ps, which the
flow sets on the clock paths. The derivative now keeps such a pin as a
figure (``tree_aim_misses``) where no pin is over the sign-off bar of
60 ps and no other pin misses a limit, and the clock tree check on
sign-off's parasitics is the check that fails on it.


2 Runs
======

The runs on the finished layout are listed below, with the 037 trial of
the earlier code for comparison. The row of the four-lane switches is
the ECO of 349484c, and this branch's ECO with every switch at its
four-lane value, on the same layout: both wrote the same ``final.def``
(md5 1819723c...) and ``final.v``, and they give run 037's trial to the
tenth of a ps. The densities are those of the west
strip, the middle band and the north-east, against budgets of 70 %.

======================  =======  =====  =====  =====  =====  ==================  ===============================
Run                     Commit   Setup  Hold   Hold   Tree   Strip / band / NE   Stage
                                 SS ps  SS ps  FF ps  ps     %
======================  =======  =====  =====  =====  =====  ==================  ===============================
Finishing (run 037)     -        +34.3  +13.8  +3.6   50.4   73.2 / 71.7 / 70.8  -
ECO trial (run 037)     -        +10.0  +14.3  +5.7   -      39.7, 32.4, 3.9     stopped on the hold floor
                                                             um2 over
Four-lane switches      349484c  +10.0  +14.3  +5.7   48.1   39.7, 32.4, 3.9     stopped on the hold floor
                                                             um2 over
1                       b9ceb7a  +3.1   +17.8  +7.7   49.3   73.4 / 71.1 / 70.3  completed
2                       473e93a  +20.9  +17.0  +7.2   48.3   73.4 / 71.2 / 70.3  completed
3                       558df9e  +23.3  +21.3  +7.7   51.9   73.5 / 71.5 / 70.4  stopped on the tree pin
5                       481525c  +23.3  +21.3  +7.7   51.9   73.5 / 71.5 / 70.4  completed, tree pin kept
======================  =======  =====  =====  =====  =====  ==================  ===============================

Run 5 changed 1,066 cells in three rounds (644, 293 and 129) and routed
2,096 nets again, with no routing violation and no rule marker. The
clock cell check resized 11 clock cells in round 1 and 3 in round 2 and
undid none. The stage ended with::

    eco: leakage recovery, setup 28.2 -> 23.3 ps at SS, hold 21.7 -> 21.3 ps at SS, 7.8 -> 7.7 ps at FF, 0 batches undone
    eco: 4510 SLVT cells back to LVT (1396 returned to SLVT), SLVT 17.7 -> 4.3 %, leakage at TT 125.0 -> 60.6 uW
    eco: region budget miss, west_strip at 73.52 %, 40.4 um2 over its budget of 70 %
    eco: region budget miss, middle_band at 71.51 %, 39.2 um2 over its budget of 70 %
    eco: region budget miss, north_east at 70.44 %, 6.1 um2 over its budget of 70 %
    eco: clock tree miss, 1 clock pins over the tree's aim of 50 ps, the worst 51.9 ps at clkbuf_2_1__f_clk_core/A
    eco: worst clock tree pin 51.9 ps at SS, over the ECO's aim of 42.5 ps

and the region table of the final layout in its log reads::

    region            row_um2     cell_um2   density    budget
    west_strip         1146.9        843.2     73.5%     70.0%
    channels           1324.5        876.5     66.2%     70.0%
    middle_band        2600.3       1859.4     71.5%     70.0%
    north_east         1376.0        969.3     70.4%     70.0%
    south_east         1380.8        928.8     67.3%     70.0%
    all                7828.5       5477.2     70.0%

The finished layout and the ECO's layout compare as follows.

==========================  ==========  ==========
Figure                      Finishing   ECO, run 5
==========================  ==========  ==========
Setup at SS, ps             +34.3       +23.3
Hold at SS, ps              +13.8       +21.3
Hold at FF, ps              +3.6        +7.7
Worst tree pin at SS, ps    50.4        51.9
Pins over a limit           1           1 (tree)
Cells                       33,408      33,572
Cell area, um2              5,347.8     5,342.8
SLVT share                  17.8 %      4.3 %
Leakage at TT, uW           129.3       60.6
West strip                  73.2 %      73.5 %
Middle band                 71.7 %      71.5 %
North-east                  70.8 %      70.4 %
==========================  ==========  ==========

The recovery after the hold repair gives little back. The west strip's
excess is the shift-path hold cells at the FIFO's inputs, which the
recovery leaves alone, and its other cells are mostly flip-flops, so it
stays about 40 um2 over in every run. The band's excess fell from 44.0
to 39.2 um2. The region budgets stay a miss of the derivative, for the
plan to settle (run 037 section 6).


3 Leakage recovery
==================

The leakage step alone was run twice on the finished layout, with the
earlier check of the failing paths and with the endpoint check, and it
ran in every ECO run. Its figures are given below.

================================  ============  ==========  =====  =======  ===========  ===============
Case                              Setup ps      Hold FF ps  Swaps  Batches  SLVT %       Leakage TT uW
                                                                   undone
================================  ============  ==========  =====  =======  ===========  ===============
Finishing, failing paths alone    34.3 to 23.6  3.6 to 3.5  4,834  -        17.8 to 3.3  129.3 to 57.2
Finishing, every endpoint         34.3 to 23.0  3.6 to 3.6  4,876  12       17.8 to 3.2  129.3 to 56.6
ECO run 5, every endpoint         28.2 to 23.3  7.8 to 7.7  4,510  0        17.7 to 4.3  125.0 to 60.6
================================  ============  ==========  =====  =======  ===========  ===============

On the finished layout the earlier check made the FF hold endpoint that
was already under the floor worse (3.6 to 3.5 ps), which the endpoint
check does not allow. The 15 ps that run 037 charged to the leakage
recovery in its ECO trial (+25.1 to +10.0 ps) were not the recovery's.
Run again with the four-lane switches, that trial reads +10.0 ps in
round 3's own figures, after its routing and before the recovery, and
+10.0 ps after it. The +25.1 ps is the estimate that round 3 printed
after its threshold swaps, before its setup and hold repair and the
routing, so the loss is the drift from the estimate to the routed
layout, which section 1 meets in the region recovery as well. In run 5 the recovery saved 64.4 uW of the
standard cells' leakage at TT (52 %) and left setup 0.3 ps over the
ECO's margin. The step takes about 15 s.


4 Forced misses
===============

The trial file ``flow/2lane/trials/eco_region_over.tcl`` sets the
channels' budget to 50 %, far under their 66 %. With it the ECO at
commit d00159d completed through ``final.def``, ``final.gds`` and
``layout.png``::

    eco: region budget miss, channels at 66.13 %, 213.7 um2 over its budget of 50 %
    wrote build/2lane/trial-region/final.gds: 176 cell layouts, macros fakeram_256x64, fakeram7_256x32 as empty cells
    wrote build/2lane/trial-region/layout.png

The utilisation check, run by make on that DEF with the same trial file
(``make check-utilisation LEVEL=chroma_sampler_2lane
FINAL_DEF=build/2lane/trial-region/final.def
LAYOUT_TRIAL=flow/2lane/trials/eco_region_over.tcl``), failed::

    utilisation: FAIL, placed channels at 62.9 %, budget 50 %; final west_strip at 73.5 %, budget 70 %; final channels at 66.1 %, budget 50 %; final middle_band at 71.5 %, budget 70 %; final north_east at 70.5 %, budget 70 %; utilisation placed 55.3 % (5090 of 9208 um2; west_strip 65.7 %, channels 62.9 %, middle_band 69.6 %, north_east 66.9 %, south_east 65.7 %); final 58.0 % (5343 of 9208 um2; west_strip 73.5 %, channels 66.1 %, middle_band 71.5 %, north_east 70.5 %, south_east 67.3 %), starting 46.0 %

On run 5's own layout it fails on the real misses::

    utilisation: FAIL, final west_strip at 73.5 %, budget 70 %; final middle_band at 71.5 %, budget 70 %; final north_east at 70.4 %, budget 70 %; utilisation placed 55.3 % (5090 of 9208 um2; west_strip 65.7 %, channels 62.9 %, middle_band 69.6 %, north_east 66.9 %, south_east 65.7 %); final 58.0 % (5343 of 9208 um2; west_strip 73.5 %, channels 66.2 %, middle_band 71.5 %, north_east 70.4 %, south_east 67.3 %), starting 46.0 %

Two earlier runs of the same trial, before the tree pins were kept as a
figure, stopped on ``clkbuf_1_0__f_clk_core/A`` at 52.5 ps and
``clkbuf_2_1__f_clk_core/A`` at 53.2 ps.

The trial file ``flow/2lane/trials/eco_hold_floor_over.tcl`` sets the
hold floor to 12 ps, over the repair margin of 8 ps. At commit 171be6d
the ECO kept the miss and completed through the GDS and the picture::

    eco: hold floor miss, 21.7 ps at SS and 7.8 ps at FF, under the floor of 12 ps
    wrote build/2lane/trial-floor/final.gds: 181 cell layouts, macros fakeram_256x64, fakeram7_256x32 as empty cells
    wrote build/2lane/trial-floor/layout.png

The trial file ``flow/2lane/trials/eco_macro_hold_floor.tcl`` raises
the macro hold floor of the clock cell check to 1,000 ps, over every
macro's hold at FF (391 to 428 ps). At commit c60112b the check undid 4 of 11
resizes in round 1, 4 of 6 in round 2 and 3 of 3 in round 3, and kept
two for slew, and the stage completed with its worst tree pin at
48.2 ps. The record of clock cell changes reads, for example (write /
read / hold ps before, with the change and as kept, the columns
squeezed)::

    1 clkbuf_0_clk_core BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L undone u_sampler.u_coefficient_store.g_lane[0].u_horizontal.u_ram 129.2 / 41.3 / 413.0 -> 127.1 / 40.1 / 411.7 -> 129.7 / 39.6 / 412.2
    1 clkbuf_1_0__f_clk_core BUFx12_ASAP7_75t_L BUFx24_ASAP7_75t_L kept for slew u_sampler.u_coefficient_store.g_lane[0].u_horizontal.u_ram 129.2 / 41.3 / 413.0 -> 127.1 / 40.1 / 411.7 -> 129.7 / 39.6 / 412.2
    1 clkbuf_leaf_8_clk_core BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L undone u_sampler.u_texel_store.g_bank[0].u_hi.u_ram 125.0 / 103.3 / 395.6 -> 127.0 / 103.8 / 395.3 -> 129.8 / 101.5 / 395.9

With the normal floor of 5 ps the same resizes were all kept, as in
run 5.


5 Clock findings on the derivative
==================================

The review's open clock findings were read against run 5's final
layout, in which four tree nets stay over the ECO's aim of 42.5 ps,
each driven by a BUFx24, the largest size.

==========================  ============  =====  ==========================
Net                         Pin ps at SS  Loads  Farthest load from driver
==========================  ============  =====  ==========================
``clknet_1_0__f_clk_core``  51.9          4      57.8 um
``clknet_0__07019_``        47.6          4      66.9 um
``clknet_0_clk_core``       45.6          1      82.1 um
``clknet_leaf_8_clk_core``  42.5          6      34.3 um
==========================  ============  =====  ==========================

The worst pin comes from the ECO itself. With the routes of finishing,
``clkbuf_0_clk_core`` and ``clkbuf_1_0__f_clk_core`` at BUFx24 give the
trunk 40.7 and 41.5 ps. The ECO resized both in round 1 and routed
their nets again, and the new route of ``clknet_1_0__f_clk_core`` has
twice the M5 and M6 segments of the old one and reads 51.9 ps.
``clknet_0__07019_`` is the first net of row pair 0's product gate
tree, with loads 56.6 um west and 67.4 um east of its root, which is
the case of DR89. DR92 to DR94 do not bind the derivative's macros:
after every change the halves behind a changed cell keep at least
87.6 ps on the write side and 36.3 ps on the read side against 20 ps,
and 391.3 ps of hold at FF, and no change was undone.


6 Not run or open
=================

* The four-lane block was not built again. With the four-lane values
  of the switches, this branch's ECO and that of 349484c wrote the same
  final DEF on the derivative's finished layout, which shows the code
  path kept, but ``make layout`` at the four-lane level must still show
  md5 54b32a31.
* Sign-off, the clock tree check, the macro halves check and the other
  own checks were not run on the ECO's layout. With the flow's gap of
  about 7 ps, the clock tree check is expected to fail at about 59 ps.
* The tree pins need the trunk and the first nets of gated trees split
  at the clock tree stage (DR89), which the ECO cannot do with sizes.
* The recovery margin of 40 ps and the step of 10 ps rest on runs 1
  to 3 alone.
* Region budgets stay missed in the west strip, the band and the
  north-east by 40.4, 39.2 and 6.1 um2.
