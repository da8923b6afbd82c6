.. ----------------------------------------------------------------------
.. 039-two-lane-closure.rst  area, hold and ECO closure of the derivative
.. ----------------------------------------------------------------------

###############################################################
Run 039: area, hold and ECO closure of the two-lane derivative
###############################################################

The derivative's first pass (run 037) held 70.0 % of all rows on its
final layout, with the west strip at 73.2 %, the middle band at 71.7 %
and the north-east at 70.8 % against budgets of 70 %, and read +2.7 ps
of hold at FF against the goal of +5 ps. This run reads the scan links
that took most of the hold cells, takes the area back at its causes on
the 380-row outline, makes the ECO the derivative's last stage and
repairs hold and the clock tree there to sign-off's figures. The layout
of record was built with ``make layout LEVEL=chroma_sampler_2lane`` at
the default thread counts (4, and 8 for the router) from the files of
commit a017057, in the working build. Trials ran from copies of the
first pass's netlist and stages at four threads, and the ECO's own
changes were first run on run 037's finished layout at two threads.
The drop and the bump plan are the subject of run 040.


1 Scan links on sign-off's parasitics
=====================================

``scripts/scan_link_slack.tcl`` times every link into a chain's SI pin
on sign-off's parasitics at one corner, and gives its slack, both clock
arrivals, whether both flip-flops hang on one clock leaf net, and the
hold cells on the way. On run 037's final layout at FF in the shift mode
(``build/2lane/checks/links/signoff_FF.txt``) the links read as below,
in ps.

=========================  =====  ==========  ===  ===  ===  ===  =====  ====
Links                      Count  With cells  <6   <8   <10  <15  <20    >=20
=========================  =====  ==========  ===  ===  ===  ===  =====  ====
``clk_core``, one leaf     1,842  0           0    0    1    83   1,054  788
``clk_core``, two leaves   2,869  1,133       5    34   166  878  1,657  1,212
``clk_fill``, one leaf     80     0           0    0    0    25   79     1
``clk_fill``, two leaves   1,070  900         0    7    86   171  679    391
=========================  =====  ==========  ===  ===  ===  ===  =====  ====

The columns count the links under each slack, and the 16 links from a
scan input port are left out. All but 3 of the 2,046 links with hold
cells read over the flow's margin of 8 ps (6.35, 6.89 and 7.85 ps), and
27 under 10 ps: the cells were put in by the repair after the clock
tree, where the links that needed one had 0 to 8 ps, and the smallest
delay cell adds about 10 ps. The same links,
timed by the flow on the clock tree stage's placement estimate with the
hold cells taken out, show the cause. The table counts the links under
each slack, as stitched in the first pass and as regrouped by leaf in
trial pc (section 2), the FIFO's links apart from the rest.

================================  =====  =====  ====  ====  =====  =====  =====
Links before hold repair          Count  <0     <3    <5    <8     <12    Least
================================  =====  =====  ====  ====  =====  =====  =====
First pass, one leaf              1,922  0      0     0     0      8      10.4
First pass, two leaves, FIFO      1,073  0      38    265   870    1,035  0.5
First pass, two leaves, others    2,866  320    518   679   1,004  1,391  -20.8
Regrouped, one leaf               4,911  0      0     0     0      93     8.8
Regrouped, two leaves, FIFO       73     0      0     1     10     27     5.0
Regrouped, two leaves, others     877    64     117   142   223    348    -11.8
================================  =====  =====  ====  ====  =====  =====  =====

A link inside one leaf never needs a cell. Across two leaves the link
carries the skew between them, and the chains as stitched by location
cross a leaf boundary at 3,939 of their 5,861 links between flip-flops,
since the tree's leaf clusters and the stitcher's 10 um columns do not
line up. The cells come from these crossings rather than from the
margin: the FIFO's links inside one leaf read 14.0 ps or more, and those
across two of its leaves, whose clock has 12.6 ps of skew, from 0.5 ps.
The drift from the flow's reading to sign-off's was measured on the
same links of run 037's layout, for the scan inputs' margin.

==============================================  =====  ======  ======  =====
Flow's reading against sign-off's, at FF        Links  Median  p95     Most
==============================================  =====  ======  ======  =====
Extracted, one leaf, within 15 ps of the bar    108    +0.19   +0.56   +0.69
Extracted, every link within 12 ps              501    +0.37   +1.29   +3.29
Placement estimate, one leaf, within 15 ps      108    +0.31   +1.70   +6.26
==============================================  =====  ======  ======  =====

On the first closed layout of section 4 (commit b625c1c), the links
inside one leaf within 12 ps of their bar drift by 0.78 ps at most, and those across two leaves by up to
5.28 ps, all of the largest at the request decoder's stage registers
behind their clock gate (section 4).


