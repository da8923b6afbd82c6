.. ----------------------------------------------------------------------
.. README.rst  table of the runs of the chroma sampler
.. ----------------------------------------------------------------------

####
Runs
####

Each run that decided something has a record in this folder. The table
below gives the figures of every run: the level that it built, the stage
that it reached, setup WNS and TNS at SS, the worst hold slack (SS and
FF), global route overflow, DRC count after detailed routing, and
standard-cell area. Runs 001 to 003 give the router's own figures. Runs
004 to 033, 037, 039, 041 and 042 to 044 give the sign-off command's
figures, from its own extraction. Run 035 gives synthesis's slack with ideal clocks, and run
036 the placement report's, with the region cells' area. Overflow is
given as tracks over the derated capacity and edges short of their
real tracks, where a run gives both.

The level is ``chroma_sampler``, the four-lane block, for runs 003 to
033, both levels for runs 034, 035, 038 and 041, and
``chroma_sampler_2lane``, the two-lane derivative, for runs 036, 037,
039, 040, 042 and 043. Runs 043 and 044 give the derivative at 0.952 ns
on the first line and at 0.832 ns on the second.
Runs 001 and 002 synthesized and placed the first RTL of
``chroma_sampler`` at LANES = 2, before run 001's count set the lane
count to four. They predate the derivative
level, its own outline and its floorplan, so their figures are not the
derivative's.

====  ====================  =================================  ===========  ===========  ==========  =========  ======  ==============
Run   Level                 Stage reached                      WNS, ps      TNS, ps      Hold, ps    Overflow   DRC     Area, um2
====  ====================  =================================  ===========  ===========  ==========  =========  ======  ==============
001   chroma_sampler at     synthesis, two lanes               (estimate)   -            -           -          -       4,085
      LANES = 2, early
      plan
002   chroma_sampler at     placement, two lanes               -2.0         -2.0         -           0          -       4,175 (synth)
      LANES = 2, early
      plan
003   chroma_sampler        GDS, four lanes                    +41.4        0            +8.7/+5.1   0          0       8,177
004   chroma_sampler        sign-off, run 003 layout           +49.9        0            +0.9        -          176     8,242
005   chroma_sampler        sign-off, empty macro cells        +39.6        0            +12.4/+2.4  0          0       8,185
006   chroma_sampler        sign-off, clean checkout, PASS     +39.6        0            +12.4/+2.4  0          0       8,185
007   chroma_sampler        sign-off, duty-cycle allowance,    +31.8        0            +16.9/+5.5  10/0       0       8,213
                            clean checkout, PASS
008   chroma_sampler        power and IR, centred feed points  -            -            -           -          -       8,213
009   chroma_sampler        release 1.0, clean checkout, PASS  +31.8        0            +16.9/+5.5  10/0       0       8,213
010   chroma_sampler        release bars after clean-up, PASS  +31.8        0            +16.9/+5.5  10/0       0       8,213
011   chroma_sampler        grid breakdown and trials, grid    +57.3        0            +9.1/+6.7   7/0        0       8,218
                            of release 1.1, working build
012   chroma_sampler        sign-off, grid of release 1.1,     +57.3        0            +9.1/+6.7   7/0        0       8,218
                            clean checkout, PASS
013   chroma_sampler        release 1.1, clean checkout, PASS  +57.3        0            +9.1/+6.7   7/0        0       8,218
014   chroma_sampler        1.2 GHz grade on release 1.1,      -43.9        -12,140      +9.1/+6.7   7/0        0       8,218
                            timing, power and drop only
015   chroma_sampler        both grades, clean checkout:       +57.3        0            +9.1/+6.7   7/0        0       8,218
                            1.05 GHz PASS, 1.2 GHz OPEN        -43.9        -12,140
016   chroma_sampler        layout at 1.2 GHz, timing, power   +78.8        0            +15.0/+4.8  92/0       0       8,319
                            and drop, working build            +18.1        0
017   chroma_sampler        recorded runs of both grades,      +77.8        0            +15.0/+4.8  92/0       0       8,319
                            clean checkouts, PASS              +18.1        0
018   chroma_sampler        release 1.2, both grades, clean    +77.8        0            +15.0/+4.8  92/0       0       8,319
                            checkout, PASS                     +18.1        0
019   chroma_sampler        functional ECO 1 on release 1.2,   +77.8        0            +15.0/+5.1  -          0       8,325
                            layout, logic and timing, working  +18.1        0
                            build
020   chroma_sampler        recorded runs of both ECO          +77.8        0            +15.0/+5.1  -          0       8,325
                            configurations, working build,     +18.1        0
                            PASS
021   chroma_sampler        release 1.3, both grades, clean    +77.8        0            +15.0/+5.1  -          0       8,325
                            checkout, PASS                     +18.1        0
022   chroma_sampler        release 1.3 with the repeated      +77.8        0            +15.0/+5.1  -          0       8,325
                            capacity check, both grades,       +18.1        0
                            clean checkout, PASS
