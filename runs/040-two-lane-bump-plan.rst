.. ----------------------------------------------------------------------
.. 040-two-lane-bump-plan.rst  the derivative's bump plan and its drop
.. ----------------------------------------------------------------------

##############################################
Run 040: bump plan of the two-lane derivative
##############################################

The derivative's first pass (run 037) was fed from the four-lane bump
checkerboard centred on its die, and sign-off read a static drop of
1.33 % on ``VDD`` and 1.31 % on ``VSS`` against the block's share of
1.0 % per rail. This run sets the phase of the bump array for the
derivative's die, chooses it from sign-off's drop analysis on grids
drawn again on run 037's final layout (``IR_GRID=1``), and writes the
grid settings and feed points of the chosen plan. The
layout itself was not run again: the work tree of 349484c held a copy
of run 037's build. Pad size and pitch stay as they are: 16 um pads,
50 um apart for each rail, with the rails 25 um apart in x and y.


1 Centred plan
==============

``make ir-report LEVEL=chroma_sampler_2lane`` on run 037's drop files
gave (``runs/040/drop_centred.txt``)::

    VDD: worst 9.33 mV (1.33%), mean over powered pins 5.63 mV; worst macro
         u_sampler.u_coefficient_store.g_lane[0].u_horizontal.u_ram 9.04 mV;
         worst logic macro_clock_inverter_0 at (196.7, 104.5) 9.33 mV
    VSS: worst 9.15 mV (1.31%), mean over powered pins 5.30 mV; worst macro
         u_sampler.u_texel_store.g_bank[3].u_hi.u_ram 7.63 mV;
         worst logic macro_clock_inverter_6 at (72.2, 104.8) 9.15 mV

On a die of 213.84 x 106.92 um the centred checkerboard keeps only the
pad centres that lie 8 um or more inside the die. ``VDD`` has three
columns (x = 56.92, 106.92 and 156.92 um) and two rows (y = 28.46 and
78.46 um), and ``VSS`` four columns (x = 31.92 to 181.92 um) and one
row at mid-height (y = 53.46 um). The worst ``VDD`` pin lies 40 um east
of the last ``VDD`` column and 26 um above a row, and the worst ``VSS``
pin 51 um above the only ``VSS`` row. The current that each pad feeds
(from the current files at the feed points) is listed below in mA.

=====  ==========================================================  ====  =====
Rail   Pads (x, y um): mA                                          Mean  Most
=====  ==========================================================  ====  =====
VDD    (56.92, 28.46) 24.91, (56.92, 78.46) 25.02,                 23.6  26.9
       (106.92, 28.46) 19.36, (106.92, 78.46) 19.47,
       (156.92, 28.46) 25.87, (156.92, 78.46) 26.89
VSS    (31.92, 53.46) 33.77, (81.92, 53.46) 35.41,                 35.4  36.3
       (131.92, 53.46) 36.25, (181.92, 53.46) 36.09
=====  ==========================================================  ====  =====

The drop by routing level (``make ir-layers LEVEL=chroma_sampler_2lane
THREADS=4``, ``runs/040/layers_centred.txt``) is summarized below in mV
at the worst macro and logic pin of each rail. It comes from the
router's analysis, which reads 0.2 mV more than sign-off on ``VDD`` and
1.5 mV more on ``VSS`` here, and the levels add up to its drop within
5 %.

========  =========  =========  =========  =========
Levels    VDD macro  VDD logic  VSS macro  VSS logic
========  =========  =========  =========  =========
M1 to V3  0.03       1.16       0.03       1.71
M4, V4    0.64       0.27       0.37       0.30
M5, V5    0.98       0.21       0.59       0.59
M6, V6    0.68       0.54       0.23       0.15
M7, V7    0.83       0.76       1.98       1.83
M8, V8    4.16       4.34       1.51       1.22
M9        1.88       1.81       4.72       4.44
Drop      9.39       9.49       9.87       10.64
========  =========  =========  =========  =========

M8 and M9 take 53 to 65 % of the drop. ``VDD`` current runs east and
west on M8 from too few columns, and ``VSS`` current north and south on
M9 and M7 from its one row.


2 Bump plan
===========