2 Area
======

Three attempts were made at the causes, each first judged at global
route and detailed routing in a trial. The trials' regions at the
routed stage, before the ECO, are given below in percent of their rows,
with the hold cells of the layout and the placement's WNS at SS.

=====  ==========================================  =========  ===========  =====  =====  =====  =====  =====  =====
Trial  Change from the first pass                  Placed     Hold cells,  Strip  Chan.  Band   NE     SE     All
                                                   WNS, ps    um2
=====  ==========================================  =========  ===========  =====  =====  =====  =====  =====  =====
run    run 037, at its final layout                -19.2      2,468, 150   73.2   66.1   71.7   70.8   67.3   70.0
c0     chains regrouped by clock leaf              -19.2      666, 43      68.7   65.4   70.9   69.1   66.9   68.6
p0     placer keeps none of its own repair         -117.8     2,560, 156   69.0   63.5   72.6   63.0   61.2   66.8
pc     c0 and p0                                   -117.8     790, 51      64.2   62.9   71.7   61.9   60.9   65.5
pcl    pc, east limits 70 %                        -118.0     908, 58      61.3   63.0   72.8   62.9   60.6   65.6
g70    pc, band limit 70 %                         -138.2     717, 47      69.1   62.9   63.8   67.0   66.7   65.5
g73    pc, band limit 73 %                         -118.5     960, 60      68.2   63.0   65.1   67.4   65.4   65.6
=====  ==========================================  =========  ===========  =====  =====  =====  =====  =====  =====

Attempt 1 regroups each chain by clock leaf once the tree is built
(``flow/scan_reorder.tcl``, setting ``scan_reorder_by_leaf``). A chain
keeps its flip-flops, its domain, its ends and its synchronizer pairs,
and is walked leaf by leaf, the leaves in the order of their
flip-flops' mean place in the chain as stitched. The crossings fall
from 3,939 to 955 and the hold cells after the tree from 2,156 to 510
(trial c0), and the links between flip-flops under 8 ps before repair
from 1,874 to 233 (trial pc, section 1). Its area
comes back in the strip, as the plan expected of the hold cells, but
the band stays over.

Attempt 2 lets the timing-driven placement keep none of its own
buffering and sizing (``place_keep_resize 0``). Kept, those passes had
added 351 um2 (8.7 %), much of it on paths that end with slack. Placed
so, the design misses setup by 118 ps at the placement estimate, which
the SLVT swaps and the repair of the failing paths after the tree take
back for 129 um2 of cells other than hold cells, against 113 um2 in
the first pass. The band is placed at 69.6 % either way, and the repairs
take it over its budget.

Attempt 3 gives the band a placement limit. Its cells lie where their
wires pull them, and the east, with 60 % placed, had room. One limit
box over the whole band stopped the placer's timing repair, which then
found no buffer to use (trials pb66, pk66, b70 and b72); a box that
leaves the band's east 15 um free, or that stops short of the core's
centre line, does not (pbh, pbx, pby), so the limit stands on the band
less its east 15 um (``region_limit_east_gap``). At 66 % the band fell
to 58 to 60 % and pushed the strip and the east to their own limits;
73 % placed it at 62.8 % and every region within budget at detailed
routing (g73).

The scan inputs' own margin was applied beside attempt 1. The SI pins
of links inside one leaf are repaired to 6.5 ps, the goal of 5 ps plus
the 0.8 ps of drift of such links and 0.7 ps for the rerouting of the
ECO's touched nets (``scan_input_hold_margin``); links across two
leaves keep the full margin, since their drift reaches 5.3 ps. The
repair takes the other ends first with these SI pins out of the hold
checks, and then the SI pins alone. The first closed layout gave
every SI pin the lower margin, and sign-off read 5.7 ps at FF on a link
across two leaves of the request decoder, where the flow had read
7.3 ps, so the margin was kept to links inside one leaf.

