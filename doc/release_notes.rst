##############################
Chroma sampler release notes
##############################

Release 1.8 contains two levels, each judged in two speed grades,
1.05 GHz (``clk_core`` at 0.952 ns) and 1.2 GHz (0.832 ns). The
four-lane block ``chroma_sampler`` is release 1.6's layout unchanged
(final DEF md5 54b32a31...) in both grades. The two-lane derivative
``chroma_sampler_2lane`` has a new layout, built at the 1.2 GHz
constraints (run 043, final DEF md5 544dd0cc...), which serves both of
its grades. The derivative's 1.2 GHz grade is not signed off: after
three attempts it misses the project's setup goal at SS (+3.7 ps
against +20 ps) and the macro halves floor (the vertical table's read
half at -0.5 ps against 20 ps), and both stay listed with these
figures. Its recorded run passes every other group of sign-off, and
the grade meets its hold, drop and region goals (run 043). The release run
(run 044) gave SIGNOFF PASS for the four-lane block in both grades and
for the derivative at 1.05 GHz, and SIGNOFF FAIL, on the listed goal,
for the derivative at 1.2 GHz.

Release 1.7 contains two levels. The four-lane block ``chroma_sampler``
is release 1.6 unchanged in function, ports, pins, pin order, outline,
macro placement, bump plan, timing and views, and its final DEF
rebuilt with every shared flow change of release 1.7 equals release
1.6's (md5 54b32a31..., run 041). The two-lane derivative
``chroma_sampler_2lane`` is new: release 1.6's function at two lanes,
one row pair per cycle, with 19 macros on a die of 213.84 x 106.92 um,
at 1.05 GHz, with a bump plan of its own. Run 039 recorded its layout
of record, which signs off with every goal and own check met.

Release 1.6 is revision C, a new layout of release 1.5's function with
ECO 2's clip flag mask folded into the sources. Its ports, pins, pin
order, outline, macro placement, bump plan, pipeline, latency and
function are those of release 1.5. Release 1.6 is commit 1f563b2. It
signs off in both grades: run 032 recorded the layout, and in run 033
clean checkouts gave ``SIGNOFF PASS chroma_sampler: 30 passed`` and
``SIGNOFF PASS chroma_sampler_1200: 30 passed``, with the own checks 8
of 8 in each grade.

Release 1.5 is release 1.4 with metal-only ECO 2, a mask for the clip
flag of result bit 31. Packet target 5, reserved up to release 1.4,
becomes the clip control packet, whose bit 5 holds bit 31 of every lane
at 0. The change is made from release 1.4's spare cells in the metal and
via layers alone, so every cell, the ports, pins, pin order, outline,
macro placement, bump plan, pipeline and latency stay as they are.
Release 1.5 is commit 4ca04ff. It signs off in both grades: run 027
recorded both ECO configurations, and in run 028 a clean checkout gave
``SIGNOFF PASS chroma_sampler_eco2: 31 passed`` and ``SIGNOFF PASS
chroma_sampler_eco2_1200: 31 passed``, with the own checks 8 of 8 in
each grade.


====================
1 Release 1.8
====================

Release 1.8 closes the two-lane derivative at 1.2 GHz as a second speed
grade, for SoCs that clock their texture units from the GPU clock at
1.2 GHz in their top bin, and keeps the four-lane block of release 1.6
in both grades. Make picks the grade with ``GRADE=1200`` beside
``LEVEL=chroma_sampler_2lane``. Specification section 18.10 derives the
grade, integration notes section 9.10 give what the texture unit must
provide for it, and design review section 14 holds the findings of its
plan and closure. Release 1.8 is commit e5a34c9.

1.1 Changes
-----------

The changes are listed below. Run 042 records release 1.7's layout at
the grade's constraints and the grid change, and run 043 the closure
and the layout of record.

===================  =====================================================================
Item                 Change
===================  =====================================================================
Four-lane block      release 1.6's layout, views, grades and configurations unchanged;
                     each shared flow change of release 1.8 is a setting that the
                     four-lane block leaves unset, and its final DEF stays 54b32a31...
Derivative grade     ``signoff/chroma_sampler_2lane_1200.toml`` with its locked limits
                     (``clk_core`` at most 0.833 ns, stated macro power 1.72 and
                     1.15 mW), ``designs/chroma_sampler_2lane_1200.json`` at 0.832 ns,
                     duty-cycle allowance 48 ps and ``rst_fill_n`` bound 0.832 ns; CI
                     runs the grade's lock, design and bench
Derivative layout    a new layout built at the 1.2 GHz constraints from synthesis on,
                     with the outline, pins, macro placement, bump plan and RTL of
                     release 1.7; final DEF md5 544dd0ccf7fb3b0e4f36b311e4b1eb49
Placement            the placer keeps the repair of its later passes, the band's limit
                     box leaving its east 15 um free (L8); RVT clock inverters barred
                     (L9); coefficient macro inputs held to 60 ps of slew; macros timed
                     with their lead and the placed setup repaired to 0 ps; the west
                     strip and the north-east held to 66 % while placed
Clock tree           gated first nets split east and west of their driver (DR89);
                     the vertical table's lead with write register groups, three tap
                     levels, near-tap screening, BUFx8 and BUFx12f, a second lead
                     buffer and 35 ps of read gain counted
Scan                 the regrouping by clock leaf keeps a chain's tail pin below the
                     first net that also feeds logic (L10, ae713b5)
Power grid           the south texel row's M6 band on ``VDD``, the coefficient band's
                     M7 straps on ``VSS``, M7 ``VDD`` straps over the west and M5
                     straps at three channel ends (run 042, trial 2)
Routing              detailed routing pinned at 4 threads for the derivative, so that
                     its layout repeats (two builds gave the same final DEF)
Views                the derivative's constraints and models of each grade in
                     ``views/2lane/`` and ``views/2lane/1200/`` (integration notes 9.10)
Documents            specification 18.10, integration notes 9.10, design review 14 (G1,
                     L8 to L10) and DR89
===================  =====================================================================


1.2 Sign-off and figures
------------------------

