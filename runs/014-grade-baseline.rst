.. ----------------------------------------------------------------------
.. 014-grade-baseline.rst  the 1.2 GHz grade on release 1.1
.. ----------------------------------------------------------------------

##################################################
Run 014: the 1.2 GHz grade read on release 1.1
##################################################

This run set up the 1.2 GHz speed grade and read the release 1.1 layout
against it, without changing the layout. It ran in the working build
with the scripts and configurations of commit 79b4daf, and the drop
reports with the per-pad currents of commit 8c5abfa. The layout was
rebuilt from a fresh clone with the constraints that now take the core
period from the grade, and its DEF was byte for byte that of release 1.1
(md5 ca3cd138e9f09e627528f1d232d373d2). Every committed view of the
1.05 GHz grade rebuilt unchanged, and ``make views GRADE=1200`` wrote
the grade's constraints and timing models into ``views/1200``.


1 Testbench at both periods
===========================

``signoff run --only design,bench`` passed in both configurations, each
with its own output folder::

    chroma_sampler_1200   PASS  design  14 of 14 items passed
                          PASS  bench   16 of 16 items passed
                          figures: bench_gpixels_per_s=4.657 bench_latency_cycles=12
    chroma_sampler        PASS  design  14 of 14 items passed
                          PASS  bench   16 of 16 items passed
                          figures: bench_gpixels_per_s=4.07 bench_latency_cycles=12

A scratch configuration with ``clk_core`` at 0.833 ns failed all 12 runs
at time 0, as it should::

    fail run/test=traffic,seed=1: BENCH FAIL core period 0.8330 ns has a
         half period that is not a whole picosecond (core edge 0, 0.000 ns)

A scratch copy of the bench with the old core minimum of 16 cycles also
passed all 12 runs at 0.832 ns. The round trip misses 16 cycles by
0.01 ns only where each synchronizer takes its extra edge of
resolution, which a simulation without metastability never does, so the
bench cannot show that case. The minimum of 17 cycles rests on the
count of specification section 7.3, and the bench holds every reset at
it.


2 Timing at 0.832 ns
====================

Sign-off's timing groups on the release 1.1 layout gave (own output
folder, ``--only slack,clocks,sdc,constrained,electrical``)::

    PASS  electrical   13 of 13 items passed
    FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.043861 ns (at least 0), g_lane[0].u_color_matrix.sum[55]$_DFF_P_/QN
               to g_lane[0].u_color_matrix.channel[24]$_DFF_P_/D; 819 of 16629 endpoints miss,
               by 12.14 ns in all
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    figures: period_ns=0.832 setup_slack_ns=-0.043861 hold_slack_ns=0.0067

Setup passes at TT (+25.1 ps) and FF (+38.1 ps), both on the vertical
table read of row pair 0. Hold is as at release 1.1 (+9.1 ps at SS,
+6.7 ps at FF), and so are the shift mode, the port-register offsets
(15.3 ps against 41.6 ps) and the clock slew. The crossings and reset
pins, now bounded by 0.832 ns in both modes, keep 335 ps or more.

``make paths GRADE=1200`` sums up every class on sign-off's parasitics
(``runs/014/paths_1200_func_SS.txt``, and ``paths_1050_func_SS.txt`` for
release 1.1 at 0.952 ns). The router's timer reads the worst path
4.7 ps worse than sign-off.

=====================================  =========  ==========  ==========  ============
Class at SS                            0.952 ns   0.832 ns    TNS, ps     Failing ends
=====================================  =========  ==========  ==========  ============
Vertical pass, S5 and S6               +78.2      -41.8       -6,524      434
Lanes, S7 and S8                       +77.6      -42.4       -2,720      168
Matrix, S9 and S10                     +71.4      -48.6       -3,715      235
Coefficient reads (out of macro)       +53.0      -7.0        -12.5       2
Texel address (into macro)             +87.4      +27.4       0           0
Fill side                              +146.5     +26.5       0           0
Decode, request port                   +190.7     +70.7       0           0
All                                    +53.0      -48.6       -12,971     839
=====================================  =========  ==========  ==========  ============