The layout of record has every region within budget at every stage,
as below (percent of rows, with the cells' area in um2).

==============  =========  =========  =========  =========  =========
Region          Rows, um2  Placed     Tree       Routed     Final
==============  =========  =========  =========  =========  =========
west strip      1,146.9    64.3       67.9       68.2       69.0
channels        1,324.5    60.4       62.9       63.0       63.1
middle band     2,600.3    62.8       64.7       65.1       65.3
north-east      1,376.0    64.6       67.3       67.4       67.7
south-east      1,380.8    64.1       65.3       65.4       65.5
all             7,828.5    63.2       65.4       65.6       65.9
cells, um2                 4,946.1    5,122.4    5,139.2    5,160.0
hold cells                 0          748        969        1,316
==============  =========  =========  =========  =========  =========

Against run 037's final layout, 322.2 um2 of net area came back (5,482.2
to 5,160.0 um2 with the taps that the regions count), six times the
54 um2 that the budgets needed. By cause, the hold cells gave back
70.2 um2 (150.4 to 80.2 um2, 2,468 to 1,316 cells, the ECO's repair to
12 ps included) and the rest 252.0 um2, almost all of it the placer's
kept repair (278.1 um2 less at placement, of which the repair after
the tree spent 16.6 um2 again). The ECO's region recovery found no
region over its budget and changed nothing. The placement reads
WNS -118.5 ps and TNS -8,943 ps at SS, since its passes keep no repair,
and the first global route before repair +7.9 ps; every later stage
meets setup.


3 ECO as the last stage
=======================

The ECO ends the derivative's layout. Each new behaviour is held behind
a setting whose four-lane value keeps the code path of release 1.6's
layout, as listed below.

==========================  ==========  =========  ================================================
Setting                     Derivative  Four-lane  Effect
==========================  ==========  =========  ================================================
eco_record_misses           1           0          a region or hold floor miss kept as a figure
eco_record_tree_misses      1           0          a clock pin between 50 and 60 ps kept as a figure
region_recovery_after_hold  1           0          region excess judged after the round's hold repair
region_recovery_margin      40          20         setup slack kept at a size-down's output, ps
region_recovery_step        10          none       setup that one size-down may cost, ps
leakage_endpoint_check      1           0          leakage batches judged on every endpoint
eco_data_slew_limit         295         none       slew limit of data pins, ps
==========================  ==========  =========  ================================================

For the derivative a region over its budget, hold under the floor or a
clock pin between the tree's aim and the 60 ps bar no longer stops the
stage. Each is written into the stage's figures and as a log line, the
stage saves its database and the final DEF, netlist and chain files,
and make goes on to the GDS and the picture, so a clean checkout always
reaches sign-off. Routing violations, rule markers and pins over a
slew or load limit still fail the stage. With the trial file
``flow/2lane/trials/eco_region_over.tcl``, which sets the channels'
budget to 50 %, the ECO on run 037's finished layout completed through
``final.def``, ``final.gds`` and ``layout.png``::

    eco: region budget miss, channels at 66.13 %, 213.7 um2 over its budget of 50 %

and the utilization check on that DEF with the same trial file failed::

    utilisation: FAIL, placed channels at 62.9 %, budget 50 %; final west_strip at 73.5 %, budget 70 %; final channels at 66.1 %, budget 50 %; ...

With ``eco_hold_floor_over.tcl`` (floor 12 ps) the stage kept
``eco: hold floor miss, 21.7 ps at SS and 7.8 ps at FF, under the floor
of 12 ps`` and completed. With ``eco_macro_hold_floor.tcl`` (a macro
hold floor of 1,000 ps, over every macro's 391 to 428 ps) the clock
cell check's hold leg undid 4 of 11 resizes in round 1, 4 of 6 in
round 2 and 3 of 3 in round 3 and kept two for slew, each in the record
of clock cell changes; at the normal floor of 5 ps none was undone.

Each round gives region area back after its own hold repair, so the
round's hold cells count. No setup repair follows the recovery there,
so a size-down keeps 40 ps of setup slack at its output and may cost
that output at most 10 ps, and one that takes hold under the repair
margin is undone. On run 037's layout a margin of 20 ps ended the ECO
at +3.1 ps of setup, through an inverter sized from INVx4 to INVx1 on a
23.3 fF net.

The leakage recovery now judges each batch of SLVT to LVT swaps on
every endpoint under its goal, setup at SS under the ECO's margin of
23 ps and hold at SS and FF under the floor. A batch that takes an
endpoint under its goal, or makes one already under it worse, first
gives back the cells on that endpoint's path and those that load the
path's nets, and is otherwise undone and tried again in halves down to
12 cells. Replayed exactly, run 037's ECO trial read +10.0 ps of setup
after round 3's routing, before the recovery, and +10.0 ps after it:
the 15 ps that run 037 charged to the recovery (DR96) came from the
drift of round 3's estimate to the routed layout, not from the swaps.
On run 037's finished layout the earlier check let an FF hold end
already under the floor get worse (3.6 to 3.5 ps), which the new check
does not.

On the layout of record the ECO ran three rounds (335, 51 and 0 cells
changed), with no routing violation and no rule marker, and ended::

    eco: leakage recovery, setup 26.1 -> 23.1 ps at SS, hold 17.3 -> 24.1 ps at SS, 9.0 -> 9.1 ps at FF, 0 batches undone
    eco: 1449 SLVT cells back to LVT (1711 returned to SLVT), SLVT 10.5 -> 5.7 %, leakage at TT 98.6 -> 78.8 uW
    eco: worst clock tree pin 47.6 ps at SS, over the ECO's aim of 42.5 ps

It kept no miss (``region_budget_misses 0``, ``hold_floor_miss 0``).


4 Sign-off's drift on the closed layout
=======================================

The first closed layout (commit b625c1c) gave two misses that the flow
did not see, which set the ECO's last settings.

A hold cell (HB1xp67) that the ECO put in front of a request decoder
register drove its 13.3 fF net at 304.2 ps in the flow and 325.3 ps at
sign-off, over the library's 320 ps (``fail slew/func/SS: 2 pins
over``). The ECO now holds data pins to 295 ps (``eco_data_slew_limit``).

