.. ----------------------------------------------------------------------
.. 031-revision-c.rst  revision C layout trials and check probes
.. ----------------------------------------------------------------------

###################################################
Run 031: revision C, layout trials and check probes
###################################################

Revision C lays out release 1.5's function, folded into the sources in
run 029, on the outline, macro placement, pins and bump plan of release
1.4, at the 1.2 GHz constraints. The trials below ran in the working
build at 7 or 8 threads, each from the stage that its change touched.
Each was judged from the flow's figures at the clock tree and after
routing, and the promising ones from a quick sign-off run of slack and
electrical checks at 0.832 ns (``make signoff-quick GRADE=1200``) with
the path report and the clock tree check on its parasitics. Slack is in
ps at SS at 0.832 ns unless stated. Trial E is the layout of record
(commits cad41e2, aa7d95a and 5cf5a95); run 032 records it in both
grades.


1 Causes in release 1.4
=======================

The worst path of release 1.4 in both grades, the read of row pair 0's
vertical table, was read from release 1.4's layout on its own sign-off
parasitics. Its rotation select (an AO221x2) drove eight held copies
spread over 53 um with 14.4 fF, which took 60.8 ps at 69.9 ps of slew,
and the lead buffer tapped another branch of the tree than the copies,
so that only 7.7 ps of clock pessimism was removed::

    rd_out[2] 239.8 ps, AO22x1 23.9 ps, AO221x2 60.8 ps (8 loads, 14.4 fF), wire 7.4 ps, slack 13.6 ps

Its write enable register took its clock at 319.5 ps against 320.0 ps
at the copies, so the write half (18.0 ps) had no skew to give. Release
1.4's worst tree pin, ``clkbuf_leaf_0__008837_/A`` at 51.7 ps on
sign-off's parasitics, sat on a branch net of a gated tree behind a
BUFx24 whose three loads spanned 50 um; 53 pins read over 40 ps there,
and only the two of that net over 45 ps.


2 Trials
========

The trials are listed in the order they ran.

=====  ==========================================  ==========================================================
Trial  Change                                      Outcome
=====  ==========================================  ==========================================================
c0     release 1.4's flow on the folded RTL        stopped at the clock tree: a lead buffer's input at
                                                   50.1 ps after legalization, over the 50 ps aim
c1     far loads of every tree net over 30 ps at   50 nets split, clock skew 34.5 to 67.7 ps, a tree pin at
       the estimate on drivers of their own        56.2 ps; stopped
c2     splits limited to gated trees, roots        a split sibling on a clock gate's output at 71.4 ps;
       included                                    stage stopped
c3     splits below the gated roots only, buffers  +18.2 ps routed in the flow; the ECO stopped on slew
       on the vertical tables' select nets, new    misses after the first leakage swaps, and the leakage
       lead rules, ECO margin 20 ps, leakage       figure read 0 (a regular expression that took one digit)
       recovery
c4     write register of each macro moved up its   ECO passed; quick sign-off +21.7 ps setup, +6.2 ps hold;
       clock chain; leakage batches undone on      tree 45.5 ps; halves of row pair 0 35.4 / 18.6 ps (sum
       slew misses                                 54.0), row pair 1 31.6 / 19.2, lane 2 read 19.0; SLVT
                                                   25.7 to 11.7 %
c5     lead and write register trials held to      row pair 0 found no lead buffer (read -5.5 ps at the
       the tree's own 40 ps                        estimate), +4.6 ps routed; stopped
c6     four write registers a macro, swaps to      row pair 0 at 49.5 ps summed at the estimate (c4: 30.3);
       25 ps before each ECO round, region         the ECO split of a BUFx24 net tried to move a dont_touch
       recovery margin 30 ps, ECO split of tree    macro inverter and stopped
       nets at the largest buffer
c7     ECO split removed                           four macro inverters on one BUFx24 net at 52.7 ps in the
                                                   flow, the clock cell check having undone its upsize;
                                                   ECO stopped on slew
c8     an upsize kept where its undo would leave   same misses; the net is at the largest size
       the net over 50 ps
c9     step up the tree held to 47 ps              row pair 0 at 66.7 / 4.3 ps at the estimate, 73.4 / 3.9
                                                   ps routed; slew misses after round 1; stopped
A      all trials held to 44 ps                    row pair 0 as c9; channels at 25.05 % after the ECO;
                                                   stopped
B      c4's clock stage with c8's ECO              a trunk net at 57.6 ps after the last round's upsize
                                                   of the buffer below it; stopped
D      B with slew repair in passes in each        quick sign-off +22.8 ps setup, +6.7 ps hold; tree
       round, region margin 20 ps                  44.3 ps; halves of row pair 0 35.2 / 19.7 (sum 54.9),
                                                   row pair 1 30.9 / 19.5, lane 2 51.8 / 18.2
C      D with c9's clock stage and the held        row pair 0's lead fell to 54 ps at the estimate and
       copies beside their select gates            the select buffers stayed; +5.0 ps after the ECO
E      D with the held copies beside their select  quick sign-off +25.7 ps setup, +6.2 ps hold; every half
       gates, no select buffers, ECO margin        at 22.7 ps or more, row pair 0 63.7 / 23.2 (sum 86.9);
       23 ps                                       tree 44.9 ps; SLVT 27.6 to 13.3 %
F      E with four write registers a macro         row pair 0 66.5 / 27.3 ps at the estimate; the ECO left
                                                   hold under its 6 ps floor; stopped
=====  ==========================================  ==========================================================

The select buffers of c3 to D did not speed the reads: the AO221x1 and
the two buffers that repair and the flow placed took 69.6 ps where the
AO221x2 alone had taken 68.2 ps with its wire. With the copies beside
their gates in E, the read of row pair 0 passes two gates before its
copies, and the halves of both vertical tables rose by 13 to 28 ps at
the estimate. Moving more than one write register a macro (c6, c9, F)
took row pair 0's write half far past what its lead could share with
the read half, whose lead the taps within the slew limit could not
raise, so one register a macro stays.

The halves of trial D read on sign-off's parasitics by the path report
sat 0.9 to 2.6 ps below the flow's own reading at the read halves (19.7
against 22.3 ps at row pair 0), so E's ECO repairs to 23 ps instead of
20 ps.


