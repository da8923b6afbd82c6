.. ----------------------------------------------------------------------
.. 003-four-lane-layout.rst  first four-lane layout to GDS
.. ----------------------------------------------------------------------

#############################################
Run 003: first four-lane layout, through GDS
#############################################

The four-lane netlist (43,104 cells, 6,686 um2 of standard cells, 7,297
flip-flops, 22 macros) was taken from floorplan to ECO with the stage
scripts of commit 8c9e277. The whole flow took about 5 minutes 20
seconds. Figures are the router's own, at SS unless noted, and hold is
given at SS and FF.

======================  ==============  =============  ==================  ================
Stage                   WNS / TNS, ps   Hold, ps       Cells / area, um2   Other
======================  ==============  =============  ==================  ================
Floorplan               -               -              -                   die 243.0 x 121.5
Placement               -35.2 / -193    -              - / 7,968           no edge short
Clock tree, repaired    +33.3 / 0       +10.1 / +4.3   50,729 / 8,034      skew 30.5
Global route, repaired  +35.7 / 0       +8.7 / +2.6    52,147 / 8,173      no edge short
Detailed route          +41.4 / 0       +8.7 / +2.0    52,147 / 8,173      0 violations
ECO                     +41.4 / 0       +8.7 / +5.1    52,199 / 8,177      55 cells
======================  ==============  =============  ==================  ================

The die of 243.0 x 121.5 um follows from the synthesized area at 46 %
utilization (45.7 % measured at the floorplan) on the 2:1 outline. The
clk_core tree reaches the flip-flops at 286 ps with 31.8 ps of skew, and
the port registers lie within 15.0 ps of the mean arrival. The largest
clock slew at SS is 45.9 ps. clk_fill has 140.5 ps of latency and 6.8 ps
of skew.

Three causes were found and fixed on the way:

* Back-to-back macros that abutted gave 2,216 spacing faults on M1 to M4.
  They now stand 0.108 um apart.
* Slow RVT slew buffers inserted at placement cost the filter sums up to
  90 ps. Placement buffers are LVT and SLVT only, and setup repair keeps
  each cell's threshold voltage.
* Relaxing the M5 strap pitch from 2.7 to 5.4 um raised the router's IR
  estimate to 2.24 %, so the pitch stays at 2.7 um (1.57 % VDD and 1.38 %
  VSS by that estimate, which is not sign-off's figure).

The region densities at the final layout are 23.3 % in the channels,
68.0 % in the middle band and 71.8 % in the east region, against the
plan's 20, 48 and 51 %. The regions are balanced against each other, and
the excess comes from growth after synthesis (scan and buffering take the
area from 6,686 to 7,968 um2, +19 %). Meeting the plan's budget would need
a core of about 253 x 126 um, about 36 % by the specification's rule on
synthesized area, which the specification's starting utilization of 46 %
does not allow. The miss is listed as open.

Not run in this record: sign-off (see run 004).
