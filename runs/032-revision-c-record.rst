.. ----------------------------------------------------------------------
.. 032-revision-c-record.rst  revision C recorded in both grades
.. ----------------------------------------------------------------------

###########################################
Run 032: revision C recorded in both grades
###########################################

The working build of commit 2662d31 held trial E of run 031 (final DEF
md5 54b32a31a8fa05ce3e5cdde41d480198) and its views. ``make signoff
RECORD=1 GRADE=1200 THREADS=7 ROUTE_THREADS=7`` ran there, and the
1.05 GHz configuration ran at the same time with ``--record`` on a copy
of that build's layout, synthesis, kit and views in a second clone of
the same commit, followed by ``make checks`` there. The 1.05 GHz rows
of ``runs/signoff.csv`` come from the second clone::

    SIGNOFF PASS chroma_sampler_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS chroma_sampler: 29 passed; not applicable: frozen, antenna, levels, faults, record

The record check has nothing to compare in a run that writes the
record. The committed views equalled the rebuild in each grade::

    PASS  rebuilt      13 of 13 items passed

The goals passed 8 of 8 in each grade, revision C's among them::

    setup_slack_func_SS_ns  0.025693 (at least 0.02)     1.2 GHz
    setup_slack_func_SS_ns  0.080693 (at least 0.06)     1.05 GHz
    hold_slack_func_FF_ns   0.006174 (at least 0.005)    both
    hold_slack_shift_FF_ns  0.006174 (at least 0.005)    both

The own checks passed 8 of 8 in each grade::

    clock_tree: pass, worst clock slew 44.9 ps (func SS), port registers within 14.1 ps of the mean
      (func SS), clk_core skew 67.8 ps and latency 316.6 ps at SS, clk_fill skew 7.1 ps and latency
      137.9 ps at SS; 6 of 6 cases pass, parasitics extracted
    slvt: pass, 13.27 % SLVT of 54303 standard cells (limit 32 %, goal below 28.26 %)
    macro_halves: pass, worst half 22.7 ps at u_coefficient_store.g_lane[2].u_horizontal.u_ram
      (floor 20 ps), sums u_coefficient_store.g_pair[0].u_vertical.u_ram 86.9 ps
    floorplan: pass, build/layout/final.def meets the floorplan and scan targets; 36 spare clusters of
      14 cells and 8 channel sets of 3, reach 19.5 um in the band and 20.4 um in the east (limit 22.0),
      30.1 um in the channels with their sets
    scan_shift: pass, 16 chains of 457 to 580 flops, 11265 bits shifted out at 100 MHz, every bit with
      the chain's length and polarity


1 Figures
=========

The figures of both grades are listed below beside release 1.5's (run
027). Slack is sign-off's.

==================================  ================  ================  ================  ================
Figure                              Release 1.5,      Release 1.6,      Release 1.5,      Release 1.6,
                                    1.05 GHz          1.05 GHz          1.2 GHz           1.2 GHz
==================================  ================  ================  ================  ================
Setup at SS, func                   +70.5 ps          +80.7 ps          +15.5 ps          +25.7 ps
Hold at SS, FF                      +10.3, +6.4 ps    +17.6, +6.2 ps    +10.3, +6.4 ps    +17.6, +6.2 ps
Setup at SS, shift                  +431 ps           +391 ps           +311 ps           +271 ps
Static drop, VDD / VSS              0.73 / 0.78 %     0.70 / 0.77 %     0.84 / 0.88 %     0.79 / 0.88 %
Power at TT, workload               120.8 mW          120.8 mW          137.3 mW          137.3 mW
Leakage at TT (sign-off)            3.05 mW           2.96 mW           3.05 mW           2.96 mW
Cells, cell area                    53,066,           54,303,           same layout       same layout
                                    8,333.1 um2       8,373.0 um2
Regions (channels, band, east)      24.7 / 69.9 /     24.9 / 69.9 /     same layout       same layout
                                    69.3 %            69.9 %
SLVT share                          28.3 %            13.27 %           same layout       same layout
Worst clock slew, SS, every pin     51.7 ps           44.9 ps           same layout       same layout
Port registers from the mean        18.3 ps           14.1 ps           same layout       same layout
Spare cells                         19 used of 528    none used of 528  same layout       same layout
Spare reach, band / east            18.9 / 21.5 um    19.5 / 20.4 um    same layout       same layout
Scan chains                         457 to 580        457 to 580        same layout       same layout
Workload, latency                   4.07 Gpixel/s,    4.07 Gpixel/s,    4.657 Gpixel/s,   4.657 Gpixel/s,
                                    12 cycles         12 cycles         12 cycles         12 cycles
==================================  ================  ================  ================  ================

The cell area grew by 39.9 um2 (0.5 %) and the cell count by 1,237.
The repair ran at higher margins than in release 1.4 (15 ps on global
routes and 23 ps in the ECO, against 10 and 0 ps), and the growth was
not broken down further. The middle band and the east stand at 69.9 %
of their budget of 70 % after the ECO's size-down (release 1.4: 69.9
and 69.3 %). Power is unchanged within 0.1 mW,
since the macros draw 95.1 of the 120.8 mW. Sign-off's leakage at TT
counts the macros, and the standard cells' share, summed from the
libraries' state tables by the flow, fell from 293.8 to 185.8 uW in the
leakage step (run 031).


2 Macro halves
==============

The path report at 0.832 ns at SS on the 1.2 GHz run's parasitics
(``runs/032/paths_1200_func_SS.txt``) gives both halves of every macro.
The lowest are listed below.

======================================  ============  ============  ============
Macro                                   Write half    Read half     Release 1.4
======================================  ============  ============  ============
Row pair 0, vertical table              63.7 ps       23.2 ps       18.0 / 13.6
Row pair 1, vertical table              37.7 ps       23.3 ps       41.8 / 36.3
Lane 1, horizontal table                68.7 ps       23.1 ps       87.7 / 46.6
Lane 2, horizontal table                42.2 ps       22.7 ps       73.1 / 29.7
Lane 3, horizontal table                47.1 ps       39.4 ps       63.2 / 19.7
Texel bank 7, lo                        35.3 ps       62.3 ps       57.0 / 67.6
======================================  ============  ============  ============

Every half keeps at least 22.7 ps against the floor of 20 ps, and row
pair 0's halves sum to 86.9 ps against release 1.3's 66 ps. Row pair
0's write half passes the 60 ps aim of DR49, and row pair 1's stays at
37.7 ps, since the aim ranks after the floor. The worst path of the
path report, 22.7 ps, is lane 2's read.


3 Clock cell changes after the leads
====================================

The ECO resized eight clock cells in its first round. Five of them have
macros behind them (13 macro entries in all), and three have none; no
change took a half under 20 ps, so all were kept
(``runs/032/clock_cell_changes.txt``). For example::

    1  clkbuf_leaf_2_clk_core  BUFx16f -> BUFx24  kept  u_coefficient_store.g_pair[0].u_vertical.u_ram
       54.5 / 30.0 / 380.8 -> 57.7 / 26.0 / 378.9 -> 57.7 / 26.0 / 378.9

The hold column is the macro pins' hold at FF, which has over 300 ps of
slack; the registers below a changed cell were repaired for hold in the
same round and end at +6.2 ps at FF in sign-off.


4 Not run
=========

The 1.05 GHz configuration ran on a copy of the build's files in a
second clone, not through ``make signoff`` in the working build. No
drop breakdown by level was made. The macro paths rest on the typical
only macro views, as in every release.
