.. ----------------------------------------------------------------------
.. 015-both-grades.rst  both grades from a clean checkout
.. ----------------------------------------------------------------------

##################################################
Run 015: both grades from a clean checkout
##################################################

``make signoff`` and then ``make signoff GRADE=1200`` ran in a fresh
clone of commit 89f8f41, with an empty build folder and an empty home.
The first rebuilt synthesis, the layout with its ECO and the views of
the 1.05 GHz grade, ran the sign-off command and the project's own
checks. The second wrote the grade's views into ``build/views/1200``
and judged the same layout against the 1.2 GHz configuration. The final
DEF was byte for byte that of release 1.1 (md5
ca3cd138e9f09e627528f1d232d373d2), and the grade's rebuilt views equal
the committed ones in ``views/1200``.

The 1.05 GHz configuration, with the bench of 17 core reset cycles and
the settings shared with the grade, passed as release 1.1 did::

    PASS  bench        16 of 16 items passed
    PASS  slack        36 of 36 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS chroma_sampler: 30 passed; not applicable: frozen, antenna, levels, faults
    6 passed, 0 failed

The 1.2 GHz configuration ended open on its one listed miss::

    OPEN  slack        35 of 36 items passed
          fail setup/func/SS: -0.043861 ns (at least 0); 819 of 16629 endpoints miss, by 12.14 ns in all
    PASS  goals        5 of 5 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF OPEN chroma_sampler_1200 (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, levels, faults
    6 passed, 0 failed

The grade's own checks hold the port registers to 41.6 ps and read
15.4 ps. The figures are those of run 014, so the grade's setup at SS
is the one open item of this layout. Release 1.1 stays commit a5a092f.
