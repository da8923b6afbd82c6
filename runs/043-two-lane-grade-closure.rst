.. ----------------------------------------------------------------------
.. 043-two-lane-grade-closure.rst  the derivative closed at 1.2 GHz
.. ----------------------------------------------------------------------

#################################################################
Run 043: closure of the two-lane derivative at the 1.2 GHz grade
#################################################################

This run lays the derivative out at the constraints of the 1.2 GHz
grade and takes each cause of run 042's misses in turn. Every trial was
built from a copy of the work tree with ``make layout
LEVEL=chroma_sampler_2lane THREADS=4 ROUTE_THREADS=4``, most with a
trial file of settings (``LAYOUT_TRIAL``). Synthesis at 0.832 ns gave
4,259.4 um2 in 26,449 cells with 5,877 flip-flops, the same netlist for
every trial. Trials k1, l1 and n2 and the h trials took g1's placement
(their seed-2 twins g2's), and n1 took m2's, each running from the clock
tree on, so their placed WNS repeats -56.6, -53.5 and -22.5 ps. The
layout of record is that of trial m5, rebuilt in the working build from
the settings of commit 62bc49c. Two builds at four
threads gave the same final DEF, md5 544dd0ccf7fb3b0e4f36b311e4b1eb49.
The grade misses its setup goal at SS and the macro halves floor after
three attempts (section 5), and every other figure closes.


1 Release 1.7's flow at the grade
=================================

Trial t1 ran release 1.7's flow (commit 55d1dbb) at the grade's
constraints with no trial file, the placer keeping none of its repair.
It placed at WNS -120.4 ps at SS and ended the ECO at -23.4 ps, with
+8.8 ps of hold at FF, 5,028.7 um2 and the regions at 69.9 / 62.8 /
64.4 / 68.1 / 66.4 % (west strip, channels, band, north-east,
south-east). Its worst tree pin read 53.6 ps in the flow, over the
50 ps aim. The worst path was the read half of row pair 0's vertical
table into that row pair's read registers (``g_pair[0].held[165]``).

The table's figures on that path are those of t1's ECO end
(``7_eco``). The write half kept +65.8 ps through a slow write-data pin.
A
``ram_data`` register's QN drove an INVx1 with 20.1 fF of wire to
``wd_in[21]``, which took 108.7 ps with a slew of 197.6 ps at the macro
pin. On the read side the macro clock pin arrived at 264.3 ps and its
read registers' capture at 264.1 ps, so the read half had no lead to
share.


2 The scan regrouping and the fill FIFO
=======================================

Trial t1's clock tree netlist was not equivalent to the RTL, at the
fill FIFO's ``fill_ack``, ``fill_cleared``, ``fill_ready``,
``fill_request`` and ``fill_stop``, while its placement netlist was. This is
the build of run 042 whose workload failed (``fill_ready`` never rose
after reset). The regrouping by clock leaf moved a slew buffer at the
tail of chain 1 (``load_slew23690`` on ``u_flush_sync.q``) that also
fed the FIFO's flush logic, so the control registers took the
acknowledge instead of the synchronized flush.

The regrouping now keeps a chain's tail pin below the first net that
also feeds logic (commit ae713b5, design review L10). Trial t1's clock
tree stage, run again with the fixed script, proved equivalent, with 688
hold buffers against 690 and WNS -56.5 ps against -57.6 ps at that
stage. Both recorded sign-off runs of the layout of record passed the
equivalence check (section 7).


3 The placer's repair under limit boxes
=======================================

Run 039 had found that a limit box over the whole middle band stops
the placer's timing repair. Kept at the grade, the repair failed the
same way in trial p1 (band box with no gap)::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 0.000 um^2 (+0.00%)
    [ERROR RSZ-0022] no buffers found.

A gap of one site at the band's east end (0.054 um, trial p6) failed
too, as did a whole band box at 76 % (p3). A whole band box with no
limits on the east region worked (p7). The limits alone, with no
placement at all, showed the rule. With the channels at 70 %, the west
strip, the whole band, the north-east and the south-east the port
buffering failed. It worked without the channel limits, with the
band's box 0.5 um short of the east end, or with the strip's box 0.3 um
short of its top. The repair takes a buffer only where one fits on rows
outside every placement blockage, partial ones included, and limits
that cover every row leave it none (design review L8).

The band's box keeps the east gap of 15 um that run 039 had found to
work, now with this reason in the settings, and the placer keeps the
repair of its later passes again (``place_keep_resize`` 0.2). Trial a4
placed so at WNS -63.7 ps.


4 The area of the kept repair
=============================

Kept, the repair added 296.7 um2 at placement in trial b2 against t1.
By cell type the change was as below.

=================================  =====  ===========
Cells                              Count  Area, um2
=================================  =====  ===========
CKINVDCx16_ASAP7_75t_R, new        515    +225.3
INV of every other kind                   +89.7
BUF                                       -15.6
=================================  =====  ===========

CKINVDCx16 is an RVT clock inverter of 0.44 um2, which the repair took
as a data inverter. The placement's don't-use list barred RVT buffers
and inverters by the patterns ``BUF*`` and ``INV*``, which its name
escapes. Trial g1 added ``CKINVDC*`` to the list and also took the
channels' placement limit from 76 % back to 70 %, and its placer's own
report read::

    [INFO GPL-1013] Total timing-driven delta area: 189.29 (+4.68%)

against 335.51 um2 (+8.29 %) in trial c1, and all rows were placed at
64.7 % against 67.2 %. The fall comes from both changes together
(design review L9). The layout of record's placement added 186.03 um2
(+4.60 %).


5 Three attempts at setup
=========================

Attempt 1 took the placement's repair at its causes (trials c and g):
the repair kept, the coefficient macros' inputs held to 60 ps of slew,
the macros timed at placement with their lead, the placed setup
repaired to 0 ps, the gated first nets split (DR89), and in g the RVT
clock inverters barred with the channels at 70 %. Attempt 2 gave the
vertical table's lead more reach (trials k and l): the macro's other
write registers on the worst one's clock net moving with it, taps up
to three nets above the inverter, screening with the largest buffer
beside the tap, BUFx8 and BUFx12f leads, and in l 35 ps of the read
half's later repair counted at the tree. A probe on k1's tree
(``runs/043/lead_probe.tcl``, output in ``runs/043/lead_taps_k1.txt``)
found that ``clknet_2_2__f_clk_core`` (driver at 138.4, 59.4 um) with a
BUFx12f halfway gave a lead of 118 ps, write +0.4 and read -0.7 ps at
slews of 42.8 and 27.1 ps, a tap that the screening at the middle size
had dropped. Attempt 3 balanced the lead with the read gain and a
second lead buffer in front of the first (trials m and n), with the
placement's repair after the read copies and the west strip and
north-east held lower while placed.

The trials are listed below. Placed WNS is at SS on the placement's
estimate. Setup at SS, hold at FF, area and the final regions (west
strip, channels, band, north-east, south-east, percent of rows) are
the flow's at the ECO's end.

=====  ==================================  ======  ======  =====  =======  =====  =====  =====  =====  =====
Trial  Change                              Placed  Setup   Hold   Area     Strip  Chan.  Band   NE     SE
                                           WNS     ps      ps     um2
=====  ==================================  ======  ======  =====  =======  =====  =====  =====  =====  =====
t1     release 1.7's flow                  -120.4  -23.4   8.8    5,028.7  69.9   62.8   64.4   68.1   66.4
a4     repair kept, channels 76 %          -63.7   -3.0    8.3    5,288.1  70.5   67.3   70.0   69.9   68.3
c1     a4, driver slew, placement lead     -7.9    +12.5   8.6    5,334.9  70.5   67.4   71.5   70.0   68.5
       and repair, first nets split
c2     c1, seed 2                          -28.8   +15.4   8.6    5,343.1  71.4   67.7   71.5   69.9   68.1
g1     c1, channels 70 %, CKINVDC barred   -56.6   -3.5    9.0    5,143.1  70.8   62.6   66.5   69.7   68.6
g2     g1, seed 2                          -53.5   -18.2   8.8    5,138.8  71.6   62.2   66.1   70.7   67.8
k1     g1, lead reach, ECO hold 8 ps       -56.6   -6.9    7.9    5,130.8  70.6   62.5   66.4   69.5   68.5
l1     k1, read gain 35 ps                 -56.6   +16.2   7.8    5,133.8  70.7   62.5   66.4   69.4   68.5
l2     l1, seed 2                          -53.5   -22.5   8.1    5,124.3  71.2   62.3   65.9   70.3   67.7
n2     l1, second lead buffer              -56.6   +10.2   8.2    5,134.1  70.7   62.6   66.4   69.6   68.5
m2     repair after the read copies,       -22.5   -44.0   8.1    5,139.1  69.5   63.1   66.4   70.3   68.5
       west strip 66 %
n1     m2, second lead buffer, ECO         -22.5   -14.6   8.2    5,136.3  69.5   63.1   66.4   70.2   68.5
       hold 8 ps, five ECO rounds,
       lead tuning
m5     n1's tree settings, north-east      -7.3    -1.1    9.0    5,148.1  69.4   63.4   66.9   70.0   68.4
       66 %, ECO hold 12 ps
m6     m5, driver slew 40 ps               -12.3   +4.7    9.0    5,220.6  69.9   63.6   68.9   70.1   69.1
=====  ==================================  ======  ======  =====  =======  =====  =====  =====  =====  =====

Trials m2 and n2 stopped in the ECO on clock pins over their slew limit
(67.7 and 73.7 ps), so their final figures are those at the stop. Trial
n1 ran with an ECO hold margin of 8 ps, five ECO rounds and a setting of
the lead's tuning that the flow has since dropped. Trial m5 keeps n1's
clock tree settings, places the north-east at 66 % and runs the ECO at
the hold margin of 12 ps, so the two differ in more than the north-east.
Sign-off's timing group read trial g1 at -0.2 ps of setup at SS and
+8.5 ps of hold at FF, and trial l1 at::

    figures: period_ns=0.832 setup_slack_ns=0.021769 hold_slack_ns=0.005227 ...

Trial l1 is the only layout that met the setup goal at sign-off
(+21.8 ps), with its vertical table at 23.3 / 20.3 ps (write / read) in
the flow (``runs/043/vertical_halves_l1.txt``). It ended with the west
strip at 70.7 %, over its budget, and with an ECO hold margin of 8 ps,
under which sign-off read +5.2 ps of hold at FF, 0.2 ps over the goal.
Its second seed (l2) ended at -22.5 ps, with a final DEF equal to k2's
byte for byte, so the read gain made no difference on seed 2. Trial m5
is the only one with every region within 70 % and the placement within
5 % of the period, so it is the layout of record. Trial m6 gained
5.8 ps of setup for 72.5 um2 and took the north-east to 70.1 %.

Between the tree and the ECO's end the vertical table's halves moved
as below, in ps (write / read). The tree's figures are the lead step's
estimate, before the read gain is counted.

=====  ==========================  ==============  ==============
Trial  Lead at the tree            Tree, estimate  ECO end, flow
=====  ==========================  ==============  ==============
l1     106.5 ps, BUFx8             +15.2 / -14.1   +23.3 / +20.3
m5     75.0 ps, BUFx12f            +17.0 / -18.4   +68.3 / -1.1
=====  ==========================  ==============  ==============

The ECO's end figures come from ``runs/043/vertical_halves_l1.txt`` and
``runs/043/vertical_halves_record.txt``, written by
``runs/043/macro_paths.tcl`` on the final layouts of l1 and of record.

The two halves sum to about 45 to 70 ps after the ECO, and the lead
divides that sum at the tree on estimates that the later setup repairs
and the ECO's clock cell resizes move by 20 to 50 ps. In l1 the read
half gained 34 ps (-14.1 to +20.3 ps) and the write half 8 ps after
the tree. In g1 the read half went from -44.6 ps at the tree to
-3.5 ps at the ECO's end, a gain of 41 ps. In m5 the
read half gained 17 ps and the write half 51 ps. The lead is not set
again after those repairs (DR94), so the balance of one build does not
carry to the next placement or seed, and setup at SS at 0.832 ns and
the macro halves floor stay listed with the layout of record's figures.


6 Hold margin
=============

``scripts/hold_drift.tcl`` and ``hold_drift.py`` compare the flow's
hold at FF of each end within 10 ps of its bar with sign-off's on the
same layout. The drift is listed below in ps.

======================================  ====  ======  =======
Layout                                  Ends  Median  Most
======================================  ====  ======  =======
Release 1.7 (1.05 GHz parasitics)       30    +0.21   +0.77
Trial g1                                40    +0.33   +0.87
Trial l1                                150   +0.51   +4.08
Layout of record (0.832 ns)             42    +0.33   +0.63
======================================  ====  ======  =======

On trial l1 the script gave (``runs/043/hold_drift_l1.txt``)::

    ends within 10.0 ps at sign-off: 150
    drift flow - sign-off, ps: median +0.51, most +4.08, least -1.19
       +4.08  flow   9.31  sign-off   5.23  u_sampler.u_gather_crossbar.window[141]$_DFF_P_/SI

The most on trial l1 is the scan link into
``u_gather_crossbar.window[141]``, whose data sign-off reads 2.6 ps
faster and whose capture 1.5 ps later, through
``clkbuf_2_1_0__07024_`` behind the gated first net
``clknet_0__07024_``, which l1 did not split. The ECO's hold margin
stays 12 ps: the goal of 5 ps, run 039's 5.3 ps of drift and the
1.4 ps of the last round's rerouting. Trial l1's 8 ps gave +5.2 ps at
sign-off.

On the layout of record, at 0.832 ns in the functional mode, the script
gave (``runs/043/hold_drift_record.txt``)::

    ends within 10.0 ps at sign-off: 42
    drift flow - sign-off, ps: median +0.33, most +0.63, least +0.02
       +0.63  flow  10.57  sign-off   9.94  u_sampler.g_pair[0].u_vertical_filter.sum[107]$_DFF_P_/SI

Its five largest drifts are all scan links in row pair 0's vertical
filter, and none comes near the margin.


7 Layout of record
==================

The layout of record places 37 far load groups of 23 gated first nets
on drivers of their own, of 45 splits in all. Its regions by stage are
listed below, in percent of their rows.

==============  =========  ======  =====
Region          Rows, um2  Placed  Final
==============  =========  ======  =====
West strip      1,146.9    65.2    69.4
Channels (8)    1,324.5    60.3    63.4
Middle band     2,600.3    65.1    66.9
North-east      1,376.0    66.9    70.0
South-east      1,380.8    67.0    68.4
All             7,828.5    65.0    67.5
==============  =========  ======  =====

The flow's figures by stage are listed below, setup at SS and hold at
FF in ps.

===========================  ======  =====  ========  =======
Stage                        Setup   Hold   Cells     Area um2
===========================  ======  =====  ========  =======
Placement                    -7.3    -      -         -
Clock tree                   -15.0   +8.0   31,360    5,120.5
Global route, repaired       -18.7   +4.6   31,492    5,131.3
Detailed route               -3.3    -4.4   31,492    5,131.3
ECO, three rounds            -1.1    +9.0   31,799    5,148.1
===========================  ======  =====  ========  =======

The router ended with no violation and the finishing stage with no
rule marker. The ECO's last line on the tree and its leakage recovery
read::

    eco: leakage recovery, setup -1.1 -> -1.1 ps at SS, hold 15.5 -> 21.6 ps at SS, 9.0 -> 9.0 ps at FF, 350 batches undone
    eco: worst clock tree pin 44.9 ps at SS, over the ECO's aim of 42.5 ps

The worst path at the ECO's end is the vertical table's read::

    u_sampler.u_coefficient_store.g_pair[0].held[93]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL) 1022.41 1023.53   -1.12 (VIOLATED)

