.. ----------------------------------------------------------------------
.. 029-fold.rst  ECO 2 folded into the sources
.. ----------------------------------------------------------------------

######################################
Run 029: ECO 2 folded into the sources
######################################

Release 1.5 made the clip flag mask as a metal-only ECO on the routed
release 1.4 database, with its RTL, model and testbench changes as
patches that make applied to copies in the build. Revision C is a new
layout of release 1.5's function, so commit 17dd9ad applies the three
patches to ``rtl``, ``model`` and ``tb``. The patched model writes the
four vector files into ``tests/cases``, where clip.vec and config.vec
change and basic.vec and extremes.vec stay as they were. Synthesis now
builds the mask register and its copy as ordinary registers, and
sign-off's equivalence compares the final netlist with the folded RTL.
This run checked the fold in the working build. It made no synthesis
or layout of the folded RTL.


1 Removed and kept
==================

The items of ECO 2 that left the head, and those kept for the next
metal-only ECO, are listed below.

====================================================  ==========================================
Item                                                  At the head (commits 17dd9ad and 40b2e90)
====================================================  ==========================================
RTL, model and bench patches in ``eco/eco2``          removed, applied to the sources
ECO 2 stage, ``flow/eco2.tcl``                        removed
ECO 2 configurations and design files of both grades  removed
``BASE`` switch of the make files                     removed
Proof against release 1.4 (own check equiv_base)      removed
CI step for ECO 2's patched sources                   removed; CI has 8 steps
``views/eco2`` and ``views/eco2/1200``                moved to ``views`` and ``views/1200``,
                                                      replacing release 1.4's
Spare use record (``SPARE_USE_RECORD``)               kept in the spare check, chain trace,
                                                      views, floorplan check, four-state reset
                                                      check and picture
Listing of moved nets                                 kept, ``make net-changes``
Proof of a netlist against a reference netlist        kept, ``make equiv-reference``
Worst S10 and S11 paths of each lane                  kept, ``make lane-paths``
====================================================  ==========================================

The CI steps are now model, signoff, grade, place, equiv, early,
floorplan and simulation. The 21 files in ``views`` and ``views/1200``
equal those of ``views/eco2`` at 4ca04ff byte for byte, and they stay
until revision C is laid out.


2 File comparison
=================

In a clean clone of 4ca04ff, ``make eco2-sources`` patched copies of
the RTL, testbench and model and ran the patched model, which printed::

    basic.vec       144840 bytes   384 results  lanes 346 338 340 345  16 enable patterns   70 split  380 two vertical phases  276 four horizontal phases
    config.vec      141484 bytes   282 results  lanes 236 231 227 217  16 enable patterns   93 split  223 two vertical phases  201 four horizontal phases
    extremes.vec    128813 bytes   208 results  lanes 179 181 176 175  16 enable patterns   51 split  159 two vertical phases   51 four horizontal phases
    clip.vec        165604 bytes   543 results  lanes 493 484 489 499  16 enable patterns  105 split  535 two vertical phases  471 four horizontal phases

``diff -r`` of ``rtl``, ``tb``, ``model`` and ``tests/cases`` between
those copies and the folded tree gave no difference. ``cmp`` of the
testbench and the four vector files against the locked copies found
them equal, and ``tb/models`` is equal too. The folded files are listed
below.

==========================  ================================  ============================
File                        md5                               Against release 1.4 (run 023)
==========================  ================================  ============================
tb/chroma_sampler_tb.sv     78bb8876b2fa0f93cfe60e1e41d5338a  changed
tests/cases/basic.vec       8f7c00aeb1a41c5950ed583059f8e6dd  unchanged
tests/cases/config.vec      dfcf682bf06820e719dbafdda5ba0d17  changed
tests/cases/extremes.vec    29a36901a3a59fe1d88d1e81faca1bd2  unchanged
tests/cases/clip.vec        fc1fd9fb2c845ffc35a5e4f1e9ca7d9e  changed
==========================  ================================  ============================


3 Lock of release 1.5
=====================

The lock holds release 1.5's patched testbench and vector files, so
release 1.5's own commit now fails the lock check. In a clean clone of
4ca04ff, ``signoff run signoff/chroma_sampler_eco2.toml --only lock``
gave ``FAIL  lock  1 of 2 items passed`` with::

    fail files: 3 of 8 locked files are missing or changed: tb/chroma_sampler_tb.sv, tests/cases/clip.vec, tests/cases/config.vec

``signoff/chroma_sampler.toml`` at that commit, release 1.4's
configuration that ``BASE=1`` judged there, gave ``FAIL  lock  2 of 3
items passed`` with the same three files. A whole sign-off of release
1.5 from its commit therefore ends in SIGNOFF FAIL on the lock today,
and its figures stand as runs 027 and 028 recorded them.


4 Testbench, coverage and mutants
=================================

In the working build, ``signoff run signoff/chroma_sampler.toml --only
lock,design,bench,coverage,mutants`` on the folded tree gave::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 30 s
    PASS  coverage     3 of 3 items passed, 160 s
    PASS  bench        16 of 16 items passed, 160 s
    PASS  mutants      2 of 2 items passed, 297 s
            note: control: set aside by rule, without proof, and redrawn: 106, 109. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    figures: bench_gpixels_per_s=4.07 bench_clipped_pixels=17139 bench_latency_cycles=12
    SIGNOFF PARTIAL chroma_sampler (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The report gives 241 of 241 lines and 66 of 66 branches covered, and 30
of 30 mutants caught, with 20 of 20 in the control draw. The 1.2 GHz
configuration ran lock, design and bench::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 31 s
    PASS  bench        16 of 16 items passed, 100 s
    figures: bench_gpixels_per_s=4.657 bench_clipped_pixels=17404 bench_latency_cycles=12
    SIGNOFF PARTIAL chroma_sampler_1200 (not signed off): 3 passed; not run: coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Both reports name the folded files as their inputs. The figures equal
those of release 1.5's patched copies, as listed below, and the counts
of flagged pixels are also those of release 1.4's sources (run 023).

===============================  ===========================  ================
Figure                           Release 1.5 (runs 027, 028)  Folded (run 029)
===============================  ===========================  ================
Rate at 1.05 GHz, Gpixel/s       4.07                         4.07
Flagged pixels at 1.05 GHz       17,139                       17,139
Rate at 1.2 GHz, Gpixel/s        4.657                        4.657
Flagged pixels at 1.2 GHz        17,404                       17,404
Latency, cycles                  12                           12
Coverage, lines and branches     100 %                        100 %
Mutants caught, all and control  30 of 30, 20 of 20           30 of 30, 20 of 20
===============================  ===========================  ================


5 Not run
=========

No synthesis, layout or sign-off of the folded RTL is recorded here,
so the equivalence of a folded netlist with the RTL, the gate
simulation, the scan shift and reset simulations and every layout,
timing, power and drop check wait for the layout of revision C. The CI
steps after the sign-off (place, equiv, early, floorplan and
simulation) and the model's tests were not run in this run. The kept
ECO rules (the spare use record, ``make net-changes`` and ``make
equiv-reference``) were not run on the folded tree, and their probes
on bad inputs are left to a later run (run 030).

After this record was written, ``make equiv-frozen`` was moved from the
RTL of 6d9dfe0, the fold of ECO 1, which has no clip flag mask, to that
of 17dd9ad, the fold of ECO 2 (commit 25ec474). On the synthesis of
the folded RTL in the working build it gave::

    equiv: build/synth/chroma_sampler.v against the RTL of build/frozen/17dd9ad/design.json: equivalent (exit 0)
