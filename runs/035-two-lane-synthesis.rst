.. ----------------------------------------------------------------------
.. 035-two-lane-synthesis.rst  RTL by level and the derivative's outline
.. ----------------------------------------------------------------------

###############################################################
Run 035: RTL by level, first synthesis and outline at two lanes
###############################################################

The derivative ``chroma_sampler_2lane`` builds the units at LANES = 2.
Up to release 1.6 LANES was a constant of the package, so the request
decoder, the coefficient store and the top now take it as a parameter
(4 by default), and the new top ``chroma_sampler_2lane`` instantiates
``chroma_sampler`` at 2 as ``u_sampler``. No other unit changed. This
run shows that the four-lane block is untouched by the edit, and takes
the derivative's first synthesis to its outline and region budgets.


1 Four-lane block after the edit
================================

The four-lane results at head are compared with release 1.6 below.
The layout ran with ``make layout THREADS=7 ROUTE_THREADS=7``, the
thread counts of the release run 033, in a work tree of commit
f98286d (RTL and make levels), in 7 minutes.

==================================  ==================================  =======
Result                              md5 at head                         Equal
==================================  ==================================  =======
Synthesized netlist                 4bf2533b6c0744751c91cb1d4e3e90e5    yes
Placed DEF (3_place.def)            abb9eb1da8d67571aae387b5de4e71bf    yes
Final netlist (final.v)             68eb6f5f6edc3312de6791de9799c6ed    yes
Final DEF (final.def)               54b32a31a8fa05ce3e5cdde41d480198    yes
==================================  ==================================  =======

Every file equals the one of release 1.6's build (run 032), so the
edit kept every instance and generate name at LANES = 4. The layout
was built again after the derivative's changes to the shared flow
scripts, with the result given in section 5.

``make equiv-frozen`` proved the synthesized netlist equal to the RTL
at head and then to the RTL of 17dd9ad, in 91 s::

    equiv: build/synth/chroma_sampler.v against the RTL of design.json: equivalent (exit 0)
    equiv: build/synth/chroma_sampler.v against the RTL of build/frozen/17dd9ad/design.json: equivalent (exit 0)

CI runs this as its step ``frozen``. To see the step fail, a copy of
17dd9ad's RTL in ``build/frozen/changed`` had the luma offset added
instead of subtracted in ``color_matrix`` (line 74), and the same
command with ``FROZEN_DIR=build/frozen/changed`` ended::

    equiv: build/synth/chroma_sampler.v against the RTL of build/frozen/changed/design.json: not equivalent (exit 1)
    make: *** [mk/synth.mk:81: equiv-frozen] Error 1

The checker named ``res_data[10]`` as the first differing output and
lane 0's ``luma_centered`` register among the suspects.


2 First synthesis of the derivative
===================================

``make synth LEVEL=chroma_sampler_2lane`` ran at 0.952 ns at SS, with
the settings of the four-lane block. Its figures are compared with the
estimate of specification section 18.3 below.

==========================  ================  =============================
Figure                      First synthesis   Estimate (specification 18.3)
==========================  ================  =============================
Standard cells              26,419            about 30,000
Standard-cell area          4,235.8 um2       about 4,200 um2
Flip-flops                  5,877             about 6,200
Clock gates                 70
SLVT cells                  533 (2.0 %)       at most 32 %
Macros                      19, 12,289.2 um2  19, 12,289.2 um2
clk_core, ideal clocks      -34.1 ps
clk_fill, ideal clocks      +309.3 ps
Outputs                     +448.9 ps
==========================  ================  =============================

The count is 12 % under the estimate and the area on it. The estimate
came from run 001 (30,036 cells, 4,085 um2), on the RTL before the
freeze, the clip flag and its mask, with other synthesis settings. The
area per cell rose from 0.136 to 0.160 um2, and the cause of the lower
count was not broken down. The count lies within a fifth of the plan,
so it is no finding in the sense of design review L4.

The area by unit came from a second run that kept every module
(``SYNTH_UNITS``, 4,309.0 um2, 1.7 % above the flat run because no
logic crosses a module border). The units are listed below, macros
left out.

====================================  ========  ==========================================
Unit                                  um2       Contents
====================================  ========  ==========================================
``u_fill_fifo``                       433.3     8 entries of one fill beat, read mux, pointers
``u_fill_stager``                     350.9     8 staging words of 128 flip-flops
``u_texel_store``                     253.7     bank address, enables, read-data registers
``u_gather_crossbar``                 375.6     column selects, 16 taps
``u_coefficient_store``               186.2     table address, data and held taps
``g_pair[0].u_vertical_filter``       912.0     one vertical pass
``g_lane[0..1].u_horizontal_filter``  459.6     two horizontal passes
``g_lane[0..1].u_color_matrix``       998.9     two matrices
``u_request_decoder``                 201.3     request register and sideband pipeline
``u_config_registers``                131.6     siting, matrix, offsets, clip mask
reset synchronizers                   2.1
====================================  ========  ==========================================


3 Outline
=========

The die follows from the first synthesis by the row rule of
specification section 9.1. At 46 % the core must hold::

    4,235.8 / 0.46 + 12,289.2 = 9,208.3 + 12,289.2 = 21,497.5 um2

With whole rows of 0.27 um, a core width of twice the height plus the
two 2.16 um margins, the row count nearest 46 % is 380::

    core  = 209.52 x 102.60 um = 21,496.8 um2
    die   = 213.84 x 106.92 um = 22,863.8 um2
    utilization = 4,235.8 / (21,496.8 - 12,289.2) = 46.0 %

The die is a setting of the derivative's floorplan (380 rows), as the
four-lane block's is, and the floorplan stops where the netlist's
utilization leaves 46 % +- 2 points.


4 Region budgets
================

The regions follow from the unit areas, raised by a fifth for what
layout adds, with the spares counted (specification section 18.4).
With a set-back of 10 um the west strip would hold
947 um2 of rows and plan 81.6 %; 70 % needs 1,104 um2 or more, so the
store is set back 12 um. Channels of 5.5 um would plan the channels at
61.8 % but shorten the band, which then plans 70.2 %, so they stay at
6 um. With the whole vertical pass in the band it plans 71.4 %, so
its last 32 um2, the final sums, are budgeted in the east. At the
centre line the north-east would hold 1,153 um2 of rows and plan
82.0 %, the south-east 1,604 um2 and 59.1 %; the boundary at equal
rows (y = 47.79 um) gives 1,376 and 1,381 um2.

==============  =========  ===========  =======
Region          Rows, um2  Planned um2  Planned
==============  =========  ===========  =======
West strip      1,146.9    772.6        67.4 %
Channels (8)    1,324.5    727.3        54.9 %
Middle band     2,600.3    1,818.3      69.9 %
North-east      1,376.0    945.4        68.7 %
South-east      1,380.8    947.4        68.6 %
All             7,828.5    5,211.0      66.6 %
==============  =========  ===========  =======

Each region's budget is 70 %. Runs 036 and 037 give the placed and
final densities.


5 Four-lane layout after the shared flow changes
================================================

After the derivative's changes to the shared flow scripts (run 036),
the four-lane layout was built again from its netlist with ``make
layout THREADS=7 ROUTE_THREADS=7`` in a work tree of commit 93cb3cc, in
11 minutes. Its final DEF has md5 54b32a31a8fa05ce3e5cdde41d480198 and
its placed DEF abb9eb1da8d67571aae387b5de4e71bf, both equal to release
1.6's, so release 1.6's layout and views stand for the four-lane
block at head.
