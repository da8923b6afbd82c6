.. ----------------------------------------------------------------------
.. 018-release.rst  release 1.2, both grades from a clean checkout
.. ----------------------------------------------------------------------

##################################################
Run 018: release 1.2 in both grades
##################################################

``make signoff RELEASE=1`` and then ``make signoff RELEASE=1 GRADE=1200``
ran in a fresh clone of commit 9632c0c, the release commit, with an
empty build folder and an empty home, with ``THREADS=8 ROUTE_THREADS=8``.
The first rebuilt synthesis at 0.832 ns, the layout with its ECO and the
views of the 1.05 GHz grade, ran the sign-off command with the release
bars and then the project's own checks. The second wrote the 1.2 GHz
grade's views and judged the same layout against its configuration.

The final DEF was byte for byte that of runs 016 and 017 (md5
02364cd030d5e2424c53500428b2d557), although the flow had gained the
review fixes of commits 96027b5 and f9d6839 since run 016: the swaps'
exclusion of clock gates and hold cells, the ECO's early exit and a
comment. Every rebuilt view equals the committed one in ``views/`` and
``views/1200/``.


1 Verdicts
==========

The 1.05 GHz configuration::

    PASS  rebuilt      12 of 12 items passed
    PASS  slack        36 of 36 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       17 of 17 items passed
    figures: power_mw=120.66 period_ns=0.952 setup_slack_ns=0.077798 hold_slack_ns=0.004755
    SIGNOFF PASS chroma_sampler: 30 passed; not applicable: frozen, antenna, levels, faults
    6 passed, 0 failed

The 1.2 GHz configuration::

    PASS  rebuilt      12 of 12 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       17 of 17 items passed
    figures: power_mw=137.18 period_ns=0.832 setup_slack_ns=0.018052 hold_slack_ns=0.004755
    SIGNOFF PASS chroma_sampler_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    6 passed, 0 failed

The release bars left nothing open in either grade, and ``tb/pending``
is empty. The figures equal those that run 017 recorded, which the
record check compared item by item.