3 The layout of record
======================

Trial E, rebuilt from commit 5cf5a95's files in the working build with
``make layout THREADS=7 ROUTE_THREADS=7`` from the floorplan, gave the
same final DEF (md5 54b32a31a8fa05ce3e5cdde41d480198). Its stages, in
the flow's reading:

==============================  ==========  ==========  ==========  ==========
Stage                           Setup SS    Hold FF     Worst tree  SLVT
==============================  ==========  ==========  ==========  ==========
Clock tree and leads            +3.4 ps     +8.0 ps     48.8 ps     -
Routed                          +20.2 ps    +2.2 ps     49.3 ps     -
ECO, after its third round      +23.8 ps    +8.0 ps     44.5 ps     27.6 %
ECO, after the leakage step     +23.0 ps    +8.0 ps     44.5 ps     13.3 %
==============================  ==========  ==========  ==========  ==========

The clock tree stage gave the far loads of six branch nets of gated
trees, all on the second level below their roots, drivers of their own
(``clkbuf_split_0`` to ``clkbuf_split_5``), and placed 105 held copies of
the vertical tables beside their select gates at placement.

The leakage step kept 7,800 of the SLVT cells that it tried in LVT and
gave 7,215 back to SLVT. The standard cells' leakage at TT, summed from
the libraries' state tables, fell from 293.8 to 185.8 uW::

    eco: 7800 SLVT cells back to LVT (7215 returned to SLVT), SLVT 27.6 -> 13.3 %, leakage at TT 293.8 -> 185.8 uW

The flow's worst tree pin after the ECO, 44.5 ps at
``clkbuf_2_1__f__008789_/A``, stays over the ECO's own aim of 42.5 ps;
the ECO prints it and goes on, and the clock tree check on sign-off's
parasitics reads 44.9 ps there.

The path reports of trials D and E at 0.832 ns on their quick sign-off
runs' parasitics are in ``runs/031/trial_d_paths_1200_func_SS.txt`` and
``runs/031/trial_e_paths_1200_func_SS.txt``. On the quick sign-off
run's parasitics at 0.832 ns, setup is +25.7 ps
and hold +6.2 ps, the macro halves check passes with its worst half
22.7 ps (lane 2's read) and row pair 0's halves at 63.7 / 23.2 ps, and
the clock tree check passes with its worst pin at 44.9 ps at SS and the
port registers within 14.1 ps of the mean.


4 Probes of the checks
======================

Each check that the revision added or changed was run once on an input
that it must reject.

==========================================  =========================================  ===============================
Check                                       Bad input                                  Outcome
==========================================  =========================================  ===============================
``macro_halves``                            release 1.4's path report at 0.832 ns      FAIL, 4 misses, row pair 0
                                            (runs/025/paths_1200_func_SS.txt)          13.6 ps read, sum 31.6 ps
Path report, parasitics of another layout   E's DEF with trial c4's SS extraction      FAIL, 2085 warnings when the
                                                                                       parasitics were read
``clock_tree``, no extraction               E's DEF, empty extraction folder           FAIL, no SS, TT, FF extraction
``clock_tree``, 50 ps aim at SS             release 1.4's DEF with its own             FAIL, worst 51.7 ps (func SS),
                                            extraction                                 4 of 6 cases pass
``slvt``, goal below 28.26 %                release 1.4's final netlist (28.26 %)      FAIL
Floorplan check, tie net                    a copy of c9's final DEF with              FAIL, spare_b1_01_tie_low
                                            ``_056207_/B`` on a spare tie net          reaches _056207_/B
Sign-off goals at 0.832 ns                  release 1.4's layout (``--only             FAIL, setup_slack_func_SS_ns
                                            slack,goals``)                             0.01547 (at least 0.02)
==========================================  =========================================  ===============================

The good inputs passed: E's DEF with its own extraction in the path
report, the unedited c9 DEF in the floorplan check, and E's netlist in
the SLVT check (13.27 %).

The goals run on release 1.4's layout also reported the figures that
a run of slack alone does not measure (bench, area, drop) as missing;
only the setup goal was judged on a measured figure there.
