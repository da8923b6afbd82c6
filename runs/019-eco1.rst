.. ----------------------------------------------------------------------
.. 019-eco1.rst  functional ECO 1 on the release 1.2 layout
.. ----------------------------------------------------------------------

####################################################
Run 019: functional ECO 1 on the release 1.2 layout
####################################################

This run made the clip flag of result bit 31 as an ECO on the routed
release 1.2 database, and read the ECO layout with sign-off's layout,
logic and timing groups in both grades in the working build (output
folders eco1-1050-try and eco1-1200-try). It used the scripts of commit
0bea7bd. Make rebuilt release 1.2's ECO stage first, and its final DEF
had run 018's md5, 02364cd030d5e2424c53500428b2d557. The ECO stage run
twice gave the same DEF (md5 d75d0fea...). The files named below are in
``runs/019``.


1 Tap proof
===========

``make eco-taps`` screened the fan-in of each lane's channel registers,
400 to 423 cells a lane, over 4,096 patterns and proved 34 candidates
with the SMT solver in under 10 s (``taps.tsv``)::

    eco_taps: 12 of 24 strict compares and 12 of 12 channel clips have a proved net
    eco_taps: no net for lane 0 above[0], lane 0 above[1], ..., lane 3 above[2]
    eco_taps: pass, every channel of the 4 lanes has a proved net for its clip or for
              both compares (12 of 24 compares, 12 clips)

