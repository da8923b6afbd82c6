.. ----------------------------------------------------------------------
.. 017-record.rst  recorded sign-off of both grades, release 1.2
.. ----------------------------------------------------------------------

##################################################
Run 017: recorded sign-off of both grades
##################################################

Both configurations ran their whole sign-off with ``--record`` from
clean clones, with an empty build folder and an empty home, and wrote
their figures into ``runs/signoff.csv``:

- ``make signoff GRADE=1200 RECORD=1`` in a clone of commit 359b770,
  after ``make signoff RECORD=1`` had built the layout there. Its own
  checks ran with the clock tree check of commit 66a17a2.
- ``make signoff RECORD=1`` again in a clone of commit aa5249a, after
  the 1.05 GHz allowance became 53 ps (design review DR52). Its row of
  ``runs/signoff.csv`` replaces the one that the first clone wrote at
  52 ps.

Both clones rebuilt synthesis and the layout with ``THREADS=8
ROUTE_THREADS=8``. The final DEF was byte for byte that of the working
build of run 016 (md5 02364cd030d5e2424c53500428b2d557), and so was a
rebuild in the working build with ``THREADS=4`` and the default of
eight routing threads.


1 Verdicts
==========

The 1.2 GHz configuration::

    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        5 of 5 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: power_mw=137.18 period_ns=0.832 setup_slack_ns=0.018052 hold_slack_ns=0.004755
    SIGNOFF PASS chroma_sampler_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
    6 passed, 0 failed

The 1.05 GHz configuration at 53 ps::

    PASS  rebuilt      12 of 12 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        5 of 5 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: power_mw=120.66 period_ns=0.952 setup_slack_ns=0.077798 hold_slack_ns=0.004755
    SIGNOFF PASS chroma_sampler: 29 passed; not applicable: frozen, antenna, levels, faults, record
    6 passed, 0 failed

In the first clone, at 52 ps, the 1.05 GHz configuration also gave
SIGNOFF PASS (29 passed, setup +78.8 ps), but the project's clock tree
check failed in all six cases::

    func   SS  FAIL  1 faults in the clock network, such as clk_core passes
                     CKINVDCx14_ASAP7_75t_SL macro_clock_inverter_6

The setup repair after the tree had sized that macro clock inverter to
the kit's clock inverter, which the check's walk took for an odd cell.
Commit 66a17a2 counts the CKINVDC cells as inverters (design review
DR53). With it the own checks passed 6 of 6 in that clone and in the
1.2 GHz run: worst clock slew 51.7 ps at SS, port registers within
17.6 ps of the mean, ``clk_core`` skew 34.5 ps and latency 310.5 ps at
SS, 16 chains of 456 to 580 flops.


2 Figures
=========

The figures of both grades on the one layout are listed below.

================================  =================  =================
Figure                            1.05 GHz           1.2 GHz
================================  =================  =================
Setup slack at SS                 +77.8 ps           +18.1 ps
Hold slack at SS, FF              +15.0, +4.8 ps     +15.0, +4.8 ps
Shift setup at SS                 +465 ps            +345 ps
Power at TT, workload             120.7 mW           137.2 mW
Static drop, VDD                  0.86 %, 6.02 mV    0.98 %, 6.86 mV
Static drop, VSS                  0.79 %, 5.54 mV    0.90 %, 6.29 mV
Workload rate, latency            4.07 Gpixel/s, 12  4.657 Gpixel/s, 12
Cells after synthesis             44,652             44,652
Cell area of the layout           8,318.6 um2        8,318.6 um2
================================  =================  =================

The wrapper inverter's share of the duty-cycle distortion is 2.2 to
4.6 ps at SS, 1.4 to 4.0 ps at TT and 1.0 to 3.7 ps at FF on this layout
(clock tree check), from which specification 6.3 derives the 53 ps.
