.. ----------------------------------------------------------------------
.. 025-revision-b-record.rst  revision B recorded in both grades
.. ----------------------------------------------------------------------

###############################################
Run 025: revision B recorded in both grades
###############################################

The working build of commit 15e7825 held layout t7 of run 024 (final
DEF md5 bfd443acb0d00431294804d728eb7725, that of t6) and its views,
committed in 0bd817a. ``make signoff RECORD=1 GRADE=1200`` and then
``make signoff RECORD=1`` ran at 8 threads and wrote their figures into
``runs/signoff.csv`` (commit 53f68aa)::

    SIGNOFF PASS chroma_sampler_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS chroma_sampler: 29 passed; not applicable: frozen, antenna, levels, faults, record

The record check has nothing to compare in a run that writes the
record. The own checks passed 7 of 7 in each grade, the floorplan check
of the final layout among them::

    floorplan: pass, build/layout/final.def meets the floorplan and scan targets; 36 spare clusters of
      14 cells and 8 channel sets of 3, reach 18.9 um in the band and 21.5 um in the east (limit 22.0),
      30.1 um in the channels with their sets
    clock_tree: pass, worst clock slew 51.7 ps (func SS), port registers within 18.3 ps of the mean
      (func SS), clk_core skew 38.1 ps and latency 287.3 ps at SS, clk_fill skew 7.8 ps and latency
      139.1 ps at SS; 6 of 6 cases pass, parasitics extracted
    scan_shift: pass, 16 chains of 457 to 580 flops, 11267 bits shifted out at 100 MHz, every bit with
      the chain's length and polarity

The spare clusters are framed in red on the final layout in
``runs/025/spares.png``: two rows of eight in the middle band, five rows
of four in the east, and a set at the die-edge end of each texel
channel.


1 Figures
=========

The figures of both grades are listed below beside release 1.3's (run
022). Slack is sign-off's at SS unless a corner is named.

==================================  ================  ================  ================  ================
Figure                              Release 1.3,      Release 1.4,      Release 1.3,      Release 1.4,
                                    1.05 GHz          1.05 GHz          1.2 GHz           1.2 GHz
==================================  ================  ================  ================  ================
Setup, func                         +77.8 ps          +70.5 ps          +18.1 ps          +15.5 ps
Hold at SS, FF                      +15.0, +5.1 ps    +10.3, +6.4 ps    +15.0, +5.1 ps    +10.3, +6.4 ps
Setup, shift                        +465 ps           +431 ps           +345 ps           +311 ps
Static drop, VDD / VSS              0.86 / 0.79 %     0.73 / 0.78 %     0.98 / 0.90 %     0.84 / 0.88 %
Power at TT, workload               120.7 mW          120.8 mW          137.2 mW          137.3 mW
Leakage at TT                       -                 3.05 mW           -                 3.05 mW
Cells, cell area                    52,951,           53,066,           same layout       same layout
                                    8,324.5 um2       8,333.1 um2
Regions (channels, band, east)      24.9 / 69.9 /     24.7 / 69.9 /     same layout       same layout
                                    69.1 %            69.3 %
SLVT share                          25.4 %            28.3 %            same layout       same layout
Worst clock slew, SS, every pin     51.7 ps           51.7 ps           same layout       same layout
Port registers from the mean        17.6 ps           18.3 ps           same layout       same layout
Spare cells                         none              528 in 44         same layout       same layout
Sustained cosited 8K rate           4.07 Gpixel/s     4.07 Gpixel/s     4.657 Gpixel/s    4.657 Gpixel/s
==================================  ================  ================  ================  ================

The worst setup path in both grades is the read of row pair 0's
vertical table, ``u_coefficient_store.g_pair[0].u_vertical.u_ram/rd_out[2]``
into ``u_coefficient_store.g_pair[0].held[162]/D``. The worst hold path
at SS and FF is the shift path from
``u_request_decoder.payload[0][20]`` into the SI pin of
``g_pair[0].u_vertical_filter.column[37]``. The request and fill port
paths keep more than that at FF. The worst drop pins are
``macro_clock_lead_buffer_6`` at the north edge on ``VDD`` and bank 4's
west texel macro on ``VSS``. DRC found no judged marker and LVS passed
in both grades.

Setup at 1.2 GHz is 2.6 ps below release 1.3's, against the release
bar of +10 ps. Hold at SS is 4.7 ps lower and hold at FF 1.3 ps higher,
and the worst hold path at FF is now a shift path, where release 1.3's
was at the request port. The SLVT share rose
by 2.9 points with the threshold swaps of the new layout and stays
under the 30 % cap of the flow and the 32 % limit. The spares add
about 0.3 uW of leakage at TT (the mean of the Liberty leakage states of
their 528 cells, 306 nW), against 3.05 mW of the block's leakage, and
power at TT rose by 0.1 mW in both grades with the new layout.


The macro halves at 0.832 ns on sign-off's parasitics (``make paths
GRADE=1200``, ``runs/025/paths_1200_func_SS.txt``) are listed below for
the coefficient tables.

==================  ===========  ==========
Table               Write half   Read half
==================  ===========  ==========
Row pair 0          18.0 ps      13.6 ps
Row pair 1          41.8 ps      36.3 ps
Lane 0              102.3 ps     53.1 ps
Lane 1              87.7 ps      46.6 ps
Lane 2              73.1 ps      29.7 ps
Lane 3              63.2 ps      19.7 ps
==================  ===========  ==========

Release 1.3 kept 34.7 / 31.3 ps at row pair 0. Row pair 0's two halves
now sum to 31.6 ps, so no lead could give its write half the plan's
60 ps, and the read half keeps 13.6 ps on the path report's timer
(15.5 ps at sign-off) against its 10 ps bar (DR49). The texel macros
keep 23.5 ps or more on either half.


2 Checks seen to fail
=====================

The two checks that revision B added after the review were each run
once on a bad input. The floorplan check, on a copy of the final DEF
without its 72 spare flip-flops and with the stage set to final::

    FAIL: spare clusters hold {12} cells, planned 14 on the final layout

and on the unchanged copy it passed. The ECO stage, on a copy of the
finished database with the band's budget set to 69.5 % and no cell
allowed to shrink by a trial settings file, ended with::

    FAIL: the middle_band ends at 70.15 %, over its budget of 69.5 %

Both probes ran outside the build of record and changed nothing in it.


3 Open
======

The worst clock tree pin reads 51.7 ps at SS on sign-off's parasitics,
at ``clkbuf_leaf_0__008837_/A``, behind a BUFx24 that is already the
largest size; the flow reads 44.4 ps there. The flow's aim of 50 ps is
missed by 1.7 ps, as in release 1.3, and the limit of 60 ps holds at
every corner (DR53). The write halves of the vertical tables stay below
their 60 ps floor (DR49). The release run from a clean checkout is run
026.