At FF every setup class passes (worst +35.3 ps, the vertical table
read), and hold keeps +7.1 ps on functional and +6.6 ps on shift paths.
The two halves of the vertical table macros at SS are listed below.

==============================  ===========  ==========
Macro                           Write half   Read half
==============================  ===========  ==========
g_pair[0].u_vertical            +76.1 ps     -7.0 ps
g_pair[1].u_vertical            +86.2 ps     +0.1 ps
g_lane[2].u_horizontal          +99.6 ps     +12.3 ps
==============================  ===========  ==========

The worst paths were read in full on the same parasitics. The matrix's
ends in the carry chain of its final sum, nine ``MAJx2`` cells in LVT of
about 31 ps each. The lanes' is a ripple chain of thirteen full-adder
carries, nearly all LVT. The vertical pass's starts at the coefficient
register ``g_pair[0].held[21]``, whose output takes 114 ps into its
fan-out, and runs through eight full adders of the product compression.
On each path the launching clock arrives 30 to 40 ps after the capturing
one under the 5 % derate, and the common part of the tree returns 10 to
21 ps of it.


3 Duty-cycle distortion of the tree
===================================

The clock tree check now writes the latency of the falling source edge
less that of the rising edge at every ``clk_core`` sink, and the share
of each macro's wrapper inverter (``make checks``, files
``func_CORNER_duty.txt``). On the release 1.1 layout it gave::

    SS  macro 16.1 to 21.3 ps (mean 18.8)  flop 11.0 to 25.6 (15.6)  inverter 2.3 to 4.3 (3.4)
    TT  macro 10.3 to 12.7 ps (mean 11.4)  flop  7.6 to 12.9  (9.2)  inverter 1.4 to 3.6 (2.5)
    FF  macro  6.5 to  8.9 ps (mean  7.6)  flop  4.4 to  7.7  (5.8)  inverter 1.1 to 3.3 (2.1)

The timer propagates both edges with their own delays, so this
distortion is inside every half-cycle slack already. The allowance keeps
the source's 5 % and, for the tree, the wrapper inverter's share, the
one odd stage under an N and P skew that the kit's corners leave out:
41.6 + 4.3 = 45.9 ps at 0.832 ns, so the grade keeps 48 ps
(specification 6.3). At 0.952 ns the same count gives 51.9 ps, 3.9 ps
above release 1.1's 48 ps, which its 57.3 ps of slack covers.


4 Power and drop at 1.2 GHz
===========================

Sign-off's power and drop groups (``--only power,ir``, own output
folder) read 136.71 mW with the macro power of the grade's limits, and a
worst drop of 0.997 % (6.98 mV). ``make ir-report GRADE=1200`` splits it
by rail (``runs/014/drop_1200.txt`` and the maps beside it)::

    VDD: worst 6.70 mV (0.96%); worst macro u_coefficient_store.g_lane[0].u_horizontal.u_ram 5.43 mV
    VSS: worst 6.98 mV (1.00%); worst macro u_texel_store.g_bank[4].u_lo.u_ram 6.98 mV

==========  ============  ============
Group       0.952 ns      0.832 ns
==========  ============  ============
Macros      95.1 mW       108.5 mW
Logic       12.0 mW       13.4 mW
Registers   8.5 mW        9.6 mW
Clock       4.7 mW        5.3 mW
Total       120.2 mW      136.7 mW
Drop, VDD   0.84 %        0.96 %
Drop, VSS   0.88 %        1.00 %
==========  ============  ============

The ``ir`` check passed (the 2 % limit). The goal of 1.0 % per rail was
not run, because ``--only`` left the goals out, and ``VSS`` sits
0.02 mV under it.

