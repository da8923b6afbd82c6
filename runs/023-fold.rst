.. ----------------------------------------------------------------------
.. 023-fold.rst  ECO 1 folded into the sources
.. ----------------------------------------------------------------------

######################################
Run 023: ECO 1 folded into the sources
######################################

Release 1.3 made the clip flag of result bit 31 as an ECO on the routed
release 1.2 database, with its RTL, model and testbench changes as
patches that make applied to copies in the build. Revision B is a new
layout of release 1.3's function, so commit 6d9dfe0 applies the three
patches to the sources. The patched model writes the four vector files
into ``tests/cases``, the new clip.vec among them, and both design
files read clip.vec after config.vec. The patches, the ECO stage, the
tap proof, the ECO configurations and design files and ``views/eco1``
leave the head, and release 1.3's views replace release 1.2's in
``views/`` until revision B is laid out. The make rules keep the proof
of a netlist against a reference netlist at scan_en 0 (``make
equiv-reference``) and the lane path lists (``make lane-paths``). This
run checked the fold in the working build. It made no layout past
placement and no sign-off of a folded layout.


1 File comparison
=================

``make eco-sources`` ran in a checkout of f32b6d2 with a build folder of
its own, and its patched copies were compared with the folded tree by
``diff -r``. ``rtl``, ``tb``, ``model`` and ``tests/cases`` gave no
difference. The testbench and the four vector files equal the locked
files, as listed below.

==========================  ================================
File                        md5
==========================  ================================
tb/chroma_sampler_tb.sv     d4c0ea18bb05df7b371964a49b389151
tests/cases/basic.vec       8f7c00aeb1a41c5950ed583059f8e6dd
tests/cases/config.vec      cf9c90afd54743f279a62aa45747ce8d
tests/cases/extremes.vec    29a36901a3a59fe1d88d1e81faca1bd2
tests/cases/clip.vec        20fcb70f16e9fa604037fc48b1db3e62
==========================  ================================


2 Lock of the release commits
=============================

The lock holds release 1.3's testbench and vector files, so a release
commit whose sources are not folded now fails the lock check. ``signoff
run signoff/chroma_sampler.toml --only lock`` in a copy of f32b6d2
gave::

    FAIL  lock         2 of 3 items passed, 0 s
            fail files: 5 of 8 locked files are missing or changed: tb/chroma_sampler_tb.sv,
            tests/cases/basic.vec, tests/cases/clip.vec, tests/cases/config.vec,
            tests/cases/extremes.vec

The ECO configuration of f32b6d2 gave ``1 of 2 items passed`` with the
same five files, and the 1.2 GHz configuration the same as the
1.05 GHz one. The same check in a copy of release 1.2 (9632c0c) named
the same five files, and in a copy of release 1.1 (a5a092f) six of
eight, ``signoff/chroma_sampler_1200.limits.toml`` among them. A whole
sign-off of any of these commits therefore ends in SIGNOFF FAIL on the
lock today, and their figures stand as runs 013, 018 and 022 recorded
them.


3 Testbench, coverage and mutants
=================================

The model's tests passed (139 passed). ``signoff run
signoff/chroma_sampler.toml --only lock,design,bench,coverage,mutants``
on the folded sources gave::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 27 s
    PASS  coverage     3 of 3 items passed, 75 s
    PASS  bench        16 of 16 items passed, 78 s
    PASS  mutants      2 of 2 items passed, 127 s
    figures: bench_gpixels_per_s=4.07 bench_clipped_pixels=17139 bench_latency_cycles=12

Every drawn mutant was caught, 30 of 30 and 20 of 20 in the control
draw. Two control mutants (106 and 109) were set aside by sign-off's
rule and redrawn, because each changes only a RAM's idle pins, unused
reads or order of words, or the scan mode. The 1.2 GHz configuration
ran lock, design and bench::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 28 s
    PASS  bench        16 of 16 items passed, 78 s
    figures: bench_gpixels_per_s=4.657 bench_clipped_pixels=17404 bench_latency_cycles=12

The figures equal those of the patched copies in release 1.3, as listed
below.

===============================  =====================  =====================
Figure                           Release 1.3 (run 020)  Folded (run 023)
===============================  =====================  =====================
Rate at 1.05 GHz, Gpixel/s       4.07                   4.07
Flagged pixels at 1.05 GHz       17,139                 17,139
Rate at 1.2 GHz, Gpixel/s        4.657                  4.657
Flagged pixels at 1.2 GHz        17,404                 17,404
Latency, cycles                  12                     12
Mutants caught, all and control  30 of 30, 20 of 20     30 of 30, 20 of 20
===============================  =====================  =====================


4 Synthesis and placement
=========================

The folded RTL was synthesized and placed at the 1.2 GHz constraints in
the working build. The lines of the build log::

    synth: 43934 cells, 6869.5 um2, 7565 flops, 91 clock gates, 11.9 % SLVT
    scan stitch: 7565 flops in 16 chains
    g_lane[].u_color_matrix.clip_flag[]                  worst slack     38.7 ps
    region            row_um2     cell_um2   density    budget
    channels           1995.8        464.9     23.3%     25.0%
    middle_band        5261.6       3499.0     66.5%     70.0%
    east               6204.6       4156.4     67.0%     70.0%

Synthesis gives 7,565 flops, release 1.2's 7,553 and the 12 clip
registers, which is release 1.3's count. It builds the compares itself,
and the cell count and area lie below those of release 1.2's synthesis
at the same constraints, as listed below. The clip registers' slack is
the placer's estimate before the clock tree.

==================  ===================================  ================
Figure              Release 1.2 or 1.3                   Folded (run 023)
==================  ===================================  ================
Synthesis, cells    44,652 (release 1.2, run 016)        43,934
Synthesis, area     6,880.8 um2 (release 1.2, run 016)   6,869.5 um2
SLVT at synthesis   13.7 % (release 1.2, run 016)        11.9 %
Flops               7,565 (release 1.3)                  7,565
Placed middle band  66.9 % (release 1.3)                 66.5 %
==================  ===================================  ================


5 Not run
=========

No stage after placement is recorded here, and no folded layout has
been signed off. The equivalence of a folded netlist with the RTL, the
gate simulation and every layout, timing, power and drop check wait for
revision B. Against the folded RTL the proof of ``make equiv-frozen``,
which compares a netlist with the RTL of the freeze commit, would
differ at the four flag bits, and it was not run.
