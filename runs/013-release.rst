.. ----------------------------------------------------------------------
.. 013-release.rst  release 1.1 from a clean checkout, PASS
.. ----------------------------------------------------------------------

#################################################
Run 013: release 1.1 from a clean checkout, PASS
#################################################

``make signoff RELEASE=1`` ran in a fresh clone of commit a5a092f, the
release 1.1 commit, with an empty build folder. It rebuilt synthesis,
the layout with its ECO and the views, ran the sign-off command with the
release bars and the block's own IR goal of 1.0 % per rail, and then the
project's own checks. The final DEF was byte for byte that of runs 011
and 012. The command's lines were::

    PASS  rebuilt      12 of 12 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       17 of 17 items passed
    figures: bench_gpixels_per_s=4.07 bench_latency_cycles=12 synth_cells=43913
             die_area_um2=29788 core_area_um2=28225 cell_area_um2=8218.4
             wire_length_um=4.3766e+05 power_mw=120.24 period_ns=0.952
             setup_slack_ns=0.057321 hold_slack_ns=0.0067
    SIGNOFF PASS chroma_sampler: 30 passed; not applicable: frozen, antenna,
             levels, faults

The drop analysis read 0.84 % (5.87 mV) on ``VDD`` and 0.88 % (6.14 mV)
on ``VSS``, under the goal of 1.0 %. The project's own checks passed 6 of
6 with the same lines as in run 012. Release 1.0 stays commit f023eaa
(run 009).