Hold at FF read 3.9 ps at sign-off on
``u_request_decoder.g_stage[1].held[29]``, where the flow read 8.6 ps.
Its capture clock runs through the stage's clock gate and four tree
buffers, and sign-off reads the net into ``clkbuf_3_2__f__07043_`` 3.8 ps
slower than the flow's extraction (capture at 184.6 against 180.5 ps);
the ends within 10 ps of their bar drift by up to 5.3 ps, all behind
the request decoder's and the gather crossbar's gated trees. The ECO
repairs hold to 12 ps (``eco_hold_margin``): the goal, that drift and
the 1.4 ps that the last round's rerouting took back. Its floor stays
at 6 ps, under the scan inputs' own margin.


5 Sign-off
==========

``make signoff LEVEL=chroma_sampler_2lane RECORD=1`` on the layout of
record, at commit a017057 with the views of ``views/2lane`` committed
(7117a05), gave::

    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS chroma_sampler_2lane: 29 passed; not applicable: frozen, antenna, levels, faults, record

and the own checks 8 passed, 0 failed. The figures of sign-off and of
the own checks are listed below beside run 037's.

=======================================  ====================  ====================
Figure                                   Run 037, first pass   Run 039, closed
=======================================  ====================  ====================
Setup at SS, func / shift                +42.5 / +409.6 ps     +27.3 / +450.8 ps
Hold at SS / FF, both modes              +13.2 / +2.7 ps       +20.5 / +9.0 ps
``clk_core`` skew, latency at SS         78.4 ps, 295.1 ps     64.7 ps, 287.7 ps
Port registers from the mean arrival     18.7 ps               15.0 ps
Worst clock tree pin at SS               50.9 ps               48.7 ps
Worst macro half                         41.0 ps               23.4 ps (row pair 0's
                                                               vertical table)
Static drop, VDD / VSS                   1.33 % / 1.31 %       0.89 % / 0.89 %
Power at the workload (TT)               99.1 mW               99.4 mW, 83.2 mW of it
                                                               macros
Cells placed, standard-cell area         33,408, 5,347.8 um2   30,184, 5,025.6 um2
SLVT share                               17.79 %               5.72 %
Workload, latency                        2.035 Gpixel/s, 12    2.035 Gpixel/s, 12
=======================================  ====================  ====================

The drop comes with the bump plan of run 040, whose feed points
``make power-sources LEVEL=chroma_sampler_2lane`` writes from this
layout's DEF as the configuration holds them (120 points a rail,
``runs/040/power_sources_closed.txt``). The
macro halves check gives row pair 0's vertical table 23.4 ps, over the
20 ps floor; the first closed layout of section 4 had it at 20.2 ps.
The views of ``views/2lane`` were built by ``make views-commit
LEVEL=chroma_sampler_2lane`` from this layout and each read back (374
spare cells, all ``left``), and sign-off's rebuilt check compares them
(13 of 13).


6 Open
======

* The placement reads WNS -118.5 ps at SS, far over the 5 % of the
  period that the first placement met, since its passes keep no
  repair; timing closes from the clock tree stage on.
* One limit box over the whole middle band stops the placer's timing
  repair (no buffer found); the box that works leaves the band's east
  15 um free. The cause inside the placer was not found.
* The ECO's hold margin of 12 ps rests on the drift of one layout; the
  gated trees' clock nets that sign-off reads slower were not mended at
  their cause.
* The region recovery's margin of 40 ps and step of 10 ps rest on three
  runs on run 037's layout; the recovery did not act on the layout of
  record.
* DR89 (far-load split of the gated trees' first nets) is still not
  built; the layout of record's worst tree pin reads 48.7 ps at SS on
  sign-off's parasitics, within the 50 ps aim, 1.3 ps from it.