Eight columns and four rows of pads fit on the die with every centre
8 um or more inside its edges. ``VDD`` takes the odd columns and rows,
counted from the south-west, and ``VSS`` the even ones, which puts
``VDD`` on the east column and the top row, beside the coefficient
macros and the top rows where the centred plan was worst. Each rail
then has four columns and two rows, eight pads. The phase is the
array's shift east (x) and north (y) from its centred place. The
margins allow the east ``VDD`` column between x = 183 and 205.84 um
(phase x from -23.92 to -1.08 um) and the top ``VDD`` row between
y = 83 and 98.92 um (phase y from 4.54 to 20.46 um).

Within those bounds the two rails trade their far corners. The corner
farthest from the ``VDD`` pads is the south-west, over the west strip
and bank 4's lo macro, and the corner farthest from the ``VSS`` pads is
the north-east, over the coefficient macros and the east region. A
phase to the east and north helps ``VSS`` and hurts ``VDD`` in both
directions. ``scripts/power_sources.py`` takes the phase as
``--phase-x`` and ``--phase-y`` (0 by default, which writes the
centred points byte for byte: the same output as before on the
four-lane final DEF, release 1.6's 54b32a31, and on run 037's DEF),
and ``make power-sources`` passes the level's setting.


3 Trials
========

