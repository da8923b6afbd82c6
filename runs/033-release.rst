.. ----------------------------------------------------------------------
.. 033-release.rst  release 1.6 from clean checkouts
.. ----------------------------------------------------------------------

####################################################
Run 033: release 1.6 signed off from clean checkouts
####################################################

Two fresh clones of commit 1f563b2, each with an empty build folder
and an empty home folder, ran the release bars, one grade each, at the
same time::

    make signoff RELEASE=1 THREADS=7 ROUTE_THREADS=7
    make signoff RELEASE=1 GRADE=1200 THREADS=7 ROUTE_THREADS=7

Each rebuilt the synthesis, the layout from the floorplan and the views.
Both final DEFs have the md5 of run 032's layout,
54b32a31a8fa05ce3e5cdde41d480198. The verdicts were::

    SIGNOFF PASS chroma_sampler: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS chroma_sampler_1200: 30 passed; not applicable: frozen, antenna, levels, faults

with, in each grade::

    PASS  rebuilt      13 of 13 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       18 of 18 items passed

and the own checks 8 of 8 (clock_tree, slvt, macro_halves, utilisation,
withdrawn_macro, scan_shift, reset_four_state, floorplan), with the
lines of run 032. Release 1.6 is commit 1f563b2.

CI (``.ci/run``, 8 steps) passed on a fresh clone of 1f563b2 with 455 s
in its steps.