No net equals v > clamp high in any lane. Each channel's pass select
(the mux select that loads v) is proved the complement of
v < clamp low or v > clamp high, for every value of the clamp registers.
The proof failed, with a counterexample, on nets given wrongly::

    --prove 0 below[1] _010589_             (lane 0's below[0] net)
    eco_taps: not equal, lane 0 below[1], net _010589_ as its equal: ... value=0
              clamp_low=1 clamp_high=0 below[1]=1 net=0
    --prove 0 clipped[1] _010605_ --complement   (channel 0's select)
    eco_taps: not equal, ... value=1023 clamp_low=1 clamp_high=1023 clipped[1]=0 net=0


2 First attempt: one flag register per lane
===========================================

The plan's form, a NAND3 of the lane's three pass selects at their mean
position and one flag register beside it, missed setup into three of
the four flag registers on the flow's extraction at 0.832 ns
(``attempt1_new_paths.txt``). Lane 3's worst path::

    11   16.1  128.3   68.2 1036.2 v _056182_/Y (AND3x1_ASAP7_75t_SL)      pass select
     1    5.9  109.0   93.1 1129.3 ^ eco1_lane3_clipped/Y (NAND3x1_ASAP7_75t_L)
                            1085.8   data required time
                             -45.7   slack (VIOLATED)

The three channels of a lane lie along the east edge beside their
result pins, 60 to 93 um apart in y, and the selects arrive 40 to 60 ps
before the capture edge. The NAND3's inputs and output crossed half the
lane, and no placement of one register can reach all three in that
time. The RTL patch was changed to hold the clip of each channel in a
register of its own beside its select, with the OR in S11, where it has
a whole cycle.

====  ==================  =================  ==========================
Lane  One register, SS    Three registers,   Flow's extraction, 0.832 ns
                          worst of three
====  ==================  =================  ==========================
0     -1.5 ps             +62.3 ps           routed, before the hold round
1     -2.1 ps             +74.1 ps
2     +14.8 ps            +44.4 ps
3     -45.7 ps            +51.4 ps
====  ==================  =================  ==========================


3 ECO stage
===========

The stage added 36 cells, removed the four ties and 228 fillers, and
filled the rows again with 34 fillers of new names (``eco1_cells.txt``,
which also lists the stitches and the touched nets). The added cells
are marked in ``eco1_cells.png``. Four new scan hops missed the 8 ps
hold margin at FF on the first route and took one HB1xp67 each; after
the second route every new endpoint held the margin
(``new_paths_final.txt``)::

    endpoint                                          hold at FF, first route   after
    g_lane[3].u_color_matrix.clip_flag[2]$_DFF_P_/SI        0.5 ps               16.7 ps
    g_lane[1].u_color_matrix.clip_flag[0]$_DFF_P_/SI        3.4 ps               19.9 ps
    g_lane[1].u_color_matrix.clip_flag[2]$_DFF_P_/SI        7.8 ps               24.3 ps

The worst new endpoint then held 10.5 ps at FF.

A first full run stopped on "11 start cells resized": the refill took
the names of removed fillers, so the stage now names its fillers
``ECO1_FILLER_*``. A second stopped in sign-off's netlist reader, where a new
instance and a new net had the same name; new nets now take the suffix
``_net``.

Against release 1.2, 56 nets changed, 36 are new and 4 gone, the 96 that
sign-off counts as rerouted. Of the 56, 17 keep every old segment and
most others lose a few where a branch now joins. Seven were not touched
by the edits; the router moved them beside the new cells:
``_000135_``, ``_000745_``, ``_010408_``, ``_010827_``, ``_011056_``,
``net551`` and ``net573``. Every other untouched net keeps its wires.


4 Sign-off of the ECO layout
============================

The layout, logic and timing groups passed in both grades; the function
group was run on its own (design, bench, coverage and mutants, all
passing) and the views and the record were not judged here. The goals
of the bench figures failed only because the bench was not in the run::

    chroma_sampler_eco1   PASS  equiv   6 of 6 items passed
                          PASS  frozen  6 of 6 items passed
                          figures: cells_added=36 cells_removed=4 cells_resized=0
                                   cells_moved=0 nets_rerouted=96
                          PASS  slack   36 of 36 items passed
                          setup/func/SS 0.077798 ns, hold/func/FF 0.005139 ns
    chroma_sampler_eco1_1200  PASS  slack  36 of 36 items passed
                          figures: power_mw=137.23 period_ns=0.832 setup_slack_ns=0.018052
                                   hold_slack_ns=0.005139

The figures are listed below beside release 1.2's (run 018).

===========================  ==============  ==============  ==============  ==============
Figure                       1.2, 1.05 GHz   ECO, 1.05 GHz   1.2, 1.2 GHz    ECO, 1.2 GHz
===========================  ==============  ==============  ==============  ==============
Setup at SS                  +77.8 ps        +77.8 ps        +18.1 ps        +18.1 ps
Hold at SS                   +15.0 ps        +15.0 ps        +15.0 ps        +15.0 ps
Hold at FF                   +4.8 ps         +5.1 ps         +4.8 ps         +5.1 ps
Power at TT                  120.7 mW        120.7 mW        137.2 mW        137.2 mW
Drop VDD                     0.86 %          0.86 %          0.98 %          0.98 %
Drop VSS                     0.79 %          0.79 %          0.90 %          0.90 %
Placed cells                 52,919          52,951          52,919          52,951
Cell area                    8,318.6 um2     8,324.5 um2     8,318.6 um2     8,324.5 um2
Regions (25, 70, 70 %)       24.9/69.9/69.0  24.9/69.9/69.1  24.9/69.9/69.0  24.9/69.9/69.1
===========================  ==============  ==============  ==============  ==============

The hold figure at FF moved because the worst FF path's clock and wires
are not the same after the incremental route; it is a request port path
in both.


5 Paths before and after
========================

``make eco-paths`` lists the five worst setup and hold paths into each
lane's channel registers, clip registers and result bit 31 at SS and FF
in each grade, on sign-off's parasitics of release 1.2 and of the ECO
(``paths_GRADE_LAYOUT_CORNER.txt``). The worst setup into the channel
registers at SS at 0.832 ns is listed below.

====  ==============  ==============  ==================  ==================
Lane  Channel, 1.2    Channel, ECO    Clip registers      Result bit 31
====  ==============  ==============  ==================  ==================
0     +38.0 ps        +38.5 ps        +71.0 ps            +342.6 ps
1     +38.7 ps        +39.6 ps        +81.0 ps            +292.4 ps
2     +29.4 ps        +30.6 ps        +51.6 ps            +265.2 ps
3     +29.9 ps        +28.9 ps        +59.5 ps            +267.6 ps
====  ==============  ==============  ==================  ==================

Hold into the channel registers moved by 0.0 to 1.7 ps at SS and at FF
(FF worst 32.1 ps in both), and the D inputs of the clip registers and of
result bit 31 hold 30.1 ps or more at FF. The matrix class of ``make paths`` keeps +25.5 ps at SS at 0.832 ns
(its worst path ends at a sum register of S9, which the ECO does not
touch).


6 Proof against release 1.2
===========================

``make equiv-base`` proved the ECO netlist equal to release 1.2 at every
output but res_data bits 31, 63, 95 and 127, with scan_en at 0 and the
SI pins cut, in 8.5 minutes. The checker compared every cycle from the
first, with the registers free rather than paired one to one, and
accepted its own certificate::

    equiv_netlists: build/eco1/layout/final.v against build/layout/final.v: equivalent (exit 0)

On hand-made copies of the release 1.2 netlist that emulate the ECO it
proved the emulation and failed, as it must, on copies with res_data[30]
inverted, with two result drivers swapped, with a result register's D
taken from its neighbour and with a flop's SE tied high. A copy with no
bit left out failed on the four result[31] registers alone.


7 Testbench, model and mutants
==============================

The patched bench and model ran with output folders of their own while
the patches were written. ``signoff run ... --only design,bench`` passed
16 of 16 items in both grades (4.07 and 4.657 Gpixel/s, latency 12,
17,139 and 17,404 flagged pixels), and ``--only coverage,mutants`` at
1.05 GHz gave 234 of 234 lines and 63 of 63 branches, and 30 of 30 and
20 of 20 mutants caught. The patched model's tests passed 139 of 139.
The configured draw put no mutant on the new lines, so draws of other
seeds were run; those that fell on the new logic are listed below, and
each was caught.

====  ===========================================================  ==============
Seed  Mutant                                                       Caught by
====  ===========================================================  ==============
1     lane 0 ``clip_flag[1]`` inverted in the OR of result bit 31  reset_both
1     lane 1 ``below[1]`` stuck at 0 in the channel's clip         reset_both
2     ``high_bound[9]`` stuck at 1 in ``value > high_bound``       config
3     lane 1 ``clip_flag[0]`` inverted                             reset_both
====  ===========================================================  ==============

The same draws left two survivors in logic that the ECO does not touch,
at seeds 1 and 2: a staged line written during the flush after a reset,
which the interface leaves free to be written or discarded, and bit 3
of the fill FIFO's read pointer synchronizer stuck at 1, which shows
only if the FIFO fills while the read pointer is in its other half. For
the second, the patched bench's capacity check of the fills run now
runs twice, 24 beats apart, so that the FIFO fills once with the read
pointer in each half; the draw of seed 2 then caught every mutant, the
synchronizer bit by the fills run, and the configured draw, coverage
and the bench of both grades passed again. The first has no test, since
either outcome meets the interface. The locked bench of release 1.2
keeps the single capacity check.

The patched bench failed on the release 1.2 RTL, 0 of 12 runs passing,
each failure on bit 31 alone (res_data ``4003c400...`` where
``c003c400...`` was expected), and the locked bench failed on the
patched RTL in the same way.


8 Not checked here
==================

The bench, coverage and mutants ran with output folders of their own
(section 7), not in this run. The views were not yet built,
so the rebuilt check did not run, and the record has no rows of the ECO
configurations yet. Both come in the recorded run 020.