Run 043 recorded the derivative's layout of record with ``make signoff
LEVEL=chroma_sampler_2lane RECORD=1`` and the same with ``GRADE=1200``,
with the views of commit 144fa45 committed, and gave::

    SIGNOFF PASS chroma_sampler_2lane: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF FAIL chroma_sampler_2lane_1200 (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, levels, faults, record

The goals passed 8 of 8 at 1.05 GHz and 7 of 8 at 1.2 GHz, where the
one failure read ``fail setup_slack_func_SS_ns: 0.003714 (at least
0.02)``. The own checks passed 7 of 8 in each run, the macro halves
check failing at the vertical table's read half (-0.5 ps at 0.832 ns),
and the committed views equalled the rebuild in all 13 files in both.
In run 044 fresh clones of release 1.8, each with empty build and home
folders, ran the release bars and gave::

    SIGNOFF PASS chroma_sampler_2lane: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF FAIL chroma_sampler_2lane_1200 (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS chroma_sampler: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS chroma_sampler_1200: 30 passed; not applicable: frozen, antenna, levels, faults

with lock 3 of 3, rebuilt 13 of 13 and record 18 of 18 in each, goals
8 of 8 in all but the derivative at 1.2 GHz (7 of 8), and the own
checks 8 of 8 for the four-lane block and 7 of 8 for the derivative.
Both derivative final DEFs equal the layout of record's and both
four-lane final DEFs release 1.6's (md5 54b32a31...).

The derivative's figures are listed below against release 1.7's. Both
columns of release 1.8 come from the recorded runs of run 043 on the one
layout, so the area, regions, placement and spares are the same in
both. A figure whose
worst path touches a macro, the power and the drop rest on the macros'
typical views and estimated power.

==================================  =====================  =====================  =====================
Figure                              Release 1.7 (run 039)  Release 1.8, 1.05 GHz  Release 1.8, 1.2 GHz
                                                           (run 043)              (run 043)
==================================  =====================  =====================  =====================
Setup slack at SS, func             +27.3 ps               +58.7 ps               +3.7 ps
Hold slack at SS and FF             +20.5 ps, +9.0 ps      +20.0 ps, +8.8 ps      +20.0 ps, +8.8 ps
Setup slack at SS, shift            +450.8 ps              +393.9 ps              +273.9 ps
Worst macro half at SS              23.4 ps                -0.5 ps at 0.832 ns    -0.5 ps
Static IR drop, VDD / VSS           0.89 % / 0.89 %        0.79 % / 0.81 %        0.89 % / 0.92 %
Power at TT, workload               99.4 mW                99.74 mW               113.46 mW
Worst clock slew at SS, every pin   48.7 ps                45.3 ps                45.3 ps
clk_core skew, mean arrival at SS   64.7 ps, 287.7 ps      52.5 ps, 290.5 ps      52.5 ps, 290.5 ps
Port registers from the mean        15.0 ps                18.2 ps                18.2 ps
Cell area, cells                    5,025.6 um2, 30,184    5,148.1 um2, 31,799    5,148.1 um2, 31,799
SLVT share                          5.72 %                 14.26 %                14.26 %
Regions (strip, channels, band,     69.0 / 63.1 / 65.3 /   69.4 / 63.4 / 66.9 /   69.4 / 63.4 / 66.9 /
north-east, south-east), final      67.7 / 65.5 %          70.0 / 68.4 %          70.0 / 68.4 %
Placed WNS at SS                    -118.5 ps              -7.3 ps                -7.3 ps
Spare cells used, left              none, 374              none, 374              none, 374
Sustained cosited 8K rate           2.035 Gpixel/s         2.035 Gpixel/s         2.329 Gpixel/s
Latency, request to result          12 cycles              12 cycles              12 cycles
==================================  =====================  =====================  =====================

The macro halves check reads the layout at 0.832 ns in both
configurations, so its figure is the same in both columns. The
layout's setup at 0.832 ns rests on the vertical table's read half.
Its two halves sum to about 45 to 70 ps after the ECO, and their balance is set at the clock tree stage
on estimates that the later repairs and clock cell resizes move by 20
to 50 ps (specification 18.10).


1.3 Goals of the derivative
---------------------------

The derivative's goals are listed below with their outcome in each
grade. The region density and the die area are those of the one layout
(run 043).

=================================  ===================  ==============  ==============  ==========
Goal                               Target               1.05 GHz        1.2 GHz         Outcome at
                                                        (run 043)       (run 043)       1.2 GHz
=================================  ===================  ==============  ==============  ==========
Setup at SS                        at least +20 ps      +58.7 ps        +3.7 ps         missed
Hold at FF, both modes             at least +5 ps       +8.8 ps         +8.8 ps         met
Block's static drop, each rail     at most 1.0 %        0.81 %          0.92 %          met
Every macro half at SS             at least 20 ps       -0.5 ps at      -0.5 ps         missed
                                                        0.832 ns
Every clock tree pin at SS         at most 50 ps        45.3 ps         45.3 ps         met
SLVT share                         below 32 %           14.26 %         14.26 %         met
Region density, final layout       at most 70 %         70.0 %          70.0 %          met
Die area                           22,700 to 22,900     22,863.8 um2    22,863.8 um2    met
                                   um2
Sustained cosited 8K rate          at least 2.03        2.035           2.329           met
                                   Gpixel/s             Gpixel/s        Gpixel/s
=================================  ===================  ==============  ==============  ==========

At 1.05 GHz sign-off's goals passed 8 of 8. The macro halves check
reads the layout at 0.832 ns in both runs, so the 1.05 GHz column
repeats the 1.2 GHz figure.

The setup goal and the macro halves floor at 1.2 GHz stay listed with
their figures and cause after three attempts (run 043): the placement's
repair at its causes (trials c and g), the write register groups with
higher lead taps and near-tap screening (trials k and l), and the lead's
balance with the read gain and a second lead buffer (trials m and n).
The best setup figure of any trial, +21.8 ps at sign-off in trial l1,
came with the west strip at 70.7 % and 8 ps of ECO hold margin, under
which sign-off read +5.2 ps of hold at FF, so that layout missed a
region budget and the drift that the margin must cover.


1.4 Open items
--------------

The open items of release 1.7 (section 2.4) stand unless named below.

- The derivative's 1.2 GHz grade is not signed off (section 1.3). The
  lead is not set again after the last setup repair and the ECO's clock
  cell resizes, which move the vertical table's halves by 20 to 50 ps
  (DR94).
- The placement now repairs its own timing (WNS -7.3 ps at SS), and the
  cause of the placer's failed repair under limits over every row is
  known (L8). No step checks that the limits leave a row free.
- The ECO's hold margin of 12 ps rests on the drift of three layouts,
  up to 5.3 ps (run 039's first closed layout), 4.08 ps on trial l1.
  The layout of record drifts by +0.63 ps at most over 42 ends,
  measured in the functional mode at 0.832 ns alone (run 043).
- The split of the gated trees' first nets has no fanout bound and is
  built for the derivative only (DR89).
- The north-east ends at 70.0 % on the final layout, at its budget.
- The macro halves check reads the layout at 0.832 ns and fails in the
  recorded runs of both derivative configurations (run 043), so the
  1.05 GHz grade passes 7 of the 8 own checks, where release 1.7 passed
  8 of 8. The release runs gave the same checks for both configurations
  (7 passed, 1 failed, run 044).


====================
2 Release 1.7
====================

Release 1.7 adds the two-lane derivative ``chroma_sampler_2lane`` as a
second level of the project, built from the same units at LANES = 2,
and keeps the four-lane block of release 1.6. Make picks the level with
``LEVEL=chroma_sampler_2lane`` (default ``chroma_sampler``), and each
level builds into its own folders. Specification section 18 derives the
derivative, integration notes section 9 give what the texture unit must
provide for it, and design review sections 12 and 13 hold the findings
of its plan and closure.

2.1 Changes
-----------

The changes are listed below. Runs 034 and 035 record the bench and
RTL by level and the derivative's first synthesis and outline, runs 036
and 037 its placement and first full pass, run 038 the lane vectors
and the bench's ports, run 039 its closure and run 040 its bump plan.

===================  =====================================================================
Item                 Change
===================  =====================================================================
Four-lane block      function, ports, pins, outline, macro placement, bump plan, both
                     grades, configurations and views of release 1.6; the final DEF
                     rebuilt with release 1.7's shared flow changes has md5 54b32a31...
RTL                  ``chroma_sampler``, the request decoder and the coefficient store
                     take LANES from their top, 4 by default, with every instance and
                     generate name kept at 4; CI proves head's four-lane RTL equal to
                     that of 17dd9ad; ``chroma_sampler_2lane`` instantiates it at 2
Testbench, vectors   one testbench for both levels, picked by a bench define in each
                     design file (run 034); ``lanes.vec`` at each level reads every
                     table copy alone after a rewrite (run 038); the two-lane vectors in
                     ``tests/cases/2lane``; the locked files unchanged
Derivative outline   380 rows, die 213.84 x 106.92 um (22,863.8 um2) at 46.0 %, held by a
                     die area goal in the locked limits; five regions (west strip,
                     channels, middle band, north-east, south-east), each at most 70 %
Derivative layout    chains regrouped by clock leaf after the tree; scan inputs of links
                     inside one leaf repaired to 6.5 ps; the placer keeps none of its own
                     repair; the band held to 73 % less its east 15 um while placed
ECO                  the derivative's last stage, repairing hold to 12 ps with a floor of
                     6 ps and data slew to 295 ps; a region, hold floor or clock pin
                     miss is kept as a figure and the stage completes (L5); region
                     recovery after each round's hold repair; leakage batches judged on
                     every endpoint (DR96); each behind a setting whose four-lane value
                     keeps release 1.6's code path
Bump plan            the derivative's own array, eight pads per rail (run 040); ``make
                     power-sources`` takes the array's phase from a level setting, 0 for
                     the four-lane block, whose feed points are unchanged
Sign-off             ``signoff/chroma_sampler_2lane.toml`` with its locked limits; goals
                     of drop within 1.0 %, setup at SS at least +20 ps and hold at FF at
                     least +5 ps in both modes
Own checks           the SLVT, macro halves, scan shift and reset checks take the level's
                     top, macro count and result width; the utilization check, the
                     floorplan check and the views take the derivative's regions and
                     spare clusters
Views                the derivative's views in ``views/2lane/`` (integration notes 9.9)
Documents            specification 18, integration notes 9, design review 12 and 13
                     (L1 to L7, DR89 and DR92 to DR96 for the derivative), interface at
                     both levels
===================  =====================================================================


2.2 Sign-off and figures
------------------------

Run 039 built the derivative's layout of record with ``make layout
LEVEL=chroma_sampler_2lane`` from the files of commit a017057, and
``make signoff LEVEL=chroma_sampler_2lane RECORD=1`` on it, with the
views of commit 7117a05 committed, gave ``SIGNOFF PASS
chroma_sampler_2lane: 29 passed`` (frozen, antenna, levels, faults and
record not applicable), with the goals 8 of 8 and the own checks 8 of
8, and the committed views equalled the rebuild in all 13 files.

Release 1.7 is commit 8f75357. In run 041 three fresh clones of it,
each with empty build and home folders, ran the release bars and gave::

    SIGNOFF PASS chroma_sampler_2lane: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS chroma_sampler: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS chroma_sampler_1200: 30 passed; not applicable: frozen, antenna, levels, faults

each with lock 3 of 3, rebuilt 13 of 13, goals 8 of 8, record 18 of 18
and the own checks 8 of 8. The derivative's final DEF equals run 039's
(md5 16e97305...) and both four-lane final DEFs equal release 1.6's
(md5 54b32a31...). The commits after 8f75357 change documents and run
records alone.

The derivative's figures are listed below against those of its first
full pass (run 037). A figure whose worst path touches a macro, the
power and the drop rest on the macros' typical views and estimated
power.

==================================  =========================  =========================
Figure                              First pass (run 037)       Release 1.7 (run 039)
==================================  =========================  =========================
Setup slack at SS, func             +42.5 ps                   +27.3 ps
Hold slack at SS and FF             +13.2 ps, +2.7 ps          +20.5 ps, +9.0 ps
Setup slack at SS, shift            +409.6 ps                  +450.8 ps
Static IR drop, VDD / VSS           1.33 % / 1.31 %            0.89 % / 0.89 %
Power at TT, workload               99.1 mW                    99.4 mW
Leakage at TT, macros included      2.53 mW                    2.51 mW
Cell area, cells                    5,347.8 um2, 33,408        5,025.6 um2, 30,184
Regions (strip, channels, band,     73.2 / 66.1 / 71.7 /       69.0 / 63.1 / 65.3 /
north-east, south-east), final      70.8 / 67.3 %              67.7 / 65.5 %
SLVT share                          17.79 %                    5.72 %
Worst clock slew at SS, every pin   50.9 ps                    48.7 ps
Worst macro half at SS              41.0 ps                    23.4 ps
Port registers from the mean        18.7 ps                    15.0 ps
clk_core skew, mean arrival at SS   78.4 ps, 295.1 ps          64.7 ps, 287.7 ps
Spare cells used, left              none, 374                  none, 374
Scan chains                         337 to 580 flops,          337 to 580 flops,
                                    5,877 in all               5,877, regrouped by leaf
DRC, LVS                            no judged marker, pass     no judged marker, pass
Sustained cosited 8K rate           2.035 Gpixel/s             2.035 Gpixel/s
Latency, request to result          12 cycles                  12 cycles
==================================  =========================  =========================

The area came back at its causes (specification 18.9): the chains
regrouped by clock leaf and the placer's repair left out gave back
322.2 um2 of the first pass's 5,482.2 um2 that the regions count, and
the hold cells fell from 2,468 to 1,316. The drop fell with the
derivative's own bump plan, eight pads per rail in place of six and
four. Setup at SS fell by 15.2 ps and stays 7.3 ps over its goal. Its
worst path is a read of the vertical table, whose read half keeps
23.4 ps, the least of all macro halves.


2.3 Goals of the derivative
---------------------------

The derivative's goals are listed below with their outcome, the
figures of run 039.

=================================  ===================  ==============  ==============  ========
Goal                               Target               Run 037         Run 039         Outcome
=================================  ===================  ==============  ==============  ========
Setup at SS at 0.952 ns            at least +20 ps      +42.5 ps        +27.3 ps        met
Hold at FF, both modes             at least +5 ps       +2.7 ps         +9.0 ps         met
Block's static drop, each rail     at most 1.0 %        1.33 %          0.89 %          met
Every macro half at SS             at least 20 ps       41.0 ps         23.4 ps         met
Every clock tree pin at SS         at most 50 ps        50.9 ps         48.7 ps         met
SLVT share                         below 32 %           17.79 %         5.72 %          met
Region density, final layout       at most 70 %         73.2 %          69.0 %          met
Die area                           22,700 to 22,900     22,863.8 um2    22,863.8 um2    met
                                   um2
Sustained cosited 8K rate          at least 2.03        2.035           2.035           met
                                   Gpixel/s             Gpixel/s        Gpixel/s
=================================  ===================  ==============  ==============  ========


2.4 Open items
--------------

The open items of release 1.6 (section 3.4) stand for the four-lane
block. The items below concern the derivative.

- The far-load split of the gated trees' first nets is not built for
  either level (DR89). The derivative's worst tree pin lies on such a
  net, the first net of the request decoder's stage 2 tree, at 48.7 ps,
  1.3 ps under the 50 ps goal.
- The ECO's hold margin of 12 ps rests on the drift of one layout, and
  the clock nets of the gated trees that sign-off reads slower than the
  flow were not mended at their cause (run 039).
- The region recovery's margin of 40 ps and step of 10 ps rest on three
  runs on run 037's layout, and the recovery did not act on the layout
  of record.
- The placement reads WNS -118.5 ps at SS, since its passes keep no
  repair, and timing closes from the clock tree stage on. One limit box
  over the whole middle band stops the placer's timing repair, and its
  cause inside the placer was not found, so the band's limit leaves its
  east 15 um free.
- The forced hold floor and clock cell misses ran on run 037's
  finished layout in the working build; the forced region miss also ran
  from a clean checkout through the views (run 041).
- DR88 and DR92 to DR95 stay open for both levels, and DR96 for the
  four-lane block.


====================
3 Release 1.6
====================

Release 1.6 is revision C, a new layout of release 1.5's function with
ECO 2's clip flag mask folded into the sources. It mends row pair 0's
vertical table, the worst clock tree pin and the check of the macro
clock leads after the ECO, and recovers leakage from the SLVT cells
that the paths do not need. Ports, pins, pin order, outline, macro
placement, bump plan, pipeline, latency and function are those of
release 1.5, and one layout, built at the 1.2 GHz constraints, is
judged at 1.05 GHz and at 1.2 GHz.

3.1 Changes
-----------

The changes are listed below. Specification sections 6.3, 9.4, 11 and
13 derive them, run 029 records the fold and run 031 the trial
layouts.

===================  =====================================================================
Item                 Change
===================  =====================================================================
Sources              ECO 2's RTL, model and testbench patches applied to ``rtl/``,
                     ``model/`` and ``tb/``, and the vector files written by the patched
                     model; they equal release 1.5's patched copies and the locked bench
                     and vectors (run 029). ECO 2's patches, stage, configurations and
                     the proof against release 1.4 are gone from the head
Clip flag mask       ``clip_mask`` and ``clip_mask_s11`` synthesized as ordinary
                     registers on the ungated ``clk_core``, the mask loading through
                     its own enable and its copy at every edge, and stitched into the
                     chains
Spare cells          the grid of release 1.4 placed again, 528 cells, all unused
Read copies          every held copy of a vertical table farther than 15 um from its
                     select gate placed beside it, in place of the plan's select buffers
Clock tree           far loads of a gated tree's branch nets below the root on sibling
                     drivers of their own; the ECO sizes tree nets over 42.5 ps up, in
                     up to four passes a round (DR53, C1 in part)
Macro clock lead     the register of each macro's worst write may move up its clock
                     chain; lead taps on the ungated chains of the write and read
                     registers; a lead accepted only with 25 ps on both halves at the
                     estimate, and the vertical tables' 60 ps write aim ranked after it
                     (DR49, DR82, C2)
ECO                  every clock cell change judged on the macros behind it and undone
                     where a half drops under 20 ps and 0.5 ps below its figure before
                     the change, or the macro pins' hold under 5 ps at FF, unless the
                     undo would leave its net over 50 ps; with its record in
                     ``reports/clock_cell_changes.txt`` (DR81, C3); setup margin 23 ps
                     (0 ps before) and threshold swaps to 25 ps (12 ps) before each round
Repair on global     setup margin 15 ps (10 ps before)
routes
Leakage recovery     SLVT cells whose paths keep the margins take their LVT twin after
                     the last ECO round; the share and the leakage at TT are recorded
                     before and after
Own checks           the clock tree check holds every pin to 50 ps at SS, needs a fresh
                     extraction of every corner and fails on a warning when reading it;
                     the new macro halves check holds every half to 20 ps and row pair
                     0's sum to 66 ps at 0.832 ns; the SLVT check fails at or above
                     28.26 %; the floorplan check and the views fail on a tie net that
                     reaches outside its cluster (DR90, DR91, DR98)
Sign-off goals       setup at SS at least +60 ps (1.05 GHz) and +20 ps (1.2 GHz), hold at
                     FF at least +5 ps in both modes
Scan                 16 chains stitched anew (``views/scan_chains.txt``)
Views                every view of both grades rebuilt in ``views/`` and ``views/1200/``
Documents            specification 6.3, 9.4, 11, 13, 14.3, 16.5, 16.9 and 17.4,
                     integration notes 0, design review 11 (C1 to C3 and DR88 to DR99)
===================  =====================================================================


3.2 Sign-off and figures
------------------------

Run 032 recorded the layout of record, trial E of run 031 (final DEF
md5 54b32a31...). ``make signoff RECORD=1 GRADE=1200 THREADS=7
ROUTE_THREADS=7`` ran in the working build of commit 2662d31, and the
1.05 GHz configuration ran with ``--record`` on a copy of that build's
layout, synthesis, kit and views in a second clone of the same commit,
followed by ``make checks`` there. Both gave SIGNOFF PASS with 29
checks passed (frozen, antenna, levels, faults and record not
applicable), the goals passed 8 of 8 and the own checks 8 of 8 in each
grade, and the committed views equalled the rebuild. Commit 1f563b2
records the run and is release 1.6. It is signed off by ``make signoff
RELEASE=1 THREADS=7 ROUTE_THREADS=7`` and the same with ``GRADE=1200``
in a clean checkout with empty build and home folders: run 033 gave
SIGNOFF PASS with 30 checks passed in each grade (frozen, antenna,
levels and faults not applicable), with the record of run 032 (18 of
18), every view rebuilt equal, the goals 8 of 8 and the own checks 8 of
8 in each, and both final DEFs rebuilt with run 032's md5. CI passed on
a fresh clone of 1f563b2 (run 033). Later commits change documents and
records only.

After ``git checkout 1f563b2`` the same two commands in a clean checkout
rebuild release 1.6. Its sources equal the testbench and vectors of its
lock, so the lock check passes there.

The figures are listed below against those of run 027 for release 1.5.

==================================  ==================  ==================  ==================  ==================
Figure                              Release 1.5,        Release 1.6,        Release 1.5,        Release 1.6,
                                    1.05 GHz            1.05 GHz            1.2 GHz             1.2 GHz
==================================  ==================  ==================  ==================  ==================
Setup slack at SS, func             +70.5 ps            +80.7 ps            +15.5 ps            +25.7 ps
Hold slack at SS and FF             +10.3 ps, +6.4 ps   +17.6 ps, +6.2 ps   +10.3 ps, +6.4 ps   +17.6 ps, +6.2 ps
Setup slack at SS, shift            +431 ps             +391 ps             +311 ps             +271 ps
Static IR drop, VDD / VSS           0.73 % / 0.78 %     0.70 % / 0.77 %     0.84 % / 0.88 %     0.79 % / 0.88 %
Power at TT, workload               120.8 mW            120.8 mW            137.3 mW            137.3 mW
Leakage at TT, macros included      3.05 mW             2.96 mW             3.05 mW             2.96 mW
Cell area, cells                    8,333.1 um2,        8,373.0 um2,        same layout         same layout
                                    53,066              54,303
Regions (channels, middle, east)    24.7 / 69.9 / 69.3  24.9 / 69.9 / 69.9  same layout         same layout
SLVT share                          28.26 %             13.27 %             same layout         same layout
Worst clock slew at SS, every pin   51.7 ps             44.9 ps             same layout         same layout
Port registers from the mean        18.3 ps             14.1 ps             same layout         same layout
clk_core skew, mean arrival at SS   38.1 ps, 287.3 ps   67.8 ps, 316.6 ps   same layout         same layout
Spare cells used, left              19, 509             none, 528           same layout         same layout
Spare reach, band / east            18.9 / 21.5 um      19.5 / 20.4 um      same layout         same layout
Scan chains                         457 to 580 flops,   457 to 580 flops,   same layout         same layout
                                    7,567 in all        7,567, new order
DRC, LVS                            no judged marker,   no judged marker,   no judged marker,   no judged marker,
                                    pass                pass                pass                pass
Sustained cosited 8K rate           4.07 Gpixel/s       4.07 Gpixel/s       4.657 Gpixel/s      4.657 Gpixel/s
Latency, request to result          12 cycles           12 cycles           12 cycles           12 cycles
==================================  ==================  ==================  ==================  ==================

The worst path of the path report at 0.832 ns on sign-off's parasitics
is now lane 2's horizontal table read at 22.7 ps, where sign-off reads
+25.7 ps, and in release 1.5 it was row pair 0's vertical table read. The cell area grew by 39.9 um2 (0.5 %) and the
cell count by 1,237, with the repair at higher margins than in release
1.5 (15 ps on global routes and 23 ps in the ECO, against 10 and 0 ps).
The growth was not broken down further. The middle band and the east
stand at 69.9 % of their 70 % budget after the ECO's size-down. Power
is unchanged within 0.1 mW, since the macros draw 95.1 of the 120.8 mW
at 1.05 GHz. In the leakage step the standard cells' leakage at TT,
summed by the flow from the libraries, fell from 293.8 to 185.8 uW and
the SLVT share from 27.6 to 13.3 % (run 031). The mean arrival of
``clk_core`` moved 29.3 ps later, which the texture unit sees at the
ports (integration notes 0.1). The setup slack
of the shift mode fell by 40 ps in both grades and keeps more than
270 ps.

3.3 Goals of revision C
-----------------------

The goals of the revision are listed below with their outcome, the
figures of release 1.6 from run 032.

=================================  ===================  ==============  ==============  ====================
Goal                               Target               Release 1.5     Release 1.6     Outcome
=================================  ===================  ==============  ==============  ====================
Setup at SS at 0.832 ns            at least +20 ps      +15.5 ps        +25.7 ps        met
Setup at SS at 0.952 ns            at least +60 ps      +70.5 ps        +80.7 ps        met
Hold at FF, both modes             at least +5 ps       +6.4 ps         +6.2 ps         met
Worst macro half at 0.832 ns       at least 20 ps       13.6 ps         22.7 ps         met
Row pair 0's halves summed         at least 66 ps       31.6 ps         86.9 ps         met (DR82)
Worst tree pin at SS               within 50 ps         51.7 ps         44.9 ps         met (DR53)
SLVT share                         below 28.26 %        28.26 %         13.27 %         met
Vertical tables' write halves      60 ps, ranked after  18.0, 41.8 ps   63.7, 37.7 ps   row pair 0 met,
(row pair 0, row pair 1)           the floor                                            row pair 1 not (DR49)
Clock cells after the leads        judged on the        not judged      8 changes, 0    met (DR81)
                                   macros behind them                   undone
Release bars (SIGNOFF PASS, drop   as release 1.5,      met (run 028)   met (run 033)   met
within 1.0 %, chains within 800,   with ``RELEASE=1``
regions, spare reach 22 um)
=================================  ===================  ==============  ==============  ====================

Row pair 0's halves rose from 18.0 / 13.6 ps to 63.7 / 23.2 ps with the
lead taps on the ungated chains and the held copies beside their
select gates (specification 6.3 and 9.4). Row pair 1's halves went
from 41.8 / 36.3 ps to 37.7 / 23.3 ps and stay over the floor. The
figures of the table that the release bars judge (drop, chains,
regions and reach) are within the bars, and run 033 judged them with
the bars from clean checkouts.

3.4 Open items
--------------

The items below are open. The known limits of release 1.4 that concern
the method (typical-only macro views, no current density, the model
writer's dropped exceptions, the untestable 16-cycle reset hazard, the
reset-pin edge counts and the estimated tree part of the duty-cycle
allowance) still hold, as do release 1.5's items on the clip flag
mask's bench cases.

- The far-load split does not reach the first nets of gated trees and
  has no fanout bound, so the fix of C1 is built only in part (DR89).
  The flow's worst tree pin after the ECO reads 44.5 ps, over its own
  aim of 42.5 ps, and the ECO does not stop on it (DR94).
- The lead screening drops taps at one site and size, leads already set
  are not judged again after a later lead buffer, the walk stops at its
  aim while a half is under the floor, and the lead and write register
  trials accept 47 ps at the estimate (DR88, DR95).
- The clock cell check cannot fail on hold, finds the cells behind a
  macro only through its worst write register, and judges an undo
  against 50 ps (DR92 to DR94).
- The leakage recovery does not find side loads of a failing path and
  ends without a last check over every endpoint (DR96).
- Row pair 1's vertical write half keeps 37.7 ps, under the 60 ps aim
  (DR49).
- The routing allowance of 5 ps was passed once in the trials (DR99).
- The rules kept for the next metal-only ECO (the spare use record,
  ``make net-changes`` and ``make equiv-reference``) were fed release
  1.5's files and bad copies in run 030, not revision C's layout.
- The older releases rebuilt from their commits fail the lock check:
  release 1.5 and release 1.4's configuration at 4ca04ff on the
  testbench, clip.vec and config.vec (run 029), releases 1.3 and 1.2 on
  the testbench and four vector files, and release 1.1 on six files
  (run 023). Their figures stand as their release runs recorded them
  (sections 4.2 to 9.2).
- A draw of mutants at another seed than the configured one leaves one
  survivor, a staged line written during the flush after a reset, which
  the interface leaves free.
- The extraction that the own checks read is matched to the layout by
  its time, not by its content (DR90).
- The 1.05 GHz configuration was recorded in a second clone on a copy
  of the build's files, not through ``make signoff`` in the working
  build, and no drop breakdown by level was made (run 032).
- The channel sets hold no flip-flop, so a new register in a texel
  channel stays an ECO of every layer, and the channels' spare reach is
  30.1 um.


====================
4 Release 1.5
====================

4.1 Changes
-----------

The changes are listed below. Specification sections 16.9 and 17 derive
them.

===================  =====================================================================
Item                 Change
===================  =====================================================================
Function             packet target 5 becomes the clip control packet, whose request bit 5
                     is the clip flag mask and whose bits [95:6] are ignored, with
                     targets 6 and 7 still reserved, and bit 31 of each enabled lane is
                     the clip flag AND NOT the mask, with bits 0 to 30 unchanged
                     (interface sections 2.2, 3.2 and 4)
Mask register        ``clip_mask`` in ``config_registers``, written at the end of S9 from
                     the S8 payload register as the clamp is, 0 after the core reset, on
                     an ungated ``clk_core`` leaf with a hold mux of spare gates
Copy for S11         ``clip_mask_s11`` loads the mask at every edge, so that bit 31, which
                     loads one edge after the clamp acts, sees the mask of its request's
                     S10, in place of 12 masked clip registers on the matrix class's
                     critical paths in S10
RTL                  ``eco/eco2/rtl.patch``, applied by make to a copy in the build; the
                     sources of release 1.4 stay as they are
Layout               metal-only ECO on the routed release 1.4 database, with spares
                     connected and cut from their ties and the touched nets routed
                     incrementally, and with no cell added, removed, moved or resized, no
                     repair and no antenna diodes
Scan                 the mask and its copy each join a ``clk_core`` chain, which grows by
                     one flop and reverses its polarity at ``scan_out`` (chains 8 and 6)
Spare cells          the ECO's record of the spares used, taken by the spare check, the
                     chain trace, the views' read-back and the floorplan check
Sign-off             ``signoff/chroma_sampler_eco2.toml`` and
                     ``chroma_sampler_eco2_1200.toml``, with the locked limits of each
                     grade, a ``[frozen]`` table against release 1.4 (base layers, ports,
                     pins, pin order, outline) and goals of no cell added, removed, moved
                     or resized and at most 50 nets rerouted
Views                every view of both grades from the ECO layout, in ``views/eco2`` and
                     ``views/eco2/1200``
Documents            interface 2.2, 3.2, 4 and 9, specification 1, 8, 16 and 17,
                     integration notes 0.2, 0.5 and 6.3
===================  =====================================================================

The ECO wires 19 spare cells, two of them spare flip-flops. The decode
and the mask register use the spare cluster beside the payload register,
the copy uses the cluster at the centre of the four lanes' result
registers, and each lane uses a NAND2 and an inverter of the cluster
beside its result register. Both new registers are on ungated
``clk_core`` leaves. The used spares are marked on the layout in the
record of run 027.

4.2 Sign-off and figures
------------------------

Release 1.5 is commit 4ca04ff. At that commit the RTL, testbench, model
and vector changes are patches in ``eco/eco2/`` that make applies to
copies in the build, and release 1.4's sources stay as they are. ``make
signoff`` judges the ECO configurations, which compare the ECO netlist
with the patched RTL, and ``make check-equiv_base`` proves that netlist
equal to release 1.4's at every output but bit 31 of each lane, with
``scan_en`` at 0. The fold removed these from the head (run 029).

In a clean checkout of 4ca04ff with an empty build folder, ``make
signoff RELEASE=1`` gave ``SIGNOFF PASS chroma_sampler_eco2: 31 passed``
and ``make signoff RELEASE=1 GRADE=1200`` gave ``SIGNOFF PASS
chroma_sampler_eco2_1200: 31 passed`` (antenna, levels and faults not
applicable), with the record of run 027, every view rebuilt equal,
release 1.4's DEF rebuilt to run 025's md5 and the own checks 8 of 8 in
each grade (run 028). The same commands after ``git checkout 4ca04ff``
rebuild release 1.5, and ``BASE=1`` there gives release 1.4, for which
release 1.5's scripts gave SIGNOFF PASS in both grades (run 028).

The lock set at the fold of ECO 2 holds release 1.5's patched testbench
and vectors, and release 1.6 passes it. Against it, ``signoff run
signoff/chroma_sampler_eco2.toml --only lock`` at 4ca04ff gives
``FAIL  lock  1 of 2 items passed`` with the line below, and release
1.4's configuration there (``signoff/chroma_sampler.toml``) gives
``FAIL  lock  2 of 3 items passed`` on the same files (run 029).

::

    fail files: 3 of 8 locked files are missing or changed: tb/chroma_sampler_tb.sv, tests/cases/clip.vec, tests/cases/config.vec

A whole sign-off of release 1.5 from its commit therefore ends in
SIGNOFF FAIL on the lock check, and its figures stand as runs 027 and
028 recorded them. The figures of run 027 are listed below against those
of run 025 for release 1.4.

==================================  ==================  ==================  ==================  ==================
Figure                              Release 1.4,        Release 1.5,        Release 1.4,        Release 1.5,
                                    1.05 GHz            1.05 GHz            1.2 GHz             1.2 GHz
==================================  ==================  ==================  ==================  ==================
Setup slack at SS, func             +70.5 ps            +70.5 ps            +15.5 ps            +15.5 ps
Hold slack at SS and FF             +10.3 ps, +6.4 ps   +10.3 ps, +6.4 ps   +10.3 ps, +6.4 ps   +10.3 ps, +6.4 ps
Static IR drop, VDD / VSS           0.73 % / 0.78 %     0.73 % / 0.78 %     0.84 % / 0.88 %     0.84 % / 0.88 %
Power at TT, workload               120.8 mW            120.8 mW            137.3 mW            137.3 mW
Cell area, cells                    8,333.1 um2,        8,333.1 um2,        same layout         same layout
                                    53,066              53,066
Spare cells used, left              none, 528           19, 509             same layout         same layout
Scan chains                         457 to 580 flops,   457 to 580 flops,   same layout         same layout
                                    7,565 in all        7,567 in all
Worst clock slew at SS              51.7 ps             51.7 ps             same layout         same layout
Nets rerouted against release 1.4   new layout          43                  same layout         same layout
DRC, LVS                            no judged marker,   no judged marker,   no judged marker,   no judged marker,
                                    pass                pass                pass                pass
Sustained cosited 8K rate           4.07 Gpixel/s       4.07 Gpixel/s       4.657 Gpixel/s      4.657 Gpixel/s
Latency, request to result          12 cycles           12 cycles           12 cycles           12 cycles
==================================  ==================  ==================  ==================  ==================

The bars are release 1.4's in both grades: setup at SS at least +10 ps
at 0.832 ns, hold at SS and FF in both modes, drop within the 1.0 %
goal per rail, clock slew within 60 ps and chains within 800, with
every other figure kept or its change explained. No figure of the table
changed. The new paths keep at least +172.6 ps of setup at SS (into
result bit 31 of lane 3) and +17.1 ps of hold at FF (into the copy's D)
on the stage's extraction. The router changed the wires of 43 nets
against the start, 22 touched by the edits, 19 new and 2 moved beside
new wires without an edit, against the goal of 50. Chain 8 grew to 461
flops with its polarity inverted and chain 6 to 458 with its polarity
true. Result bit 31's worst setup at SS on sign-off's parasitics fell
from 234.1 to 186.7 ps, since its reset path now passes the lane's two
new gates, and its worst hold at FF rose from 29.2 to 49.8 ps.

4.3 Open items
--------------

The items below are open. The known limits of release 1.4 still hold.

- Row pair 0's vertical table keeps 31.6 ps for its two halves at
  0.832 ns, against 66 ps in release 1.3 (design review DR82). The fix
  needs a new layout, which a metal-only ECO cannot give.
- The clip flag mask has no bench run of its own, since sign-off takes
  at most 12 runs; its cases are in the config and reset_core runs and
  in the vectors. A clip control packet in flight when the core reset
  starts is covered by random traffic only. Where the mask acts inside
  the pipeline cannot be seen at the ports and rests on the equivalence
  with the patched RTL.
- Release 1.5 is made on release 1.4's layout, so release 1.4's open
  layout items stand: the worst clock tree pin at 51.7 ps against the
  flow's 50 ps aim, the vertical tables' write halves under 60 ps, the
  east spare reach of 21.5 um, and no flip-flop in the channel sets.


====================
5 Release 1.4
====================

Release 1.4 is revision B: a new layout of release 1.3's function, with
ECO 1's clip flag folded into the sources and spare cells placed in the
base layers, so that the next change can be made in the metal and via
layers alone. It also fixes the layout findings that releases 1.2 and
1.3 left open. Ports, pins, pin order, outline, macro placement, bump
plan, pipeline, latency and function are those of release 1.3, and one
layout, built at the 1.2 GHz constraints, signs off at 1.05 GHz and at
1.2 GHz.

5.1 Changes
-----------

The changes are listed below. Specification sections 6, 9, 10, 11 and
16 derive them, and runs 023 and 024 record the fold and the layout
work.

===================  =====================================================================
Item                 Change
===================  =====================================================================
Sources              ECO 1's RTL, model and testbench patches applied to ``rtl/``,
                     ``model/`` and ``tb/``; the model writes the four vector files into
                     ``tests/cases/`` (clip.vec new). They equal release 1.3's patched
                     copies and the locked bench and vectors (run 023). ECO 1's patches,
                     stage, tap proof, configurations and views are gone from the head
Spare cells          36 clusters of 14 LVT cells (2 SDFHx1, 2 NAND2x1, 2 NOR2x1,
                     AOI22xp5, OAI22xp5, XOR2xp5, 2 INVx2, BUFx4f, TIELOx1, TIEHIx1) on
                     a 20 um grid, 16 in the middle band and 20 in the east, and a set
                     of INVx2, BUFx4f and TIELOx1 at the die-edge end of each texel
                     channel; 528 cells, every input on its cluster's TIELO, outputs
                     open, checked after every stage (``views/spares.txt``)
Region recovery      strictly narrower cells only (DR51); the budgets count the spares
Macro clock lead     measured on each macro's own read registers, both halves timed at
                     every step (DR49); inverters fixed at INVx11 LVT before the tree
                     (DR53); lead buffers on legal sites, unloaded chains removed whole
                     (DR54)
Clock tree           tree nets held to 40 ps at the placement estimate before the
                     leads; the slew repair also sizes clock gates; the ECO holds the
                     tree under 45 ps and repairs setup and hold in a round that
                     changes a clock cell (DR75)
Port budgets         the flow's two-corner sessions read port hold at both corners at
                     least as tightly as sign-off (DR74)
Power grid           M8 and M9 pairs at 1.111 um, under the bump pads (DR33); 2 x 2
                     cuts where the M5 straps cross the macros' M4 bars (DR31); a VDD
                     M6 strap along the north edge
Scan                 16 chains of 457 to 580 flops in a new order
                     (``views/scan_chains.txt``); no spare in a chain
Views                every view of both grades rebuilt in ``views/`` and
                     ``views/1200/``, with the spare list
===================  =====================================================================

A later metal-only ECO uses the spares by the rules of specification
section 16.8 and the integration notes. The record of run 025 frames the
clusters on the layout.

5.2 Sign-off
------------

Release 1.4 is commit 53f68aa. It is signed off by ``make signoff
RELEASE=1`` and ``make signoff RELEASE=1 GRADE=1200`` in a clean checkout
with an empty build folder: run 026 gave SIGNOFF PASS with 30 checks
passed in each grade (frozen, antenna, levels and faults not
applicable), with the record of run 025, every view rebuilt equal, and
the own checks passed 7 of 7 in each; the final DEF rebuilt with run
025's md5 (bfd443ac...). Run 025 recorded the layout in both grades in
the working build of 15e7825. Later commits change documents and
records only.

After ``git checkout 53f68aa`` the same commands in a clean checkout
rebuild release 1.4, as does ``BASE=1`` at 4ca04ff. Its RTL, model,
testbench and vectors are release 1.3's patched copies, folded into the
sources in run 023. Against the lock set at the fold of ECO 2, release
1.4's configuration at 4ca04ff, where release 1.4's sources stand
unchanged, gives ``FAIL  lock  2 of 3 items passed`` on the testbench,
clip.vec and config.vec (run 029). The lock check was not run at 53f68aa
itself. A whole sign-off of release 1.4 therefore ends in SIGNOFF FAIL
on the lock check, and its figures stand as runs 025 and 026 recorded
them. The main figures are given below against those of release 1.3.

==================================  ==================  ==================  ==================  ==================
Figure                              Release 1.3,        Release 1.4,        Release 1.3,        Release 1.4,
                                    1.05 GHz            1.05 GHz            1.2 GHz             1.2 GHz
==================================  ==================  ==================  ==================  ==================
Setup slack at SS, func             +77.8 ps            +70.5 ps            +18.1 ps            +15.5 ps
Hold slack at SS and FF             +15.0 ps, +5.1 ps   +10.3 ps, +6.4 ps   +15.0 ps, +5.1 ps   +10.3 ps, +6.4 ps
Static IR drop, VDD / VSS           0.86 % / 0.79 %     0.73 % / 0.78 %     0.98 % / 0.90 %     0.84 % / 0.88 %
Power at TT, workload               120.7 mW            120.8 mW            137.2 mW            137.3 mW
Cell area, cells                    8,324.5 um2,        8,333.1 um2,        same layout         same layout
                                    52,951              53,066
Spare cells                         none                528                 same layout         same layout
Regions (channels, middle, east)    24.9 / 69.9 / 69.1  24.7 / 69.9 / 69.3  same layout         same layout
SLVT share                          25.4 %              28.3 %              same layout         same layout
Worst clock slew at SS              51.7 ps             51.7 ps             same layout         same layout
Spare reach, band / east            none                18.9 / 21.5 um      same layout         same layout
Sustained cosited 8K rate           4.07 Gpixel/s       4.07 Gpixel/s       4.657 Gpixel/s      4.657 Gpixel/s
Latency, request to result          12 cycles           12 cycles           12 cycles           12 cycles
==================================  ==================  ==================  ==================  ==================

The worst setup path of both grades is the read of row pair 0's vertical
table, where the 1.2 GHz grade keeps +15.5 ps against the release bar of
+10 ps. The channel sets' spare reach is 30.1 um. The worst hold path at
FF is a shift path; the request and fill port paths keep more than the
5.1 ps of release 1.3. The spares add about 0.3 uW of leakage at TT.

5.3 Known limits
----------------

The limits of release 1.3 below still hold where they concern the
layout's method (typical-only macro views, no current density, the
model writer's dropped exceptions, the untestable 16-cycle reset hazard,
the reset-pin edge counts and the estimated tree part of the duty-cycle
allowance). In addition:

- The worst clock tree pin reads 51.7 ps at SS on sign-off's
  parasitics, behind a BUFx24 that is already the largest size, 1.7 ps
  over the flow's 50 ps aim and within the 60 ps limit (DR53).
- The write halves of the vertical tables keep less than the 60 ps
  that the plan asked: 18.0 ps (row pair 0) and 41.8 ps (row pair 1) at
  0.832 ns, with 13.6 and 36.3 ps on the read halves. The lead is chosen
  on placement estimates, where the two halves of a table are too short
  to give 60 ps to the write, and the read half needs about 20 ps of
  lead (DR49). Row pair 0 keeps less on both halves than in release 1.3
  (34.7 and 31.3 ps).
- The east region's spare reach is 21.5 um against the plan's "about
  20 um" and the check's limit of 22 um; four east clusters stand in the
  narrow channels between coefficient macros.
- The channel sets hold no flip-flop, so a new register in a texel
  channel stays an ECO of every layer.
- A lead buffer that the ECO sizes up moves the lead that the tree
  stage set, and the leads are not checked again; sign-off's slack of
  the macro halves covers the result (DR81).


====================
6 Release 1.3
====================

Release 1.3 is release 1.2 with functional ECO 1, the clip flag in
result bit 31 (interface section 3.2, specification section 15). The
change is an ECO on the routed release 1.2 database, which make rebuilds
from release 1.2's unchanged RTL, testbench, constraints and flow and
checks against run 018's DEF (md5 02364cd0...).

6.1 Changes
-----------

The changes are listed below. Specification section 15 derives them and
run 019 records the ECO.

===================  =====================================================================
Item                 Change
===================  =====================================================================
Result bit 31        1 when the clamp limited R, G or B of the pixel (v < clamp low or
                     v > clamp high), 0 otherwise; 0 in a disabled lane and in a slot
                     without a pixel request (interface section 3.2)
RTL                  ``eco/eco1/rtl.patch``: one clip register per channel in S10, their
                     OR ANDed with the lane enable into result bit 31 in S11
Model, testbench     ``eco/eco1/model.patch`` and ``bench.patch``: the flag in both
                     references, the directed file clip.vec, a count of flagged pixels in
                     every run; twelve runs as before
Layout               ECO on the routed release 1.2 database: 36 cells added (12 clip
                     registers, 12 inverters, 4 NAND3, 4 AND2, 4 delay cells), 4 ties
                     removed, no cell moved or resized, 96 nets rerouted
Taps                 the 12 pass selects of the channel clamps, proved the complement of
                     each channel's clip; no comparator added
Scan                 12 clip registers stitched into eight clk_core chains, now 457 to
                     460 flops long
Sign-off             ``signoff/chroma_sampler_eco1.toml`` and
                     ``chroma_sampler_eco1_1200.toml`` with a ``[frozen]`` table against
                     release 1.2 and goals on the ECO's changes; ``make signoff`` judges
                     them, ``BASE=1`` the release 1.2 configurations
Own checks           the tap proof and the proof against release 1.2 at scan_en 0 join
                     the six checks
Views                every view of both grades from the ECO layout, in ``views/eco1``
                     and ``views/eco1/1200``; res_data[32l+31] now has an arc from
                     ``clk_core``; release 1.2's views stay in ``views``
Documents            interface 3.2, specification 15, integration notes, design review
                     (E1 to E4 and the review of the ECO), run records 019 to 021
===================  =====================================================================

6.2 Sign-off
------------

Release 1.3 is commit f32b6d2. It is signed off by ``make signoff
RELEASE=1`` and ``make signoff RELEASE=1 GRADE=1200`` in a clean
checkout with an empty build folder, which build release 1.2, check its
DEF against run 018's, make the ECO and judge the ECO configurations. In
a fresh clone, run 022 gave ``SIGNOFF PASS chroma_sampler_eco1: 31
passed`` and ``SIGNOFF PASS chroma_sampler_eco1_1200: 31 passed``
(antenna, levels and faults not applicable), with the record of run 020,
the frozen check and the ECO's goals, and the own checks passed 8 of 8
in each; both layouts and every view rebuilt byte for byte. Commit
8cd47a6, which adds the recorded figures of run 020, passed the same way
in run 021; f32b6d2 then made the patched bench check the fill FIFO's
capacity in both halves of its pointer range (DR73). Later commits
change documents and records only. The same commands after ``git
checkout f32b6d2`` rebuild release 1.3.

The lock set at the fold of ECO 1 holds release 1.3's patched testbench
and vectors. Against it, ``signoff run signoff/chroma_sampler.toml
--only lock`` at f32b6d2 fails with ``FAIL  lock  2 of 3 items passed``
and the line below, and the ECO configuration gives ``1 of 2 items
passed`` with the same files (run 023).

::

    fail files: 5 of 8 locked files are missing or changed: tb/chroma_sampler_tb.sv, tests/cases/basic.vec, tests/cases/clip.vec, tests/cases/config.vec, tests/cases/extremes.vec

A whole sign-off of release 1.3 therefore ends in SIGNOFF FAIL on the
lock check, and its figures stand as run 022 recorded them. The figures
of run 022 at f32b6d2, which equal those of runs 019 to 021, are given
below against release 1.2's of run 018.

==================================  ==================  ==================  ==================  ==================
Figure                              Release 1.2,        Release 1.3,        Release 1.2,        Release 1.3,
                                    1.05 GHz            1.05 GHz            1.2 GHz             1.2 GHz
==================================  ==================  ==================  ==================  ==================
Setup slack at SS, func             +77.8 ps            +77.8 ps            +18.1 ps            +18.1 ps
Hold slack at SS and FF             +15.0 ps, +4.8 ps   +15.0 ps, +5.1 ps   +15.0 ps, +4.8 ps   +15.0 ps, +5.1 ps
Static IR drop, VDD / VSS           0.86 % / 0.79 %     0.86 % / 0.79 %     0.98 % / 0.90 %     0.98 % / 0.90 %
Power at TT, workload               120.7 mW            120.7 mW            137.2 mW            137.2 mW
Cell area, cells                    8,318.6 um2,        8,324.5 um2,        same layout         same layout
                                    52,919              52,951
Regions (channels, middle, east)    24.9 / 69.9 / 69.0  24.9 / 69.9 / 69.1  same layout         same layout
SLVT share                          25.4 %              25.4 %              same layout         same layout
Sustained cosited 8K rate           4.07 Gpixel/s       4.07 Gpixel/s       4.657 Gpixel/s      4.657 Gpixel/s
Latency, request to result          12 cycles           12 cycles           12 cycles           12 cycles
==================================  ==================  ==================  ==================  ==================

The worst setup into the channel registers at 0.832 ns moved by at most
1.2 ps in any lane, and the clip registers keep +51.6 ps or more at SS.
Hold at FF rose 0.3 ps with the incremental route. No other cell of
release 1.2 moved or changed size, and sign-off's frozen check found its
ports, pins, pin order, outline and placement intact. The added cells
are marked on the layout in the record of run 019.

6.3 Known limits
----------------

The limits of release 1.2 below still hold. In addition:

- The plan held a lane's flag in one register. The layout could not
  meet setup that way (up to -45.7 ps at 0.832 ns), because a lane's
  three channels lie up to 93 um apart along the east edge, so the flag
  is held per channel, in 12 registers instead of 4, and result bit 31
  takes their OR in the next stage (specification 15.3). The folded RTL
  has the same form.
- No net of release 1.2 equals v > clamp high; the ECO taps each
  channel's pass select instead, which adds one inverter input to each
  of these critical selects (about 1 ps).
- Seven untouched nets beside the new cells were moved by the router;
  every other untouched net keeps its wires.
- The proof against release 1.2 covers the functional mode with the SI
  pins cut; the shift mode rests on the scan shift simulation.
- One mutant of logic outside the ECO survives in a draw of another
  seed than the configured one: a staged line written during the flush
  after a reset, which the interface leaves free. The patched bench
  checks the fill FIFO's capacity twice, so that a fault in one bit of
  its read pointer synchronizer is caught (DR73); the locked bench of
  release 1.2 does not.


====================
7 Release 1.2
====================

Release 1.2 adds the 1.2 GHz speed grade. One layout, built at the
1.2 GHz constraints, serves both grades (run 016).

7.1 Changes
-----------

The changes are listed below. Run 016 records the trial layouts and the
kept one, and specification sections 6.3 and 14 derive them.

===================  =====================================================================
Item                 Change
===================  =====================================================================
Layout grade         synthesis and layout at the 1.2 GHz constraints (``LAYOUT_GRADE``
                     1200); the 1.05 GHz grade is signed off on the same layout
Duty-cycle           53 ps at 1.05 GHz (52.2 ps derived; release 1.1 held 48 ps), 48 ps at
allowance            1.2 GHz (46.2 ps derived), from the mode variable
                     ``DUTY_ALLOWANCE_PS``; 505 ps in the shift mode
Threshold swaps      LVT and RVT cells of paths under the margin take SLVT ahead of each
                     repair (after the tree, on global routes, in the ECO), under a 30 %
                     cap; SLVT is 25.4 % of cells, against 7.7 %
Repair               the router's setup repair changes failing paths alone; hold repair
                     may use the kit's delay cells
Macro clock lead     a macro short of its aim hangs its clock inverter on a net above
                     through a buffer of its own; the vertical tables aim at 55 ps
Power grid           ``VSS`` M6 straps between the core's M6 straps over the texel rows,
                     ``VDD`` M7 straps between the M7 straps over the coefficient macros
ECO                  a region over its budget gives area back by sizing down; clock nets
                     over the slew aim may take BUFx24
Open items           one list, ``tb/pending``, since the testbench is locked; it is empty
Views                every view of both grades written again from the new layout
Documents            specification sections 6.3, 10, 11 and 14, integration notes, design
                     review (DR49 to DR62), run records 016 to 018
===================  =====================================================================

7.2 Sign-off
------------

Release 1.2 is commit 9632c0c, the commit that adds the recorded
figures of run 017 to ``runs/signoff.csv``. It is signed off by ``make signoff RELEASE=1`` and
``make signoff RELEASE=1 GRADE=1200`` in a clean checkout of the release
commit with an empty build folder (run 018), after both configurations
recorded their figures with ``--record`` (run 017). Run 018 gave
``SIGNOFF PASS chroma_sampler: 30 passed`` and ``SIGNOFF PASS
chroma_sampler_1200: 30 passed`` (frozen, antenna, levels and faults not
applicable), the own checks passed 6 of 6 in each, and the layout and
views rebuilt byte for byte. Later commits change documents and records
only. ``git checkout 9632c0c && make signoff RELEASE=1``, and the same
with ``GRADE=1200``, in a clean checkout rebuild release 1.2.

At release 1.3, ``make signoff BASE=1`` and ``make signoff BASE=1
GRADE=1200`` judged the same layout with the release 1.2 configurations
and gave ``SIGNOFF PASS chroma_sampler: 30 passed`` and ``SIGNOFF PASS
chroma_sampler_1200: 30 passed``, records 17 of 17 and own checks 6 of
6, without the release bars (runs 021 and 022). Against the lock set at
the fold of ECO 1, the lock check at 9632c0c fails on the same five files
as at f32b6d2 (run 023), so a whole sign-off of release 1.2 ends in
SIGNOFF FAIL on it, and its figures stand as run 018 recorded them. The
main figures are given below against release 1.1.

==================================  ==================  ==================  ==================
Figure                              Release 1.1         Release 1.2,        Release 1.2,
                                    (1.05 GHz)          1.05 GHz            1.2 GHz
==================================  ==================  ==================  ==================
Setup slack at SS, func             +57.3 ps            +77.8 ps            +18.1 ps
Hold slack at SS and FF             +9.1 ps, +6.7 ps    +15.0 ps, +4.8 ps   +15.0 ps, +4.8 ps
Static IR drop, VDD / VSS           0.84 % / 0.88 %     0.86 % / 0.79 %     0.98 % / 0.90 %
Power at TT, workload               120.2 mW            120.7 mW            137.2 mW
Cell area, cells                    8,218 um2, 52,650   8,319 um2, 52,919   same layout
Regions (channels, middle, east)    23.3 / 68.5 / 69.1  24.9 / 69.9 / 69.0  same layout
SLVT share                          7.7 %               25.4 %              same layout
Sustained cosited 8K rate           4.07 Gpixel/s       4.07 Gpixel/s       4.657 Gpixel/s
Latency, request to result          12 cycles           12 cycles           12 cycles
==================================  ==================  ==================  ==================

At 1.05 GHz the layout has more setup slack than release 1.1, because
swaps and repair at 0.832 ns leave more slack at 0.952 ns, and the
larger duty-cycle allowance costs the half-cycle paths 5 ps there. Hold
at FF is lower in both grades, since it does not depend on the period:
the two worst FF hold paths are set by clock skew, a fill port register
whose clock arrives 23 ps after the mean and a register pair whose
clocks lie 37 ps apart. At 1.05 GHz the drop is 0.86 % on ``VDD``,
0.02 points above release 1.1, with 0.4 mW more power and the worst pin
at the same north-edge clock inverter, and 0.79 % on ``VSS``, 0.09
points below, with the new M6 straps. Both are lower than at 1.2 GHz
with the power.

7.3 Known limits
----------------

The limits of release 1.1 below still hold, but for the macro clock
leads, which now aim at 40 and 55 ps. In addition:

- The ``VDD`` drop at 1.2 GHz is 0.98 %, within the block's share of
  1.0 % with 0.02 points to spare; the 0.95 % that the closure plan asked
  of the grid is met on ``VSS`` only. The worst pin is a macro clock
  inverter at the north edge.
- The write half of row pair 0's vertical table keeps 34.7 ps at
  0.832 ns, below the 60 ps that the closure plan meant to keep. The
  lead of 64 ps is measured against the mean of all registers, so it
  gives the read about 15 ps and costs the write about 90 ps (DR49).
- Review findings that need a layout change stay open: the region
  recovery's choice of equal-width cells (DR51), the macro clock
  inverters' sizing after the leads are set (DR53) and the lead buffer
  code's gaps (DR54).
- Hold at FF has 4.8 ps of sign-off margin at the request and fill
  ports, against 6.7 ps at release 1.1.
- The channels stand at 24.9 % of their 25 % budget after the ECO's
  sizing; an ECO that adds cells near the texel banks must be checked
  against it.
- Release 1.1's rebuild command (``git checkout a5a092f && make signoff
  RELEASE=1``) now ends in a failed lock check, because today's lock
  holds the 1.2 GHz grade's limits and the changed testbench, which that
  commit lacks or predates (section 8.2).


====================
8 Release 1.1
====================

Release 1.1 keeps the block's own static IR drop within 1.0 % of the
supply on each rail, so that the texture unit has the other 1.0 % of the
specification's 2 % for its grid and bumps. Release 1.0 left it 0.44 %
on ``VDD`` and 0.56 % on ``VSS``. The RTL, outline, macro placement, pins
and bump plan are those of release 1.0. After release 1.1 the core reset
minimum became 17 core cycles, since 16 cover 1.05 GHz but not 1.2 GHz.

8.1 Changes
-----------

The changes are listed below. Run 011 records the breakdown of the
release 1.0 drop, the grids tried and the layout, and the specification's
section 10 derives the grid.

===================  =====================================================================
Item                 Change
===================  =====================================================================
Power grid           M8 and M9 straps of 0.496 um alternating between the rails every
                     0.555 um, a strap of each rail under every pad row and column of its
                     rail; M7 straps of 0.544 um every 2.7 um; M5 and M6 as before
Feed points          the same bump plan written on the new straps: 150 ``VDD`` and 180
                     ``VSS`` points in place of 30 and 36
Sign-off             the block's share of the drop, 1.0 %, is a goal of the configuration
Clock tree           the macro clock lead sizes the upper net's driver up to BUFx16f
ECO                  a clock net that routing takes over the slew aim gets its driver one
                     size up
Drop analysis        the router's analysis fed at the bump points, and a breakdown of the
                     drop by level, macro and region with a map of each rail
                     (``make ir-layers``, ``make ir-report``)
Views                LEF (new M9 straps), Liberty and SDC written again from the new layout
Documents            specification sections 6.3, 10 and 11, integration notes, design
                     review (DR30 onwards)
===================  =====================================================================

8.2 Sign-off
------------

Release 1.1 is commit a5a092f. It is signed off by ``make signoff
RELEASE=1`` in a clean checkout of the release commit (run 013), after
``make signoff RECORD=1`` recorded its figures on commit 6ab65e6, whose
RTL, scripts and settings differ from it in comments only (run 012). The later commits of
the release change documents and records only. The main figures are given
below against release 1.0.

Against the lock of release 1.2, ``signoff run --only lock`` in a clean
checkout of a5a092f fails: 2 of the 7 locked files are missing or
changed there, the 1.2 GHz grade's limits (added later) and the
testbench (17-cycle core reset). Against the lock set at the fold of
ECO 1, which also holds release 1.3's patched testbench and vectors, the
same check at a5a092f fails with the line below (run 023).

::

    6 of 8 locked files are missing or changed: signoff/chroma_sampler_1200.limits.toml, tb/chroma_sampler_tb.sv, tests/cases/basic.vec, tests/cases/clip.vec, tests/cases/config.vec and 1 more

``git checkout a5a092f && make signoff RELEASE=1`` in a clean checkout
rebuilds release 1.1, and its sign-off ends in SIGNOFF FAIL on the lock
check. Release 1.1's figures stand as run 013 recorded them.

==================================  =====================  ==================  ==================
Figure                              Target                 Release 1.0         Release 1.1
==================================  =====================  ==================  ==================
Setup slack at SS, func             0 ps or more           +31.8 ps            +57.3 ps
Hold slack at SS and FF             0 ps or more           +16.9 ps, +5.5 ps   +9.1 ps, +6.7 ps
Static IR drop, VDD                 1.0 % (block's share)  1.56 %, 10.9 mV     0.84 %, 5.9 mV
Static IR drop, VSS                 1.0 % (block's share)  1.44 %, 10.1 mV     0.88 %, 6.1 mV
Power at TT, workload               (none)                 120.3 mW            120.2 mW
Cell area                           regions 25/70/70 %     8,213 um2           8,218 um2
Middle band and east density        70 %                   68.5 %, 69.0 %      68.5 %, 69.1 %
Sustained cosited 8K rate           2.03 Gpixel/s          4.07 Gpixel/s       4.07 Gpixel/s
Latency, request to result          constant, at most 16   12 cycles           12 cycles
==================================  =====================  ==================  ==================

8.3 Known limits
----------------

The limits of release 1.0 below still hold, but for hold at FF, which
now has 6.7 ps of sign-off margin, and the region densities, which stand
at 68.5 % and 69.1 %. In addition:

- The drop figures rest on the estimated macro power and on the bump
  plan of the integration notes. A top that feeds the block in another
  way must repeat the analysis.
- No current density is judged, because the kit gives no limit. The
  largest wire current on M9 fell from 6.8 mA to 1.3 mA (run 011).
- M7 gives up 41 % of its tracks to the straps, and the router moves
  about 2 points of the logic's vertical wiring from M7 to M3 and M5.
- A macro whose clock lead stops at the tree's slew aim keeps less than
  40 ps of lead. On this layout the leads are 14 to 75 ps, and the worst
  read path holds 57.3 ps of slack at SS.
- The M8 and M9 straps drift 0.05 um west of the bump pads in every
  50 um, so the westmost fed strap of a pad lies partly outside it (at
  worst 0.26 of its 0.496 um under the pad) and is fed over its whole
  square (DR33).
- The crossings of the M5 straps with the macros' M4 bars carry 1 x 2
  cuts where 2 x 2 would fit, and a table macro reaches M6 through 24
  vias (DR31). No limit is broken, because the kit gives none.


====================
9 Release 1.0
====================

Release 1.0 is the first hand-off of ``chroma_sampler`` to the texture
unit. It is the four-lane block closed flat on ASAP7 at 1.05 GHz, on the
memory release without the 256x128 macro, with the duty-cycle allowance
of the half-cycle macro paths and the outline fixed at RTL freeze. It is
commit f023eaa, and ``make signoff RELEASE=1`` in a clean checkout of it
rebuilds it (section 9.2).

9.1 Release contents
--------------------

The release holds the items below.

===============  ===========================================================================
Item             Content
===============  ===========================================================================
Design           RTL at LANES = 4 in ``rtl/``, frozen at commit 01a02c7. The one change
                 after the freeze moves the four-tap carry-save sum into ``tap_sum`` and is
                 proved equal to the frozen RTL (``make equiv-frozen``, DR28)
Testbench        12 runs in ``tb/``, the reference model and its vectors in ``model/`` and
                 ``tests/cases/``
Constraints      ``constraints/func.sdc`` and ``constraints/shift.sdc``, and the view
                 constraints of both modes
Flow             synthesis, scan, floorplan, power grid, placement, clock tree, routing,
                 finishing and the routed ECO, driven by ``make layout``
Views            LEF, Liberty for the func and shift modes at SS, TT and FF, the SDC of
                 each mode, macro placement, pin order and scan chain order in ``views/``;
                 GDS, netlist and SPEF at SS, TT and FF built by ``make views``
Documents        specification, interface, design review (DR1 to DR28), integration notes
===============  ===========================================================================

The committed views are rebuilt by ``make views`` and held equal to the
rebuild by the sign-off command. The integration notes now describe the
layout of release 1.1; the outline, pins and macro placement are the same
as in release 1.0.


9.2 Sign-off
------------

The release is signed off by ``make signoff RELEASE=1`` in a clean
checkout of the release commit. The make target rebuilds synthesis, the
layout with its ECO and the views, runs the sign-off command with its
release bars, and then the project's own checks. The run and its verdict
lines are recorded in the run records as run 009. Its layout is the same
as that of run 007, the recorded sign-off of the closure work, and its
power feed points are those of run 008. Run 009, on commit f023eaa, gave
SIGNOFF PASS with 30 checks passed (frozen, antenna, levels and faults
not applicable), and the project's own checks passed 6 of 6. ``git
checkout f023eaa && make signoff RELEASE=1`` in a clean checkout rebuilds
release 1.0. No later lock was checked at f023eaa, and release 1.0's
figures stand as run 009 recorded them.

The main figures of runs 007 and 008 are given below.

==================================  =====================  ==================
Figure                              Target                 Run 007 or 008
==================================  =====================  ==================
Setup slack at SS, func             0 ps or more           +31.8 ps
Hold slack at SS and FF             0 ps or more           +16.9 ps, +5.5 ps
Worst half-cycle macro path, SS     0 ps or more           +31.8 ps
Static IR drop (run 008)            2 % per rail           1.56 %
Power at TT, workload               (none)                 120.3 mW
Sustained cosited 8K rate           2.03 Gpixel/s          4.07 Gpixel/s
Latency, request to result          constant, at most 16   12 cycles
Die                                 29,600 to 29,800 um2   29,787.5 um2
==================================  =====================  ==================


9.3 Known limits
----------------

The limits below are known at release, each with its reason.

- The SRAM macros have typical timing and power views only. Every path
  into or out of a macro carries a 10 % derate at every corner, and the
  power and IR figures rest on the stated macro powers. These figures
  are estimates until the memory vendor delivers corner views.
- The timing models leave out exceptions given with ``-through`` or
  ``-to``, among them the bounds and hold false paths of the crossings
  between ``clk_core`` and ``clk_fill``. The crossings are bounded inside
  the block only, and a model may read a crossing tighter than the
  block holds it.
- The shift-mode models keep the arc set of the functional mode, with
  shift-mode values, which is pessimistic and not wrong.
- Hold at FF has 5.5 ps of sign-off margin. The flow reads the port paths
  about 2 ps kinder than the sign-off command, because each picks its own
  reference register for the mean clock arrival, so the routed ECO holds
  6 ps on its own reading.
- The middle band and the east stand at 68.5 % and 69.0 % against their
  budget of 70 %, so an ECO that adds more than about 60 um2 of cells in
  the east must be checked against it.
- The block holds 22 macros, not the 19 of the two-lane plan, because
  the sizing rule chose four lanes. The limit is 24.
- Centered surfaces run at about half the cosited rate, because every
  row pair of a centered surface needs two requests (DR19).
- The 3:2 counter layers of ``tap_sum`` and ``color_matrix`` are alike
  and are not shared. The RTL after the freeze was changed only where a
  review finding asked for it.
