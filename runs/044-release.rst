.. ----------------------------------------------------------------------
.. 044-release.rst  release 1.8 of both levels from clean checkouts
.. ----------------------------------------------------------------------

###########################################################
Run 044: release 1.8 of both levels from clean checkouts
###########################################################

Four fresh clones of commit e5a34c9, each with an empty build folder,
an empty home folder and the lock beside it, ran the release bars at
the same time, at the default thread counts::

    make signoff RELEASE=1 LEVEL=chroma_sampler_2lane
    make signoff RELEASE=1 LEVEL=chroma_sampler_2lane GRADE=1200
    make signoff RELEASE=1
    make signoff RELEASE=1 GRADE=1200

Each rebuilt the synthesis, the layout from the floorplan through the
ECO, the views, the whole sign-off and the own checks. The derivative's
clones took 33 minutes each and the four-lane clones 49 minutes each.
Their verdicts were::

    SIGNOFF PASS chroma_sampler_2lane: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF FAIL chroma_sampler_2lane_1200 (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS chroma_sampler: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS chroma_sampler_1200: 30 passed; not applicable: frozen, antenna, levels, faults

The derivative at 1.2 GHz fails one goal, listed as open::

    FAIL  goals        7 of 8 items passed
            fail setup_slack_func_SS_ns: 0.003714 (at least 0.02) [open: ...]

The release bars admit no open item, so the listed miss gives SIGNOFF
FAIL, not OPEN. Every other check passed in both derivative runs, among
them::

    PASS  lock         3 of 3 items passed
    PASS  rebuilt      13 of 13 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       18 of 18 items passed

with goals 8 of 8 at 1.05 GHz. The own checks gave 7 passed, 1 failed
in both derivative configurations: ``macro_halves`` judges the layout's
period, 0.832 ns, in both, and reads row pair 0's vertical table read
half at -0.5 ps against its 20 ps floor, as in run 043 and as
``tb/pending`` lists. The four-lane clones passed lock 3 of 3, rebuilt 13 of 13, LVS,
DRC, goals 8 of 8 and record 18 of 18, and the own checks 8 of 8. ``runs/044/`` holds every verdict
line of each run (``release_2lane.txt``, ``release_2lane_1200.txt``,
``release_1050.txt`` and ``release_1200.txt``).

Both derivative final DEFs have the md5 of run 043's layout of record,
544dd0ccf7fb3b0e4f36b311e4b1eb49, and both four-lane final DEFs
have release 1.6's, 54b32a31a8fa05ce3e5cdde41d480198. Release 1.8 is commit e5a34c9. The commits after it
change documents, run records and the wording of ``tb/pending`` alone.


1 What release 1.8 signs off
============================

The four-lane block is signed off in both grades with its goals and own
checks, on release 1.6's layout. The derivative's new layout is signed
off at 1.05 GHz by sign-off with every goal, and the project's own
macro halves check, which holds the 1.2 GHz grade's 20 ps floor at
0.832 ns, fails on it. At 1.2 GHz the derivative is not signed off: its
setup goal and the macro halves check stay open after the three
attempts of run 043. Release 1.7's derivative layout (8f75357) met the
macro halves floor at its own period of 0.952 ns and stays buildable,
with its views, from its commit.


2 Not run
=========

* No release run judged the four-lane block's DEF against a build with
  other thread counts; the flow pins them per level.
* CI was not run on e5a34c9 itself. It passed on clean clones of
  62bc49c (16 passed, 0 failed, 13.8 minutes), whose flow, settings and
  tests equal e5a34c9's, and of 52b9428, the documents of release 1.8
  (16 passed, 0 failed, 13.0 minutes).
