.. ----------------------------------------------------------------------
.. 022-release.rst  release 1.3 with the repeated capacity check
.. ----------------------------------------------------------------------

############################################################
Run 022: release 1.3 with the repeated capacity check, PASS
############################################################

Commit f32b6d2 changed the patched bench after run 021: the fills run
checks the fill FIFO's capacity twice, so that the FIFO fills once with
the read pointer in each half of its range (DR73). Nothing of the layout,
the views or the recorded figures depends on that run, so the record of
run 020 stands. A fresh clone of f32b6d2, with an empty build folder and
an empty home folder, ran ``make signoff RELEASE=1`` and then ``make
signoff RELEASE=1 GRADE=1200`` at 8 threads, as run 021 did::

    SIGNOFF PASS chroma_sampler_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS chroma_sampler_eco1_1200: 31 passed; not applicable: antenna, levels, faults

Release 1.2's final DEF rebuilt with run 018's md5
(02364cd030d5e2424c53500428b2d557) and the ECO's with run 019's
(d75d0fea1806d1a6daf8914c8e6353cb). The record (18 of 18 items), rebuilt
(12 of 12), frozen, goals (10 of 10), bench (16 of 16), gate simulation
(24 of 24), coverage and mutants passed in each grade, and the own checks
passed 8 of 8 in each. The check lines and verdicts are in
``runs/022``.

The release 1.2 configurations were judged in the working build at the
same files of release 1.2, with ``make signoff BASE=1`` and ``make
signoff BASE=1 GRADE=1200`` and without the release bars::

    SIGNOFF PASS chroma_sampler: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS chroma_sampler_1200: 30 passed; not applicable: frozen, antenna, levels, faults

with the own checks 6 of 6 in each.