023   chroma_sampler        ECO 1 folded into the sources,     -            -            -           47/0       -       6,870 (synth)
                            bench and placement, working
                            build
024   chroma_sampler        revision B layouts t1 to t7,       +13.3        0            +7.1/+7.4   88/0       0       8,331
                            candidate t5, flow's figures,
                            working build
025   chroma_sampler        revision B recorded, both          +70.5        0            +10.3/+6.4  88/0       0       8,333
                            grades, working build, PASS        +15.5        0
026   chroma_sampler        release 1.4, both grades, clean    +70.5        0            +10.3/+6.4  88/0       0       8,333
                            checkout, PASS                     +15.5        0
027   chroma_sampler        metal-only ECO 2 on release 1.4,   +70.5        0            +10.3/+6.4  -          0       8,333
                            recorded, both grades, working     +15.5        0
                            build, PASS
028   chroma_sampler        release 1.5, both grades, clean    +70.5        0            +10.3/+6.4  -          0       8,333
                            checkout, PASS                     +15.5        0
029   chroma_sampler        ECO 2 folded into the sources,     -            -            -           -          -       -
                            bench only, working build
030   chroma_sampler        tools of the next metal-only ECO   -            -            -           -          -       -
                            on release 1.5's files
031   chroma_sampler        revision C trials, trial E,        +25.7        0            +17.6/+6.2  91/0       -       8,373
                            quick sign-off at 1.2 GHz
032   chroma_sampler        revision C recorded, both grades,  +80.7        0            +17.6/+6.2  91/0       0       8,373
                            working build, PASS                +25.7        0
033   chroma_sampler        release 1.6, both grades, clean    +80.7        0            +17.6/+6.2  91/0       0       8,373
                            checkout, PASS                     +25.7        0
034   both                  bench of both levels: four lanes   -            -            -           -          -       -
                            on 1.6's RTL, two on the new top
035   both                  RTL by level, first synthesis,     -34.1        -            -           -          -       4,236 (synth)
                            two lanes; four-lane layout equal
036   chroma_sampler_2lane  floorplan and placement, two       -19.2        -91.8        -           66/0       -       5,198
                            lanes, trial t9
037   chroma_sampler_2lane  first full pass, sign-off FAIL,    +42.5        0            +13.2/+2.7  91/0       0       5,348
                            27 passed
038   both                  lane vectors and bench ports on    -            -            -           -          -       -
                            1.6's RTL, bench only
039   chroma_sampler_2lane  closure: area, hold and ECO,       +27.3        0            +20.5/+9.0  39/0       0       5,026
                            recorded, PASS
040   chroma_sampler_2lane  bump plan, drop on trial grids     -            -            -           -          -       -
                            of run 037's layout
041   both                  release 1.7, clean checkouts,      +27.3        0            +20.5/+9.0  39/0       0       5,026
                            three configurations, PASS         +80.7        0            +17.6/+6.2  91/0       0       8,373
                                                               +25.7        0
042   chroma_sampler_2lane  release 1.7's layout at the 1.2    -85.4        -35,040      +20.5/+9.0  -          -       5,026
                            GHz grade, drop and grid trials
043   chroma_sampler_2lane  layout at the 1.2 GHz              +58.7        0            +20.0/+8.8  84/0       0       5,148
                            constraints, recorded; PASS at     +3.7         0
                            1.05 GHz, goal missed at 1.2 GHz
044   both                  release 1.8, clean checkouts,      +58.7        0            +20.0/+8.8  84/0       0       5,148
                            four configurations, PASS but      +3.7         0
                            the derivative at 1.2 GHz (goal    +80.7        0            +17.6/+6.2  91/0       0       8,373
                            missed)                            +25.7        0
====  ====================  =================================  ===========  ===========  ==========  =========  ======  ==============

Run 004's DRC count is the sign-off deck's markers in two M4 rules at
the macro pins, counted in the windows that the deck sampled. Hold in run
004 is the worst over every corner. Run 007 times the half-cycle macro
paths with the duty-cycle allowance, which earlier runs left out; its
overflow is the tracks over the derated capacity and the gcell edges
short of tracks at the last global route. Run 008 ran only the power and
IR checks, on run 007's layout, and read 1.56 % of static drop. Run 009
is the release run with the release bars, and run 010 repeats it after
a clean-up of shared script code.

Run 011 broke the drop of release 1.0 down and tried grids on its
placement with sign-off's drop analysis alone, then laid out the chosen
grid and ran the whole sign-off on it in the working build, where only
the record check failed, on the new setup figure. Runs 012 and 013 are
the recorded and the release runs of release 1.1.

Run 014 read the release 1.1 layout, unchanged, against the 1.2 GHz
speed grade at 0.832 ns. Its WNS and TNS are the grade's, and the other
columns are those of release 1.1. Run 015 ran the whole sign-off of both
grades from a clean checkout on that layout, and its two lines give the
1.05 GHz and the 1.2 GHz figures.

