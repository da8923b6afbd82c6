.. ----------------------------------------------------------------------
.. 028-release.rst  release 1.5 from a clean checkout
.. ----------------------------------------------------------------------

#################################################
Run 028: release 1.5 from a clean checkout, PASS
#################################################

Two fresh clones of commit 4ca04ff, each with an empty build folder and
an empty home folder, ran ``make signoff RELEASE=1`` and ``make signoff
RELEASE=1 GRADE=1200`` at 7 threads, the second started about 20
minutes after the first. Each built synthesis and release 1.4's layout
from the committed files, checked that layout's DEF against run 025's
md5 (``make eco2-base``), ran the ECO 2 stage, patched the sources,
synthesized the patched RTL, built the views of its grade and ran the
sign-off of its ECO configuration::

    SIGNOFF PASS chroma_sampler_eco2: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS chroma_sampler_eco2_1200: 31 passed; not applicable: antenna, levels, faults

In both clones release 1.4's final DEF had the md5
bfd443acb0d00431294804d728eb7725 of run 025 and the ECO's final DEF the
md5 43699e1e1d15d2cf32226d124a2d380b of run 027, so the rebuild and the
ECO repeat at 7 threads as at 8. The record check passed 18 of 18 items
against run 027's figures, rebuilt 13 of 13 (every committed view of
``views/eco2`` equal to the one just built, the spare list with its
uses among them), goals 10 of 10 at 1.05 GHz and 11 of 11 at 1.2 GHz
(no cell added, removed, resized or moved, 43 nets rerouted within 50,
and at 1.2 GHz setup at SS of at least +10 ps), frozen 5 of 5, bench 16 of 16, gate simulation 24 of 24,
coverage and mutants, and the own checks passed 8 of 8 in each grade.
The check lines and verdicts are in ``runs/028``; the figures are run
027's, listed in its record and in the release notes.

CI (``.ci/run`` in a fresh clone of 07108d6 with an empty home folder)
passed its 9 steps in 561 s, ECO 2's design, bench, coverage
and mutants on the patched RTL among them (153 s).

Release 1.4 still signs off with the scripts of release 1.5. In the
working build of 07108d6, with release 1.4's views rebuilt equal to
``views/`` and ``views/1200/``, ``make signoff BASE=1`` and ``make
signoff BASE=1 GRADE=1200`` gave::

    SIGNOFF PASS chroma_sampler: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS chroma_sampler_1200: 30 passed; not applicable: frozen, antenna, levels, faults

with the record of run 025 and the own checks 7 of 7 in each grade.

The commits after 4ca04ff change documents and records only.