The report now also gives the current that each pad feeds, from the
current files at the M9 node of each feed point. The pads add up to the
rail current (195.3 mA at 0.832 ns, 171.8 mA on release 1.1's own drop
files), and they are far from equal::

    1.2 GHz   VDD: mean 19.53 mA, most 23.83 mA at (171.87, 86.02), least 14.32 mA
              VSS: mean 16.28 mA, most 19.04 mA at (47.00, 11.02), least 13.59 mA
    1.05 GHz  VDD: mean 17.18 mA, most 20.94 mA at (171.87, 86.02), least 12.64 mA
              VSS: mean 14.31 mA, most 16.74 mA at (47.00, 11.02), least 11.97 mA

The texture unit's 7 mV therefore allows 0.33 ohm to each ``VDD`` pad and
0.42 ohm to each ``VSS`` pad at 1.05 GHz, and 0.29 and 0.37 ohm at
1.2 GHz, not the 0.41 and 0.49 ohm that release 1.1's notes gave from the
mean current (design review DR47). ``runs/014/drop_1050.txt`` and
``drop_1200.txt`` list every pad. With the ``VDD`` feed points moved
0.3 um off their straps the report stops (``no M9 node on the strap of
the feed point (14.551, 36.02)``), as it should.


5 Against the plan
==================

The plan's estimates and this run's figures are given below.

===================================  ==================  ==================
Item                                 Plan                Run 014
===================================  ==================  ==================
Full-cycle multiplier stages         about -45 ps        -41.8 to -48.6 ps
Vertical table read                  about -7 ps         -7.0 ps
Texel address paths                  about +27 ps        +27.4 ps
Power at TT                          about 137.5 mW      136.7 mW
Drop, VDD and VSS                    0.96 %, 1.00 %      0.96 %, 1.00 %
Workload                             about 4.6 Gpixel/s  4.657 Gpixel/s
===================================  ==================  ==================


6 Closure plan
==============

The levers, in order, and the classes they take:

* SLVT swaps on the failing cones of the vertical pass, the lanes and
  the matrix (837 endpoints, 49 ps at most), first on the carry chains,
  with the fan-out of the loaded coefficient registers split by sizing
  or a buffer. The Vt flavors share
  footprints, so no area is spent, and 7.7 % of the 32 % cap is used.
  The swaps add leakage, and the drop on ``VSS`` has no room left, so the
  grid's macro path from M4 to M6 (DR31) must gain margin first or with
  them.
* A larger clock lead at the two vertical table macros, 10 to 20 ps
  taken from their write half (76.1 and 86.2 ps), for the coefficient
  reads, within the 60 ps slew limit of the tree.
* Placement of the stage registers along the west-to-east flow for the
  transport into the vertical pass and the lanes.
* Sizing for what remains, within about 79 um2 of the middle band and
  56 um2 of the east region (68.5 % and 69.1 % against 70 %).


7 Whole sign-off of both configurations
=======================================

Both configurations were then run whole in the working build, on the
same layout, with commit 4772290. The 1.05 GHz configuration passed as
release 1.1 did, with the changed bench and the shared settings file::

    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS chroma_sampler: 30 passed; not applicable: frozen, antenna, levels, faults

The 1.2 GHz configuration failed on setup at SS alone, and on its record,
which had no row yet::

    FAIL  slack        35 of 36 items passed
    ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for chroma_sampler_1200
    SIGNOFF FAIL chroma_sampler_1200 (not signed off): 28 passed; failed: slack, record

A second whole run with ``--record`` wrote the grade's 15 figures into
``runs/signoff.csv`` (setup -0.043861 ns, power 136.71 mW, max delays
0.832 ns), and the setup miss now stands in ``signoff/pending`` with its
figure, so a whole run of the grade ends SIGNOFF OPEN until the grade is
closed. Coverage and mutants of the changed bench passed in both runs
and in CI. The bench at 16 core cycles could not show the reset hazard
(section 1).
