.. ----------------------------------------------------------------------
.. 001-first-synthesis.rst  first synthesis and the lane count
.. ----------------------------------------------------------------------

#####################################
Run 001: first synthesis at two lanes
#####################################

The first full RTL (commit ba44404, LANES = 2) was synthesized at the SS
corner (0.63 V, 100 C) with the LVT, RVT and SLVT libraries and the two
macro views, four threads, with the functional clocks and no layout. The
count decides the lane count by the sizing rule of the architecture plan
(section 1) and design review finding DR2: LANES = 4 is taken only if the
count at LANES = 2 is below about 37,000, where four lanes come nearer the
planned 50,000 instances.

The figures of the run are given below.

======================  ==========
Figure                  LANES = 2
======================  ==========
Cells                   30,036
Standard cells          30,017
Macros                  19
Flip-flops              6,132
Clock gates             70
Standard-cell area      4,085 um2
SLVT share of cells     19.8 %
======================  ==========

The count is below 37,000, so the block is built at LANES = 4. The plan
estimates about 25,000 more instances and three more macros for four
lanes, which gives 22 macros against the limit of 24. The standard-cell
area is about half of the plan's 7,500 um2, so a die derived at 46 %
utilization from two lanes would leave a middle band of under 20 um
between the macro rows. At four lanes the area comes near the plan's
figure, and the die is recomputed from that synthesis in the floorplan
run record.

The layout estimate of the synthesis missed the 0.952 ns clock by 9 to
28 ps in the multiplier stages (S5, S7, S9). In the four-lane RTL each multiply
is restructured within its two stages (partial products compressed in
the first, the carry-propagate add fused with the tap sum in the second),
so the latency stays at 12 cycles.

Not run here: placement, equivalence and gate-level simulation.