Each trial set the M8 and M9 offsets of ``grid_straps`` so that a
strap of each rail lies within 0.01 um of every pad row and column of
its rail, drew the grid again on a copy of run 037's final layout and
wrote its DEF (``flow/ir_analysis.tcl`` with ``IR_GRID=1`` and
``IR_WRITE_DEF``), wrote the feed points from that DEF with the phase,
and ran the router's analysis on it in seconds. The trials chosen for
sign-off ran ``signoff run TRIAL.toml --only ir --out DIR -j 2`` on a
copy of the derivative's configuration outside the repository, with
the trial DEF and feed points, in about 8 minutes each (the power of
run 037's workload, 99.1 mW, measured again). The trials are listed
below, ``VDD`` / ``VSS``.

=====  ===============  =============================  ===============
Trial  Phase x, y (um)  Sign-off                       Router, mV
=====  ===============  =============================  ===============
-      centred          1.33 / 1.31 % (9.33 / 9.15)    9.49 / 10.60
A      -12.50, +12.50   0.77 / 0.95 % (5.41 / 6.62)    6.23 / 7.89
B      -1.08, +20.46    not run                        9.65 / 5.72
C      -5.00, +12.50    not run                        7.43 / 7.06
D      -5.00, +15.00    not run                        7.86 / 6.60
E      -8.92, +14.54    0.90 / 0.82 % (6.33 / 5.73)    7.09 / 6.95
F      -10.92, +13.54   0.82 / 0.88 % (5.76 / 6.17)    6.61 / 7.44
H      -10.92, +14.54   0.85 / 0.87 % (5.95 / 6.06)    6.82 / 7.25
H2     -10.92, +14.445  0.84 / 0.87 % (5.88 / 6.08)    6.80 / 7.26
=====  ===============  =============================  ===============

Trial A centres the eight-by-four array on the die. It leaves ``VSS``
worst at the north-east, 27 um from the east ``VSS`` column and 39 um
from the upper ``VSS`` row (``macro_clock_inverter_0`` at 196.7,
104.8 um in the router's analysis, ``clkbuf_leaf_5__07027_`` at 196.6,
89.6 um at sign-off), while ``VDD`` has room to spare. Trial B, at the
east and north bounds, reverses that. Trials C and D gave the slopes of
the worst pins in the router's analysis: the south-west ``VDD`` pins
rise by about 0.17 mV for each um of phase east and as much for each um
north, and the north-east ``VSS`` pins fall by about 0.15 and 0.19 mV.
``macro_clock_inverter_6`` at the top edge (72.2, 104.8 um) follows the
phase in y alone. Trial E put the router's two rails level at about
7.0 mV, with every pad on a whole micrometre. Sign-off then read
``VDD`` 0.6 mV above ``VSS``, since it reads 0.8 mV less than the
router on ``VDD`` and 1.2 mV less on ``VSS`` there. Trial F moved 2 um
west and 1 um south, which reversed the order (5.76 / 6.17 mV), so
sign-off's rails are level 0.6 of the way from E to F. Trial H takes
F's columns and E's rows, near that point, and keeps whole-micrometre
pads. Its worst pins are ``u_texel_store.g_bank[4].u_lo.u_ram`` (22.6,
23.3 um) on ``VDD`` and ``clkbuf_leaf_5__07027_`` (196.6, 89.6 um) on
``VSS``, the two far corners.

Trial H needs a new M8 offset (0.290 um), and the grid stage of its
settings, run on run 037's floorplan, moved both ends of every M7
strap by 0.096 um, because the grid extends each M7 strap to the last
M8 strap of its rail. Trial H2 keeps H's columns and puts the rows
0.095 um further south, at y = 17.905 + 25 k um, where M8 keeps the
first pass's offset of 0.194 um. Every special wire and via of H2's
grid on M7 and below then equals run 037's, and only M8, V8 and M9
change, so the signal routing sees no change. The drop moves by less
than 0.1 mV.

The bands were drawn for the centred plan. Each was changed at trial
E's phase in the router's analysis, and the M7 band also at trial H's
phase in sign-off, with the results below (``VDD`` / ``VSS``).

==============================================  =============  ===============
Band change                                     Sign-off, mV   Router, mV
==============================================  =============  ===============
none (trial E)                                  6.33 / 5.73    7.09 / 6.95
M7 straps at x = 170 to 198 um on VSS (E)       not run        7.09 / 6.66
M6 VSS straps over the texel rows removed (E)   not run        7.09 / 7.89
M6 VDD strap at the north edge removed (E)      not run        7.10 / 6.95
none (trial H)                                  5.95 / 6.06    6.82 / 7.25
M7 straps at x = 170 to 198 um on VSS (H)       5.95 / 5.89    6.82 / 6.98
==============================================  =============  ===============

The M6 ``VSS`` straps still keep about 0.9 mV off ``VSS`` at the top
rows and stay. The north ``VDD`` strap does nothing at either worst pin
now, but removing it would free its M6 track only in a new layout, so
it stays as routed. The M7
band would serve ``VSS`` better than ``VDD`` with the new plan, but at
sign-off it lowers the worst drop of the two rails by only 0.11 mV, and
any change on M6 or M7 needs a full new layout because those straps
cross the signal routing. The bands therefore stay as they are.


4 Chosen plan
=============

Trial H2 is the plan. Its pads are listed below.

=====  ======================  ==============  ====  ===========  ===============
Rail   Columns, x um           Rows, y um      Pads  Feed points  Largest offset
=====  ======================  ==============  ====  ===========  ===============
VDD    46, 96, 146, 196        42.905, 92.905  8     120          0.009 um
VSS    21, 71, 121, 171        17.905, 67.905  8     120          0.009 um
=====  ======================  ==============  ====  ===========  ===============

The largest offset is the distance from a pad row or column to the
nearest strap of its rail on M8 or M9. The figures of both plans are
compared below (sign-off's analysis unless the router is named, 99.1 mW
at TT, estimate).

=================================  ==============================  ==============================
Figure                             Centred (run 037)               Chosen (trial H2)
=================================  ==============================  ==============================
Drop, VDD                          1.33 %, 9.33 mV                 0.84 %, 5.88 mV
Worst VDD pin                      macro_clock_inverter_0          u_texel_store.g_bank[4].u_lo
                                   (196.7, 104.5 um)               (22.6, 23.3 um)
Drop, VSS                          1.31 %, 9.15 mV                 0.87 %, 6.08 mV
Worst VSS pin                      macro_clock_inverter_6          clkbuf_leaf_5__07027_
                                   (72.2, 104.8 um)                (196.6, 89.6 um)
Worst macro, VDD / VSS             9.04 / 7.63 mV                  5.88 / 5.26 mV
Mean drop over powered pins        5.63 / 5.30 mV                  2.88 / 2.70 mV
Pads, VDD / VSS                    6 / 4                           8 / 8
Mean current per pad, VDD / VSS    23.6 / 35.4 mA                  17.7 / 17.7 mA
Most loaded pad, VDD               26.9 mA at (156.92, 78.46)      24.2 mA at (46, 42.905)
Most loaded pad, VSS               36.3 mA at (131.92, 53.46)      24.4 mA at (171, 67.905)
Largest M8 / M9 current, VDD       1.55 / 1.43 mA                  1.10 / 1.13 mA
Largest M8 / M9 current, VSS       2.07 / 1.45 mA                  1.36 / 1.17 mA
Router, worst VDD / VSS            9.49 / 10.64 mV                 6.80 / 7.26 mV
=================================  ==============================  ==============================

The current that each pad of the chosen plan feeds is listed below in
mA (``runs/040/drop_chosen.txt``).

=====  ==============  ==============================================
Rail   Row             Pads (x um: mA)
=====  ==============  ==============================================
VDD    y = 92.905 um   46: 18.20, 96: 15.65, 146: 15.10, 196: 12.58
VDD    y = 42.905 um   46: 24.16, 96: 21.27, 146: 20.33, 196: 14.24
VSS    y = 67.905 um   21: 14.67, 71: 19.30, 121: 20.18, 171: 24.35
VSS    y = 17.905 um   21: 11.39, 71: 15.95, 121: 16.40, 171: 19.28
=====  ==============  ==============================================

The south-western ``VDD`` pad and the north-eastern ``VSS`` pad carry
the most, as the far corners of section 2 predict. At 24.4 mA the
texture unit's 1.0 % (7 mV) allows 0.29 ohm from its supply to each pad
of either rail. The maps are ``runs/040/drop_chosen_VDD.png`` and
``drop_chosen_VSS.png`` beside the centred plan's
``drop_centred_VDD.png`` and ``drop_centred_VSS.png``.

The drop by routing level of the chosen plan (``IR_GRID=1 make
ir-layers``, which draws the grid of the settings again on run 037's
database, ``runs/040/layers_chosen.txt``) is summarized below in mV.

========  =========  =========  =========  =========
Levels    VDD macro  VDD logic  VSS macro  VSS logic
========  =========  =========  =========  =========
M1 to V3  0.02       0.62       0.00       0.98
M4, V4    0.17       0.13       0.42       0.17
M5, V5    0.56       0.38       0.45       0.26
M6, V6    0.29       0.20       0.29       0.33
M7, V7    1.10       1.14       1.14       1.07
M8, V8    1.75       1.33       1.34       1.65
M9        2.64       2.76       2.73       2.56
Drop      6.76       6.80       6.69       7.26
========  =========  =========  =========  =========

M8 and M9 still take 58 to 65 % of the drop and M7 about 15 %, now
alike on both rails. Their straps already take 45 % of each layer for
each rail, so the pad pitch sets what is left, and M7 is the next
lever if the share is missed on a later layout. The router reads
7.26 mV (1.04 %) at the worst ``VSS`` pin where sign-off reads
6.08 mV, so its figures compare grids and do not judge the goal.


5 Settings
==========

The settings of the chosen plan are listed below.

======================================  ==========================  ==========================
Setting                                 Centred (run 037)           Chosen
======================================  ==========================  ==========================
``grid_straps`` M8 offset               0.194 um                    0.194 um
``grid_straps`` M9 offset               0.882 um                    1.073 um
``band_straps``                         as drawn                    unchanged
``level_bump_phase`` (mk/checks.mk)     (centred)                   -10.92 14.445
Feed points, VDD / VSS                  90 / 60                     120 / 120
======================================  ==========================  ==========================

M8 and M9 carry no signals, and with M8's offset kept no shape on M7
or below changes, so the plan asks nothing of the signal routing. The
grid stage of the new settings, run on a copy of run 037's floorplan,
drew the same special wiring as run 037's grid stage on every layer
below M8 and the same M5 to M9 straps and vias as trial H2's DEF, and
passed its connection check. The feed points in
``signoff/chroma_sampler_2lane.toml`` lie on the new grid's M9 straps
and on none of run 037's, so the configuration judges only a layout
with the new grid. The derivative's next layout draws it at its grid
stage, and ``make power-sources LEVEL=chroma_sampler_2lane`` on its
final DEF must give the same points again. The four-lane block's
settings and ``flow/pdn*.tcl`` were not changed.


6 Commands
==========

The commands of the run were::

    make ir-report LEVEL=chroma_sampler_2lane
    make ir-layers LEVEL=chroma_sampler_2lane THREADS=4
    LAYOUT_SETTINGS=TRIAL/settings.tcl IR_GRID=1 IR_DB=build/2lane/layout/final.odb \
        IR_OUT=TRIAL/write IR_WRITE_DEF=TRIAL/grid.def KIT_DIR=build/2lane/kit \
        ROUTER flow/ir_analysis.tcl
    python3 scripts/power_sources.py TRIAL/grid.def --phase-x -10.92 --phase-y 14.445
    signoff run TRIAL/trial.toml --only ir --out TRIAL/signoff -j 2
    make ir-report LEVEL=chroma_sampler_2lane IR_FILES=TRIAL/signoff/ir \
        IR_POWER=TRIAL/signoff/power/instances.tsv FINAL_DEF=TRIAL/grid.def IR_DIR=TRIAL/ir
    IR_GRID=1 make ir-layers LEVEL=chroma_sampler_2lane THREADS=4 \
        IR_POWER=TRIAL/signoff/power/instances.tsv IR_DIR=TRIAL/ir

``TRIAL`` is the folder of a trial and ``ROUTER`` the router's command
line of ``GRID_RUN``. The
router's quick analyses of section 3 ran the same script with
``IR_SOURCES`` in place of ``IR_WRITE_DEF``.


7 On the closed layout
======================

The derivative's closed layout (run 039, commit a017057) drew the grid
of these settings at its grid stage, and ``make power-sources
LEVEL=chroma_sampler_2lane`` on its final DEF gave the configuration's
120 points of each rail again, point for point
(``runs/040/power_sources_closed.txt``). Its whole sign-off
passed with the drop goal, DRC and LVS, and ``make ir-report`` and
``make ir-layers LEVEL=chroma_sampler_2lane THREADS=2`` on it gave the
figures below (``runs/040/drop_closed.txt``,
``runs/040/layers_closed.txt``), beside the trial's and the centred
plan's.

=================================  ===============  ===============  ==========================
Figure                             Centred          Trial H2         Closed layout (run 039)
                                   (run 037)        (run 037 grid)
=================================  ===============  ===============  ==========================
Drop, VDD                          1.33 %, 9.33 mV  0.84 %, 5.88 mV  0.89 %, 6.22 mV
Drop, VSS                          1.31 %, 9.15 mV  0.87 %, 6.08 mV  0.89 %, 6.21 mV
Worst VDD pin                      macro clock      texel bank 4 lo  ``clkbuf_leaf_7_clk_core``
                                   inverter 0                        (35.2, 26.2 um)
Worst VSS pin                      macro clock      clock leaf       ``macro_clock_inverter_6``
                                   inverter 6       (196.6, 89.6)    (72.0, 104.8 um)
Mean over powered pins, VDD / VSS  5.63 / 5.30 mV   2.88 / 2.70 mV   2.83 / 2.74 mV
Most loaded pad, VDD / VSS         26.9 / 36.3 mA   24.2 / 24.4 mA   24.1 / 24.4 mA
Router, worst VDD / VSS            9.49 / 10.64 mV  6.80 / 7.26 mV   7.52 / 7.55 mV
M8 and M9 share of the router's    53 to 65 %       58 to 65 %       39 to 65 %
drop
=================================  ===============  ===============  ==========================

The closed layout draws 99.4 mW at the workload (TT), 142.0 mA a rail,
and the drop of both rails lies within the block's 1.0 %. M7 takes 11
to 16 % of the router's drop at the worst pins and M9 29 to 41 %.


8 Not checked
=============

* The phase was chosen on run 037's placement with the grid drawn
  again; the closed layout's own figures are those of section 7, on
  the estimated macro power.
* The last ``VDD`` M9 strap, centred at x = 211.545 um, reaches 0.113
  um past the core's east edge, inside the die, where run 037's reached
  0.078 um short of it. The closed layout's DRC passed with it.
* The band judgement rests on one sign-off variant (the M7 band on
  ``VSS`` at trial H, whose rows lie 0.095 um north of H2's); the M6
  bands were judged in the router's analysis alone.
* The trials' power tables differ from run 037's in the last digits of
  a few instances (99.06 mW in both).