After the recovery of rounds 1, 2 and 3 the north-east stayed 1.8, 1.4
and 1.1 um2 over its budget, and it ends at 70.0 %.

Sign-off's timing, power and drop groups of the grade's configuration
(``signoff run signoff/chroma_sampler_2lane_1200.toml --only
timing,power,ir``) ran on trial m5's build, whose final DEF is the
layout of record's, and gave::

    PASS  slack        36 of 36 items passed, 133 s
    PASS  ir           2 of 2 items passed, 374 s
    figures: power_mw=113.46 period_ns=0.832 setup_slack_ns=0.003714 hold_slack_ns=0.00878 ...
    SIGNOFF PARTIAL chroma_sampler_2lane_1200 (not signed off): 10 passed; not run: lock, ...

Its worst setup path at SS runs from the vertical table's ``rd_out[13]``
to ``held[93]``, the macro halves check's worst half. The drop read
0.893 % (6.25 mV) on ``VDD`` at ``rebuffer2419`` (9.99, 4.59 um) and
0.925 % (6.47 mV) on ``VSS`` at ``clkbuf_leaf_5__07020_`` (200.99,
102.06 um).

The layout of record was then recorded in both configurations, with
``make signoff LEVEL=chroma_sampler_2lane RECORD=1`` and the same with
``GRADE=1200``, with the views of 144fa45 committed. The runs gave::

    SIGNOFF PASS chroma_sampler_2lane: 29 passed; not applicable: frozen, antenna, levels, faults, record

    FAIL  goals        7 of 8 items passed, 0 s
            fail setup_slack_func_SS_ns: 0.003714 (at least 0.02)
    SIGNOFF FAIL chroma_sampler_2lane_1200 (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, levels, faults, record

Both runs passed sign-off's rebuilt check of the committed views, DRC,
LVS, equivalence and the gate-level and RTL simulations, and wrote
their figures to ``runs/signoff.csv``. The project's own checks passed
7 of 8 in each run. The macro halves check failed in both with the same
figure, since it reads the layout at 0.832 ns::

    macro_halves: FAIL, 1 misses: u_sampler.u_coefficient_store.g_pair[0].u_vertical.u_ram read -0.5 ps; worst half -0.5 ps at u_sampler.u_coefficient_store.g_pair[0].u_vertical.u_ram (floor 20 ps)

The read half misses on three ends of ``rd_out[13]``, and the next end
keeps +9.5 ps. The table's write half keeps +70.1 ps. The halves of
lane 0's tables keep 64.7 and 31.6 ps and those of lane 1's 53.9 and
34.1 ps, and every texel half keeps 30.1 ps or more, the least at bank
0's write on its chip enable.

The clock tree check read its worst pin at 45.3 ps at SS, within the
50 ps aim, and the SLVT check 14.26 % of 31,799 standard cells. The
drop of both runs, broken down by ``make ir-report`` into
``runs/043/drop_1050.txt`` and ``runs/043/drop_1200.txt``, is listed
below.

=======================================  ===============  ===============
Figure                                   1.05 GHz         1.2 GHz
=======================================  ===============  ===============
Power at the workload (TT)               99.7 mW          113.5 mW
``VDD``, worst at ``rebuffer2419``       0.79 %, 5.52 mV  0.89 %, 6.25 mV
``VSS``, worst at                        0.81 %, 5.70 mV  0.92 %, 6.47 mV
``clkbuf_leaf_5__07020_``
Current a rail, mean a pad               142.5, 17.81 mA  162.1, 20.26 mA
Most loaded ``VDD`` pad (46.01, 42.91)   24.89 mA         28.29 mA
Most loaded ``VSS`` pad (170.99, 67.91)  25.45 mA         28.94 mA
=======================================  ===============  ===============

The layout of record is compared below with release 1.7's layout at the
grade's constraints (run 042).

=================================  =====================  =====================
Figure at 0.832 ns                 Release 1.7 (run 042)  Layout of record
=================================  =====================  =====================
Setup at SS, func, sign-off        -85.4 ps               +3.7 ps
Hold at FF, both modes, sign-off   +9.0 ps                +8.8 ps
Worst macro half                   -31.6 ps               -0.5 ps (check)
Vertical table, write / read       +72.0 / -31.6 ps       +70.1 / -0.5 ps (check),
                                                          +68.3 / -1.1 ps (flow)
Worst clock tree pin at SS         -                      44.9 ps (flow),
                                                          45.3 ps (check)
Drop, VDD / VSS                    1.01 / 1.01 %          0.89 / 0.92 %
Power at the workload (TT)         113.07 mW              113.46 mW
Placed WNS at SS                   -118.5 ps (run 039)    -7.3 ps
Regions, final                     69.0 / 63.1 / 65.3 /   69.4 / 63.4 / 66.9 /
                                   67.7 / 65.5 %          70.0 / 68.4 %
Cell area                          5,025.6 um2            5,148.1 um2 (flow)
SLVT share                         5.72 %                 14.26 % (flow 14.3 %)
=================================  =====================  =====================


8 Four-lane layout
==================

With the final flow code, the files of commit 62bc49c, the four-lane
layout was built from scratch in a build folder of its own by ``make
layout`` at the default threads. Its final DEF has md5
54b32a31a8fa05ce3e5cdde41d480198, that of release 1.6. An earlier build
during the closure, with the code of 7c4b041's placement changes, gave
the same md5.


9 Not run / open
================

* Setup at SS at 0.832 ns (+3.7 ps against +20 ps) and the macro
  halves floor (the vertical table's read half, -0.5 ps against
  20 ps) are missed after three attempts and stay listed with these
  figures. A lead that is set again after the last repair is not built.
* Sign-off ran only its timing groups on trials g1 and l1, and its
  timing, power and drop groups on m5. The layout of record ran every group and the own checks in the
  recorded runs of both configurations, where the 1.2 GHz goals and the
  macro halves check failed and everything else passed.
* Trial l1's setup and hold are sign-off's, and the other trials'
  figures are the flow's.
* The hold drift of the layout of record was measured in the
  functional mode at 0.832 ns alone. The margin stays sized for the
  larger drifts of run 039 and trial l1.
* The split of the gated first nets has no fanout bound, and the
  four-lane block does not split its first nets.
* No step of the flow checks that the placement limits leave a row
  free for the placer's repair.
* The north-east ends at 70.0 %, at its budget.
* Each trial ran the whole layout, since a trial takes about ten
  minutes; the trials were judged from their placement and tree
  figures and their ends, and their global routes' overflow is in their
  logs but not in the table above.
* A size-only tuning of the vertical table's lead buffers in the ECO,
  on trial m5's finished layout, found no size that raised the worse
  half, and five ECO rounds instead of three changed no figure; neither
  is in the flow.
* Figures of power and drop are estimates, since the macros have only
  the stated power.
