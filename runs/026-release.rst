.. ----------------------------------------------------------------------
.. 026-release.rst  release 1.4 from a clean checkout
.. ----------------------------------------------------------------------

#################################################
Run 026: release 1.4 from a clean checkout, PASS
#################################################

Two fresh clones of commit 53f68aa, each with an empty build folder and
an empty home folder, ran ``make signoff RELEASE=1`` and ``make signoff
RELEASE=1 GRADE=1200`` side by side at 7 threads. Each built synthesis,
the layout, the views and the sign-off of its grade from the committed
files::

    SIGNOFF PASS chroma_sampler: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS chroma_sampler_1200: 30 passed; not applicable: frozen, antenna, levels, faults

Both final DEFs have the md5 of the layout of record,
bfd443acb0d00431294804d728eb7725 (runs 024 and 025), so the layout
repeats at 7 threads as at 8. The record check passed 18 of 18 items
against run 025's figures, rebuilt 13 of 13 (every committed view
equal to the one just built, the spare list among them), goals 5 of 5,
bench 16 of 16, gate simulation 24 of 24, coverage and mutants, and the
own checks passed 7 of 7 in each grade. The check lines and verdicts are
in ``runs/026``; the figures are run 025's, listed in its record and in
the release notes.

The layout work and its figures are recorded in runs 024 and 025. The
commits after 53f68aa change documents and records only.
