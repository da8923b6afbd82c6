.. ----------------------------------------------------------------------
.. 010-release-recheck.rst  release bars again after the script clean-up
.. ----------------------------------------------------------------------

###############################################################
Run 010: release bars after the script clean-up, PASS
###############################################################

Commit e95ddf0, after the release, moves the corner set-up that the
clock tree check and the path report shared, and the view session kinds
that the views writer and its read-back shared, into one file each. It
changes no RTL, constraint or layout script. ``make signoff RELEASE=1``
ran again in a fresh clone of it, with an empty build folder, and gave
the same lines as run 009::

    PASS  rebuilt      12 of 12 items passed
    PASS  record       17 of 17 items passed
    figures: bench_gpixels_per_s=4.07 bench_latency_cycles=12 synth_cells=43913
             die_area_um2=29788 core_area_um2=28225 cell_area_um2=8213
             power_mw=120.29 period_ns=0.952 setup_slack_ns=0.031843
             hold_slack_ns=0.005509
    SIGNOFF PASS chroma_sampler: 30 passed; not applicable: frozen, antenna,
             levels, faults

The project's own checks passed 6 of 6 with the same lines as in run
009, and ``make paths`` gave the same four path lists as in run 007.
