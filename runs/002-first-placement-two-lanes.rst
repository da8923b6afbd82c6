.. ----------------------------------------------------------------------
.. 002-first-placement-two-lanes.rst  placement of the two-lane netlist
.. ----------------------------------------------------------------------

############################################
Run 002: first placement of the two-lane RTL
############################################

The two-lane netlist of the flow's own synthesis (26,657 cells, 6,151
flip-flops, 4,174.9 um2 of standard cells, 19 macros, commit 397b941) was
taken through floorplan, power grid, scan swap, timing-driven global
placement, chain stitching and detailed placement at the SS corner with
the functional constraints and ideal clocks.

The die was derived from the cell area at 46 % utilization and came out
at 212.76 x 106.38 um (core 208.44 x 102.06 um). Timing met the bar of
the placement stage (WNS no worse than -48 ps on clk_core) by a wide
margin. The worst slack by stage is given below.

======================  ==========
Stage                   Slack, ps
======================  ==========
S2 texel read           +164
S3 column select        +202
S5 vertical products    +20.4
S6 vertical sums        -2.0
S7 horizontal products  +2.8
S8 horizontal sums      +20.0
S9 matrix products      +20.9
S10 matrix sums         +26.5
S11 result              +224
======================  ==========

WNS and TNS were both -2.0 ps. The region densities missed the plan's
budget, as given below.

=============  ========  =======
Region         Measured  Planned
=============  ========  =======
Channels       27.2 %    20 %
Middle band    75.4 %    48 %
East           78.7 %    51 %
=============  ========  =======

The cause is the small cell area. At 4,175 um2 and 46 % the middle band
is about 16 um tall instead of 35, and the store takes 80 % of the core
width instead of 69 %. Halos and slivers take 14 % of the free area and
scan adds about 12 %, so the rows average 64 %. This confirms the lane
count of run 001: at four lanes the cell area comes near the plan's
figure and the die grows to the planned shape. A trial global route of
this placement was clean (the tightest spot at 105 % of easy capacity).

An IR estimate of the grid at the typical corner, with the macro powers
of the specification added, read 4.4 % (VDD) and 3.5 % (VSS) on a grid
with sparse upper straps. With M8 and M9 straps of 1.6 um at a 5.4 um
pitch and denser M5 to M7 straps it read 1.97 % and 1.93 %. This is the
flow's own estimate and not sign-off's IR check, which has not been run.

Not run: clock tree, routing, the fast corner.
