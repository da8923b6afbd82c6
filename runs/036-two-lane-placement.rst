.. ----------------------------------------------------------------------
.. 036-two-lane-placement.rst  derivative's floorplan and placement
.. ----------------------------------------------------------------------

#############################################
Run 036: floorplan and placement at two lanes
#############################################

The derivative's floorplan is ``flow/2lane/floorplan.tcl`` with the
settings of ``flow/2lane/settings.tcl``: 380 rows, the store set back
12 um, channels of 6 um and the east split at equal rows (run 035,
specification section 18.4). Every trial below ran at 0.952 ns at SS
with the scan swap and stitch, the clock gates, 5 % OCV and the
uncertainties of the shared flow, at placement seed 1 and 4 threads.
WNS and TNS are the placement report's, with ideal clocks. Overflow is
that of a trial global route after placement, in tracks over the
derated capacity; no edge was short of tracks in any trial. Densities
are percent of each region's rows with the spares counted, against a
budget of 70 % in each.


1 Trials
========

The trials and their figures are listed below. Trials t4 to t10 ran
with trial settings over the level's settings.

=====  ===========================================  ======  =======  =====  =====  =====  =====  =====  =====
Trial  Change                                       WNS     TNS      West   Chan.  Band   NE     SE     Ovfl.
=====  ===========================================  ======  =======  =====  =====  =====  =====  =====  =====
t1     first floorplan, channel limit 60 %,         -11.1   -33.6    71.3   46.5   70.9   72.4   71.1   49
       density 0.68
t2     t1, bank registers and staging words held    -12.8   -112.9   72.7   65.2   58.4   76.0   75.1   50
       to their channel
t3     t2, limits of 62 % on strip, NE and SE       -17.5   -44.6    61.3   62.4   75.8   62.5   61.7   78
t4     limits of 67 %, channel limit 60 %           0.0     0.0      65.2   65.7   70.7   67.1   66.5   57
t5a    limits 70/68/68 %, channel limit 60 %        failed  -        -      -      -      -      -      -
t5     limits 70/68/68 %, channel limit 70 %        -14.3   -48.4    61.7   62.8   75.8   61.9   61.4   63
t6     no limits, density 0.60                      -29.1   -464.1   74.0   62.6   54.8   76.8   76.2   21
t7     no limits, density 0.66, overflow 0.05       -24.8   -94.3    72.4   62.0   58.9   74.5   74.1   38
t8     limits of 67 %, channel limit 70 %           0.0     0.0      65.6   62.5   70.2   67.0   66.5   69
t9     limits 68/67/67 %, channel limit 70 %        -19.2   -91.8    65.7   62.9   69.6   66.9   65.7   66
t10    limits 67/66/66 %, channel limit 70 %        -14.2   -14.2    65.7   63.1   70.7   65.8   65.7   57
=====  ===========================================  ======  =======  =====  =====  =====  =====  =====  =====

The first floorplan (t1) left half of the banks' read-data and
address registers (130 um2) and a third of the staging words (141 um2)
in the band, drawn by their loads in the crossbar and their drivers in
the FIFO's read mux. The channels stood at 46.5 % while every other
region was over 70 %. The FIFO stayed in the west strip without help
(428 of its 428 um2 of flip-flops). Holding each bank's 223 registers
to its channel in a placement group during global placement (t2)
filled the channels to 65 % and emptied the band to 58 %, and the east
rose to 75 to 76 %: the lanes, the decoder's pipeline stages (169 um2
of flip-flops follow the pixel east) and the matrix configuration
crowded there. A lower target density or overflow alone (t6, t7) did
not move the east's cells into the band. Density limits on the strip
and both halves of the east during global placement did (t3 to t10),
with a steep response: 62 % gave a band of 75.8 %, 67 % one of 70.2 %.
The channel limit must stay at 70 %, because the placer's repair sizes
the grouped registers up and at 60 % a group no longer fits (t5a).
Trial t9 is the one with every region within its budget and is what
the settings hold.

Two classes fail at t9, by the placement report of the record's
DEF: the vertical pass's sums at -19.2 ps, where the held coefficient
copies fan out through three repair buffers (238.5 ps) before the
carry-save chain, and the horizontal passes' centred outputs at
-6.4 ps. The other classes of the data path are the horizontal sums
(+5.1 ps), the vertical carries (+6.4 ps), the horizontal carries
(+23.6 ps), the matrix sums (+47.2 ps), the texel read data
(+121.6 ps) and the bank addresses (+250.1 ps). Every class is within
the bar of -48 ps at placement, so no RTL change was made.


2 Placed layout of record
=========================

The record pass (``make layout LEVEL=chroma_sampler_2lane THREADS=8
ROUTE_THREADS=8``, at commit b815cf1, whose flow inputs 93cb3cc keeps)
placed the layout of t9 again; its ``3_place.def`` (md5 6874fcd7...)
equals that of the three earlier passes of the trial's settings. Its regions
before the spare gates are given below.

===========  =========  =========  =======  ======
Region       Rows, um2  Cells um2  Density  Budget
===========  =========  =========  =======  ======
west strip   1,146.9    748.9      65.3 %   70 %
channels     1,324.5    831.6      62.8 %   70 %
middle band  2,600.3    1,801.7    69.3 %   70 %
north-east   1,376.0    914.1      66.4 %   70 %
south-east   1,380.8    901.8      65.3 %   70 %
all          7,828.5    5,198.1    66.4 %
===========  =========  =========  =======  ======

With the 33 spare clusters and channel sets the regions stand at
65.7, 62.9, 69.6, 66.9 and 65.7 %, each within its budget. The
placement report gives WNS -19.2 ps and TNS -91.8 ps at SS.

The trial global route after placement ended 66 tracks over the
derated capacity with no edge short. The hot spots are horizontal, in
the middle of the band (x 103 to 117 um, y 51 to 57 um), where the
route stage's guides use 76 % of M2's and 80 % of M4's derated tracks,
and the channels use 55 % of M3's.


3 Four-lane block
=================

The shared scripts that the derivative needed (region boxes, channel
groups, density limits, spare regions, the floorplan and utilization
checks, the route usage report and the path report) take their
values from the level's settings, and the four-lane values keep their
paths. After the changes the four-lane floorplan, grid and placement
DEFs equal release 1.6's (md5 4d47e71b..., 072dc2f3..., abb9eb1d...),
the four-lane floorplan check prints what it printed before, and the
utilization check gives the same figures on release 1.6's placed and
final layouts. The whole four-lane layout is compared in run 035.


4 Not done
==========

The placement limits were set at seed 1; another netlist or seed
needs the region table read again at placement, because the response
is steep. The per-lane ECO path report (``make lane-paths``) still
knows the four-lane block alone.
