.. ----------------------------------------------------------------------
.. 008-feed-points.rst  power and IR drop on the centred feed points
.. ----------------------------------------------------------------------

#####################################################
Run 008: power and IR drop on the centred feed points
#####################################################

The power feed points of the sign-off configuration had been written by
``scripts/power_sources.py`` from an earlier DEF and sat 0.27 um south
of the bump centres that the script gives for the fixed die (35.75 um in
place of 36.02 um, and so on). The points were written again from run
007's final DEF, and the sign-off command ran its power and IR checks
alone (``--only power,ir``) on run 007's layout, which the change of
points leaves as it was. Its lines were::

    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    figures: power_mw=120.29
    SIGNOFF PARTIAL chroma_sampler (not signed off): 2 passed

The figures before and after are compared below.

=================================  ==================  ==================
Figure                             Run 007             Run 008
=================================  ==================  ==================
Power at TT, workload              120.3 mW            120.3 mW
Static IR drop, VDD                1.54 %, 10.8 mV     1.56 %, 10.9 mV
Static IR drop, VSS                1.48 %, 10.4 mV     1.44 %, 10.1 mV
Worst VDD instance                 g_lane[2] table     g_lane[2] table
=================================  ==================  ==================

The drop moves by 0.1 mV, because the M9 straps run north to south and
a feed point that slides along its strap changes little. Both figures
rest on the estimated macro power. The other checks were not run here;
the release run repeats all of them on these points.
