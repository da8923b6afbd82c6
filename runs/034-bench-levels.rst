.. ----------------------------------------------------------------------
.. 034-bench-levels.rst  one testbench for both levels
.. ----------------------------------------------------------------------

######################################
Run 034: one testbench for both levels
######################################

The testbench now serves the four-lane block and the two-lane
derivative. The design file's bench define ``SAMPLER_LEVEL`` names the
top module (``chroma_sampler`` in ``design.json`` and
``designs/chroma_sampler_1200.json``, ``chroma_sampler_2lane`` in
``designs/chroma_sampler_2lane.json``), and the lane count, the request
and result widths and the row pair fields follow from it. A bench built
without the define does not compile, and one with another name finds
no top. The generalized bench landed in 5f665e0, before any unit was
edited.


1 Four lanes on release 1.6's RTL
=================================

The diff against the locked bench of release 1.6 holds the level
selection, the widths and loops that follow from LANES, and the row
pair 1 fields, which are written at four lanes only. The random
request words and lumas keep their four-lane concatenations and are
cut to the level's width, because a loop in their place changed the
draws of every random run at four lanes in a first attempt (the config
run then failed). The workload raster steps one luma row per request
at two lanes, with one fill line for every 64 requests.

Both benches were built with the simulator as sign-off builds them and
ran the 12 entries of ``design.json`` with ``+period_ns=0.952`` on
release 1.6's RTL. Every line that the bench prints was compared, the
simulator's own report lines left out. The comparison is kept in
``runs/034/transcripts.txt``::

    equal  run02.log  7 lines  # plusargs: +test=workload +seed=2 +period_ns=0.952
    equal  run05.log  2 lines  # plusargs: +test=config +seed=5 +period_ns=0.952
    30 lines compared, 0 runs differ

The sign-off runs of the generalized bench on the same RTL gave the
results below. Their 12 transcripts equal those of the locked bench's
last sign-off run line for line, at 0.952 ns and at 0.832 ns.

==========================================  ====================================
Check                                       Result
==========================================  ====================================
design, bench (1.05 GHz configuration)      pass, 4.07 Gpixel/s, latency 12
coverage                                    100 % of lines and branches
mutants                                     30 of 30, control 20 of 20
design, bench (1.2 GHz configuration)       pass, 4.657 Gpixel/s, latency 12
==========================================  ====================================

Equal transcripts compare the summary counts, figures and verdicts of
each run, not the ports cycle by cycle. The counts change with any
changed draw or luma, as the first attempt showed, but they are not a
proof that every stimulus is the same.


2 Two lanes
===========

At two lanes the config run failed on its first sign-off run::

    BENCH FAIL model gives lane 0 clip flag 0, the bounds give 1 (core edge 2560, 2436.644 ns)

The clamp bound trials expect the clip flag mask clear, and a random
clip control packet earlier in the run had left it set. At four lanes
with seed 5 the mask happened to be clear there. The trials now clear
the mask first where the bench's model holds it set (e057792). At four
lanes nothing is pushed, and the 12 transcripts of the head's RTL
still equal those of the locked bench. The sign-off runs of the
derivative's RTL then gave the results below.

==========================================  ====================================
Check                                       Result
==========================================  ====================================
design, bench                               pass, 2.035 Gpixel/s, latency 12
coverage                                    100 % of lines and branches
mutants                                     29 of 30, control 20 of 20
==========================================  ====================================

The workload counts 11,624 pixels over a window of exactly 6,000 core
cycles, with 188 bubbles::

    steady window: 6000 core cycles, 11624 pixels, 91 lines written, 6010 raster requests
    FIGURE gpixels_per_s 2.035
    FIGURE latency_cycles 12

which is 2 x (6,000 - 188) / (6,000 x 0.952 ns) = 2.0350 Gpixel/s
against the goal of 2.03, 0.009 % under 31/32 because 6,000 is not a
multiple of 32.

3 A surviving mutant at two lanes
=================================

One mutant of the configured draw survived at two lanes::

    survivor 0 (all): rtl/chroma_sampler_pkg.sv:119: u_sampler.u_config_registers.g_channel[0].coefficient_next[29] stuck at 1 in 'bias + (longint'(coefficients[i][k].negative) << (2 * k))', in the logic of u_sampler.u_config_registers.g_channel[2].bias

Bit 29 of the coefficient word is the negative flag of digit 2 of the
Cb weight. The three channels share that net, and the mutant sits on
channel 2's (B) bias alone. When a matrix packet writes row 2 with a
Cb weight whose bit 5 is 0, channel 2's bias comes out 16 units of
2^-11 too high, so B moves by one only where its sum lands in the top
16 of the 2,048 positions below a rounding point, about one pixel in
128. At four lanes the random config and vector runs hit such a pixel
by chance (a scratch copy of the RTL with the stuck bit failed 6
checks in the config run and 1 in the config vectors run); at two lanes, with half the results, none did. The
mutant is not in the four-lane draw.

The config run now ends with pixels on and beside a rounding point of
every channel (6e80e38): the luma offset at 0, every matrix row with
a luma weight of 2 and output offsets of 100, 400 and 700, and eight
pixels with all lanes on and lumas alternating 511 and 512, so that 512
lies exactly on the half step and 511 two units below it. A channel
bias that is low by 1 to 2,048 units or high by 2 to 2,049 units moves
one of them. The bench's own model checks the results as for every
pixel. On sign-off's mutated netlist of survivor 0 the run with the
new check gives BENCH FAIL with 8 errors, the 8 new pixels (B reads
701 where the model gives 700 for luma 511), and the old bench passes;
on the real RTL both pass.

The checks before and after the change are given below.

=========================  ========================  ========================
Check                      Two lanes, before/after   Four lanes, before/after
=========================  ========================  ========================
design, bench              pass / pass               pass / pass
coverage                   100 % / 100 %             100 % / 100 %
mutants, all               29 of 30 / 30 of 30       30 of 30 / 30 of 30
mutants, control           20 of 20 / 20 of 20       20 of 20 / 20 of 20
workload                   2.035 Gpixel/s, 12        4.07 Gpixel/s, 12
=========================  ========================  ========================

In the 12 transcripts of each level only the summary line of the
config run changed, by the 8 added pixel requests and their results
(four lanes: 1,968 to 1,976 pixel requests, 6,378 to 6,410 pixels). The
1.2 GHz configuration's design and bench checks pass at 4.657 Gpixel/s.
The four-lane transcripts therefore equal the locked bench's up to
e057792 and differ in that one line from 6e80e38 on. Run 037's
sign-off ran before the change and reads 29 of 30.
