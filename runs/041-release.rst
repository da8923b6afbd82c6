.. ----------------------------------------------------------------------
.. 041-release.rst  release 1.7 of both levels from clean checkouts
.. ----------------------------------------------------------------------

###########################################################
Run 041: release 1.7 of both levels from clean checkouts
###########################################################

Three fresh clones of commit 8f75357, each with an empty build folder,
an empty home folder and the lock beside it, ran the release bars at
the same time, at the default thread counts::

    make signoff RELEASE=1 LEVEL=chroma_sampler_2lane
    make signoff RELEASE=1
    make signoff RELEASE=1 GRADE=1200

Each rebuilt the synthesis, the layout from the floorplan through the
ECO, the views, the whole sign-off and the own checks. The derivative's
clone took 29 minutes and the four-lane clones 46 and 47 minutes. Their
verdicts were::

    SIGNOFF PASS chroma_sampler_2lane: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS chroma_sampler: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS chroma_sampler_1200: 30 passed; not applicable: frozen, antenna, levels, faults

with, in each of the three::

    PASS  lock         3 of 3 items passed
    PASS  rebuilt      13 of 13 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       18 of 18 items passed

and the own checks 8 passed, 0 failed (``runs/041/release_2lane.txt``,
``release_1050.txt`` and ``release_1200.txt`` hold every verdict line).
The derivative's final DEF has the md5 of run 039's layout of record,
16e97305dcc9a23e55b576d5bd30cf2e, and both four-lane final DEFs have
release 1.6's, 54b32a31a8fa05ce3e5cdde41d480198, so the four-lane
figures of release 1.7 are those of run 032. Release 1.7 is commit
8f75357. The commits after it change documents and run records alone.


1 Four-lane layout with release 1.7's flow
==========================================

Every change of release 1.7 in shared flow code is held behind a
setting whose four-lane value keeps release 1.6's code path, or leaves
the four-lane block's commands as they were. Before the release runs,
the four-lane layout was built twice from the floorplan in a build
folder of its own (``make layout BUILD=...  THREADS=4 ROUTE_THREADS=4``,
from copies of the synthesis and kit): once with the ECO changes of run
039 merged (commit b625c1c) and once with the last shared changes of
a017057, the second time with the synthesis run again since the design
file had changed. Both final DEFs had md5 54b32a31..., as did the two
release clones above.


2 The ECO's miss kept from a clean checkout
===========================================

Design review L5 asks that a clean checkout of the derivative complete
through the views with a region forced over its budget. A fresh clone
of 8f75357, with empty build and home folders, ran::

    make views LEVEL=chroma_sampler_2lane LAYOUT_TRIAL=flow/2lane/trials/eco_region_over.tcl
    make check-utilisation LEVEL=chroma_sampler_2lane LAYOUT_TRIAL=flow/2lane/trials/eco_region_over.tcl

The trial file sets the channels' budget to 50 %. The ECO kept the miss
and completed, make streamed the GDS, drew the picture and wrote and
read back every view, and the utilization check then failed
(``runs/041/l5_forced_region.txt``)::

    eco: region budget miss, channels at 63.06 %, 173.0 um2 over its budget of 50 %
    views: chroma_sampler_2lane.lef reads back as a 213.840 x 106.920 um block with 340 signal and 2 supply pins, every routing layer closed
    utilisation: FAIL, placed channels at 60.4 %, budget 50 %; final channels at 63.1 %, budget 50 %; ...

The first command exited with 0 and the second with 2.


3 CI
====

CI (``.ci/run``, 15 steps) passed on a fresh clone of 71573fe, which
has 8f75357's build inputs, in 14.5 minutes, 870 s of them in its
steps (15 passed, 0 failed).


4 Review of the documents
=========================

One reviewer with no part in the documents compared README, runs 038
to 040, the runs table, the release notes' 1.7 part, integration notes
section 9, design review L1 to L7 and DR89 to DR96 and specification
section 18 against the logs, and found 12 faults of fact. All were
corrected: the release commit and the documents that follow it (this
record), three links with hold cells under 8 ps at sign-off, the first
global route's +7.9 ps (not -8.9 ps), L5's clean-checkout test (section
2, run after the review), the four-lane md5 check named by run (section
1), the feed points of the closed layout compared in a file of their own
(``runs/040/power_sources_closed.txt``), the crossing counts of trial
c0 in L6, the drift figures named by the layout they come from, the
scan inputs' margin argued from the 5.7 ps link alone, M8 and M9's share
of the drop with V8 counted (39 to 65 %), one skew figure at FF, and
the commit of the record run. The reviewer could not find the source of
the leakage recovery's figures on run 037's finished layout (34.3 to
23.6 ps), which come from a draft record of the ECO runs that run 039
replaced; they stay as stated there.


5 Not run
=========

* The release runs took the default thread counts only. Release 1.6's
  runs used seven threads and gave the same four-lane DEF.
* The bench port comparison of run 038 was not repeated at 8f75357,
  whose testbench and vectors are those of that run.
