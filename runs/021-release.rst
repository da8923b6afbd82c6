.. ----------------------------------------------------------------------
.. 021-release.rst  release 1.3 from a clean checkout in both grades
.. ----------------------------------------------------------------------

#######################################################
Run 021: release 1.3 from a clean checkout, both grades
#######################################################

A fresh clone of commit 8cd47a6, with an empty build folder and an empty
home folder, ran ``make signoff RELEASE=1`` and then ``make signoff
RELEASE=1 GRADE=1200`` at 8 threads. The first built release 1.2 from
synthesis to its routed ECO stage, found its final DEF equal to run
018's (md5 02364cd030d5e2424c53500428b2d557), proved the taps, made ECO 1
(final DEF md5 d75d0fea1806d1a6daf8914c8e6353cb, as in runs 019 and 020)
and built the views; the second reused the layout and built the
1.2 GHz views. Both judged their ECO configuration with the release
bars::

    SIGNOFF PASS chroma_sampler_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS chroma_sampler_eco1_1200: 31 passed; not applicable: antenna, levels, faults

The record (18 of 18 items), rebuilt (12 of 12), frozen, goals (10 of 10)
and function checks passed in each. The own checks passed 8 of 8 in each
grade::

    scan_shift: pass, 16 chains of 456 to 580 flops, 11267 bits shifted out at 100 MHz,
                every bit with the chain's length and polarity
    eco_taps: pass, every channel of the 4 lanes has a proved net for its clip or for
                both compares (12 of 24 compares, 12 clips)
    equiv_base: pass, the ECO netlist equals release 1.2 at every output but res_data[31]
                res_data[63] res_data[95] res_data[127], with scan_en at 0
    8 passed, 0 failed

The figures equal run 020's: setup at SS +77.8 ps at 0.952 ns and
+18.1 ps at 0.832 ns, hold +5.1 ps at FF, 120.7 and 137.2 mW, 4.07 and
4.657 Gpixel/s with a latency of 12 cycles.

The release 1.2 configuration was judged as well, at 1.05 GHz and
without the release bars, with ``make signoff BASE=1`` in the working
build of the same commit on the same release 1.2 layout::

    SIGNOFF PASS chroma_sampler: 30 passed; not applicable: frozen, antenna, levels, faults
    6 passed, 0 failed

The 1.2 GHz configuration of release 1.2 was not run at this commit.

The check lines of both sign-off runs and the own checks' verdicts are
in ``runs/021``.