Run 016 closed the 1.2 GHz grade on a new layout built at its
constraints, after thirteen trial layouts, and read its timing, power
and drop in the working build; its two lines give the 1.05 GHz and the
1.2 GHz figures (the 1.05 GHz line at the 52 ps allowance first
configured). Run 017 is the recorded run of release 1.2, with both
grades on the same layout; its two lines give the 1.05 GHz figures at
53 ps and the 1.2 GHz figures. Run 018 is the release run of release
1.2 in both grades.

Run 019 made functional ECO 1 on the routed release 1.2 database and
read the ECO layout with sign-off's layout, logic and timing groups in
both grades in the working build; its two lines give the 1.05 GHz and
the 1.2 GHz figures. The ECO routed incrementally, so it has no global
route overflow of its own.
Run 020 is the recorded run of both ECO configurations, and runs 021 and
022 the release runs of release 1.3 in both grades, before and after the
patched bench's repeated capacity check.

Run 023 checked the fold of ECO 1 into the sources: the file comparison
with release 1.3's patched copies, the lock check of the release
commits, the testbench, coverage and mutants on the folded sources, and
a synthesis and placement of the folded RTL at the 1.2 GHz
constraints. Its overflow is that of the trial global route after
placement and its area is synthesis's. No later stage and no sign-off
of a folded layout was run.

Run 024 built the seven layouts of revision B in the working build,
with the spare cells, the clock tree and grid changes, the port hold
reading and the band's recovery. Its line gives the candidate layout t5
on the flow's own extraction at 0.832 ns: setup and hold at SS and FF,
the last global route's overflow and the router's DRC count. Run 025
signed off and recorded layout t7 (the final DEF of t6) in both grades,
with sign-off's figures, 1.05 GHz on the first line and 1.2 GHz on the
second; its overflow is the last global route's of t6. The release run
of revision B is run 026.

Run 027 made metal-only ECO 2 from the spare cells of the routed
release 1.4 database and recorded both ECO configurations; it also
holds the diagnosis of row pair 0's vertical table from the path reports
of releases 1.3 and 1.4. The ECO routed incrementally, so it has no
global route overflow of its own. Run 028 is the release run of release
1.5 in both grades.

Run 029 checked the fold of ECO 2 into the sources: the file comparison
with release 1.5's patched copies, the lock check of release 1.5's
commit, and the testbench, coverage and mutants on the folded sources
in both grades. It made no synthesis or layout, so it has no figures
of its own in the table. Run 030 fed the spare use record, the moved-net
listing and the proof against a reference netlist with release 1.5's
files and with bad copies; it also has no figures of its own. Run 031
gives the quick sign-off run of trial E at 1.2 GHz (slack and
electrical checks alone), whose hold at SS is read from the recorded
run 032 of the same layout.

Run 034 ran the testbench, generalized to both levels, on release 1.6's
RTL and at two lanes. Run 035 covers the RTL by level, with the
four-lane netlist and layout against release 1.6 and the proof against
the RTL of 17dd9ad, and the derivative's first synthesis, its unit
areas, its outline and its region budgets. Run 036 holds the
derivative's floorplan and placement trials, and run 037 its first full
pass and sign-off run.

Run 038 added the lane vectors of both levels and ran their testbench,
coverage and mutants, and compared the port traces of the testbench
versions since release 1.6 on release 1.6's RTL. It made no synthesis
or layout, so it has no figures of its own in the table.

Run 039 took the derivative's area back at its causes (chains
regrouped by clock leaf, the placer keeping none of its own repair, a
limit on the middle band), made the ECO its last stage and recorded the
closed layout with SIGNOFF PASS. Run 040 chose the derivative's bump
plan from sign-off's drop analysis on trial grids of run 037's layout;
the drop of the closed layout is in run 039 and in run 040's last
section.

Run 041 is the release run of release 1.7: three clean checkouts of
8f75357 signed off the derivative and the four-lane block in both
grades with the release bars, with the derivative's figures of run 039
and the four-lane figures of run 032 (first row the derivative, then
the four-lane grades). It also holds the derivative's clean-checkout
build with a region forced over its budget.

Run 042 timed release 1.7's derivative layout at the 1.2 GHz grade's
constraints on sign-off's parasitics, by class at both grades, and its
drop at the grade's power, and chose the grid change on trial layouts
(hold is that of release 1.7's layout, unchanged by the period). Run 043
laid the derivative out again at the 1.2 GHz constraints and recorded
it in both configurations: SIGNOFF PASS at 1.05 GHz, and at 1.2 GHz a
setup of +3.7 ps at SS against the goal of +20 ps, listed with the
vertical table's read half in ``tb/pending``. Run 044 is the release
run of release 1.8 from four clean checkouts of e5a34c9.
