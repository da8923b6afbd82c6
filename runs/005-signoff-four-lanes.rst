.. ----------------------------------------------------------------------
.. 005-signoff-four-lanes.rst  whole sign-off of the four-lane layout
.. ----------------------------------------------------------------------

######################################################
Run 005: whole sign-off of the four-lane routed layout
######################################################

The four-lane RTL of commit 01a02c7 was synthesized again (43,934 cells,
6,807.6 um2 of standard cells, 7,553 flip-flops, 2.5 % SLVT) and taken
through the whole flow of commit 8faf067 (die 244.08 x 122.04 um, 45.7 %
utilization at the floorplan). The sign-off command then ran every check
in both modes (func and shift) at SS, TT and FF, and recorded its main
figures in runs/signoff.csv.

27 checks passed and one failed. The figures of the run are given below.

=============================  ============================
Figure                         Value
=============================  ============================
Setup slack, func SS           +39.6 ps
Setup slack, func TT / FF      +86.1 / +109.2 ps
Setup slack, shift SS          +439.2 ps
Hold slack, SS / TT / FF       +12.4 / +7.6 / +2.4 ps
Clock skew, latency            30.5 ps, 307 ps (SS)
Port register offset           13.1 ps (limit 47 ps)
Clock slew at TT               27.9 ps (limit 60 ps)
Power, workload                120.1 mW (macros 95.1 mW)
Static IR drop                 1.54 % (10.8 mV)
Router violations, DRC         0, 0
Coverage, lines and branches   100 %, 100 %
Mutants, all and control       30 of 30, 20 of 20
Sustained workload             4.07 Gpixel/s, latency 12
Placed cells                   51,672
=============================  ============================

The failing check was gate-level simulation of the synthesized netlist,
from one of its random start states::

    FAIL  gatesim  12 of 24 items passed
          fail synth/test=traffic,seed=1: fails from seed2: BENCH FAIL fill_ready
          rose while a reset pin is low (core edge 3, 2.813 ns)

At power-up both reset pins are low from time zero and every register
starts random, so ``fill_ready`` can take any value until the fill
domain's reset has acted at the 4th fill edge. The testbench counted a
0 before that edge as the fall of ``fill_ready``, and a later 1 as a
rise during reset. The interface defines ``fill_ready`` only from the
4th fill edge after a pin falls. The testbench now starts that watch at
the 4th edge. The RTL and the final netlist passed every run from every
start, and the design was not changed.

The project's own checks ran after it: the clock tree check read a worst
clock slew of 44.5 ps at func SS and port registers within 13.1 ps of
the mean, and the SLVT share of the final netlist was 6.0 %.

The other four own checks passed as well: utilization 45.7 % at the
floorplan (53.1 % placed, 55.0 % final), no ``fakeram_256x128`` in the
final netlist or DEF, a shift of 11,279 bits through all 16 chains (456
to 580 flip-flops each) with every bit at its chain's length and
polarity, and no unknown on ``res_valid``, ``res_data`` or ``fill_ready``
after reset in the four-state runs of the RTL and the final netlist.

After the testbench fix, ``--only bench,gatesim`` passed 24 of 24
gate-level runs.

Not met: the region density budget of the plan (middle band 67.7 % and
east 69.0 % at the final layout against 48 % and 51 %), listed as open.
