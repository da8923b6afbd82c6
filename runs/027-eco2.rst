.. ----------------------------------------------------------------------
.. 027-eco2.rst  metal-only ECO 2, the clip flag mask, recorded
.. ----------------------------------------------------------------------

###################################################
Run 027: metal-only ECO 2 built and recorded
###################################################

This run made the clip flag mask as a metal-only ECO on release 1.4's
routed database, signed it off in both grades in the working build and
recorded both ECO configurations with ``--record``. Make rebuilt
release 1.4 from its sources first, twice in the course of the run
because the spare scripts changed, and both times the final DEF had run
025's md5, bfd443acb0d00431294804d728eb7725, which ``make eco2-base``
checks before the ECO starts. The ECO stage (``make eco2``) gave the
same DEF (md5 43699e1e...) in all three runs of it. The files named
below are in ``runs/027``; they are copies of the stage's reports in
``build/eco2/layout`` (``spares_used.txt``, ``reports/eco2_edits.txt``,
``reports/eco2_routed_new_paths.txt``, ``reports/eco2_net_changes.txt``
from ``scripts/net_changes.py``, and ``spares_used.png`` from ``make
eco2-picture``) and of ``make lane-paths``.


1 Function and its form
=======================

Packet target 5 becomes the clip control packet, with the clip flag
mask in request bit 5 (specification section 17, interface 2.2, 3.2
and 4). The mask acts in S11 through a copy delayed by one cycle, not
in S10 on the D inputs of the 12 clip registers. The reasons are the
reach and the paths. In S10 each of the 12 clip registers would take a
NAND2 and an inverter, in the clusters along 93 um of the east edge, on
the compare paths into the clip registers, which keep 48.2 to 83.0 ps at
SS at 0.832 ns in release 1.4 (``lane_paths_1200_base_SS.txt``). In S11
each lane's result bit 31 takes the pair instead, on a path that keeps
234.1 to 277.0 ps there, and one copy at the centre of the four result
registers serves every lane. The RTL patch (``eco/eco2/rtl.patch``) has the same two registers,
``clip_mask`` and ``clip_mask_s11``, and the ECO netlist has them as the
spare flip-flops ``spare_e3_03_sdfh_0`` and ``spare_e3_04_sdfh_0``.


2 Spares used
=============

The stage takes its clusters by query: the decode and the mask register
from the cluster nearest ``packet_valid[8]`` (``spare_e3_03``, beside
the S8 payload register), the copy from the cluster nearest the centre
of the four result registers (``spare_e3_04``), and each lane's gates
from the cluster nearest its result register. The taps are the QN
outputs of ``packet_valid[8]`` and of bits 0 to 3 of the S8 payload
register, the low-active core reset net nearest the decode cluster
(``net6022``, found by walking the reset tree from the synchronizer),
and the old D net of each lane's result bit 31. Nineteen spares were
used (``spares_used.txt``), and 509 are left:

=====================  ===================  ======================================================
Spare                  Use                  Function
=====================  ===================  ======================================================
spare_e3_03_nor2_0     packet_odd           packet_valid[8] and target bit 0
spare_e3_03_nand2_0    target_five_n        with target bit 1 low, inverted
spare_e3_03_nor2_1     clip_write           with target bit 2: target 5 at S9
spare_e3_03_inv_0      clip_write_n         its complement, for the hold mux
spare_e3_03_aoi22_0    clip_mask_hold       request bit 5 on a write, else the mask
spare_e3_03_nand2_1    clip_mask_reset      cleared by the core reset
spare_e3_03_inv_1      clip_mask_next       D of the mask register
spare_e3_03_sdfh_0     clip_mask_register   the mask, on ``clknet_leaf_73_clk_core``
spare_e3_04_inv_0      clip_mask            the mask, true, to the copy
spare_e3_04_sdfh_0     clip_mask_copy       the copy, on ``clknet_leaf_69_clk_core``
spare_e3_04_buf_0      clip_mask_copy_east  the copy's complement to the four lanes
spare_eN_04_nand2_0    laneK_flag_n         old D of bit 31 and the copy's complement
spare_eN_04_inv_0      laneK_flag           new D of bit 31 (lanes 0 to 3 in e4, e5, e2, e1)
=====================  ===================  ======================================================

Both clock leaves are ungated ``clk_core`` leaves (the stage walks each
to the port through buffers alone): the mask's is the leaf of
``packet_valid[8]``, and the copy's the nearest leaf that clocks
flip-flops alone. The used spares are marked in green on the layout in
``spares_used.png``, with every cluster framed.


3 Scan
======

Each new register joined the clk_core chain hop that it lengthens least
among the hops whose next flop shares its leaf (``edits.txt``):

=====  ========  ======================================================  ==========  ================
Chain  Position  Between                                                 Length      scan_out
=====  ========  ======================================================  ==========  ================
8      380       ``clamp_low[1]`` and ``enable_stage[20]``               460 to 461  true to inverted
6      456       lane 3's ``channel[10]`` and lane 2's ``result[9]``     457 to 458  inverted to true
=====  ========  ======================================================  ==========  ================

The new hops hold 25.5 ps (mask SI), 20.1 ps (copy SI), 30.2 ps and
29.2 ps (the SI of the flops after them) at FF on the stage's extracted
wires, so no spare delay was needed.


4 Routing and moved nets
========================

The stage touched 41 nets: 22 existing nets whose pins changed (the
taps, the two clock leaves, two scan enable nets, the old D nets of bit
31, two scan nets and the six tie nets of the clusters used) and 19 new
ones. The incremental route left no violation and the rule check no
marker. Against release 1.4, ``net_changes.txt`` lists the 22 touched
and 19 new nets and two nets that the edits did not touch and the
router moved, both beside the new wires of ``eco2_clip_mask_n`` in
cluster ``spare_e3_03``::

    _019561_   moved   1 kept   2 lost   7 added   beside the new wires of eco2_clip_mask_n (0.05 um)
    net8825    moved 107 kept   3 lost   8 added   beside the new wires of eco2_clip_mask_n (0.08 um)

Every other net keeps its wires. Sign-off's frozen check counts 43 nets
rerouted, the same 22, 19 and 2, against the goal of 50, and no cell
added, removed, moved or resized.


5 Paths
=======

The new endpoints at 0.832 ns on the stage's extracted wires
(``new_paths.txt``) are listed below in ps.

================================================  ========  ========  ========
Endpoint                                          Setup SS  Hold SS   Hold FF
================================================  ========  ========  ========
mask register D                                      414.1      71.8      29.4
copy D                                               643.8      56.4      17.1
result[31] D, lanes 0 to 3                        172.6 to  110.2 to  50.9 to
                                                     229.9     156.2      74.8
================================================  ========  ========  ========

The stage's global figures did not move: setup +13.4 ps at SS on the
flow's reading, hold +14.7 ps at SS and +7.5 ps at FF, clock slew 44.4
ps, port registers within 18.4 ps, before and after. The lane paths of
release 1.4 on sign-off's parasitics are in ``lane_paths_*_base_*.txt``
and those of the ECO layout in ``lane_paths_*_eco2_*.txt``.


6 Proofs and probes
===================

- Sign-off's equivalence compared the ECO netlist with the patched RTL
  resynthesized (``make eco2-synth``), and its rtl check with the
  patched RTL: both passed, with scan_en at 0.
- ``make check-equiv_base`` proved the ECO netlist equal to release
  1.4's at scan_en 0 at every output but ``res_data`` bits 31, 63, 95
  and 127. A copy of the ECO netlist with the output buffer of
  ``res_data[30]`` made an inverter failed the same proof
  (``Verdict: NOT-EQUIVALENT``).
- The spare check took the record: with the line of
  ``spare_e3_04_buf_0`` left out of the record it failed with
  ``spare_e3_04_buf_0 differs from its record`` and two pin lines
  (3 differences). With B2 of ``spare_e3_03_aoi22_0`` cut and the
  record written to match, it failed with ``spare_e3_03_aoi22_0/B2 is
  an open input, though spare_e3_03_aoi22_0 is used`` (DR84).
- The floorplan check of the ECO layout reports 509 spares left and the
  reach over them: 18.9 um in the band and 21.5 um in the east, and a
  flip-flop left within 19.4 and 21.3 um. A record that names all 13
  usable cells of ``spare_e3_03`` gave ``43 of 44 clusters and sets with
  a cell left`` (DR85).
- Sign-off's crossing check passed 5 of 5 items, and its list of
  8,534 crossings (``crossings/crossings.tsv`` of the sign-off folder)
  names neither new register, so both are in ``clk_core`` alone.
- The four-state reset run found both used spare flip-flops known after
  reset (``registers at the end: spare_e3_03_sdfh_0 1,
  spare_e3_04_sdfh_0 1``, QN of a register at 0).


7 Bench
=======

The bench patch adds the mask cases to the config and reset_core runs
and to ``clip.vec`` and ``config.vec``, and moves the reserved target
case to targets 6 and 7 (specification 17, design review M2). On the
patched RTL, design 14 of 14 and bench 16 of 16 passed in both grades,
coverage was 100 % of lines and branches, and the mutants 30 of 30 with
the control 20 of 20. The first draw left one survivor, a Booth digit
of the G row's Cr coefficient in release 1.4's matrix that could select
x and 2x at once; ``clip.vec`` now drives every digit pattern of every
coefficient with unclamped channels, and the rerun caught it. On
release 1.4's RTL the patched bench failed 4 of its 12 runs (config,
reset_core, reset_both and the config and clip vectors), each on bit 31
set while the mask was 1. Eight hand edits of the mask logic were run
through the bench, and seven were caught; the eighth, a copy delayed by
one more cycle, cannot be seen at the ports and is left to equivalence.
The first model patch's commit message counted 17 mask fault models;
the model's tests hold 14.


8 Sign-off
==========

With the scripts of commit f2dc759 in the working build, ``make signoff
RECORD=1`` and ``make signoff RECORD=1 GRADE=1200`` ran side by side at
6 threads and wrote their figures into ``runs/signoff.csv``::

    SIGNOFF PASS chroma_sampler_eco2: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS chroma_sampler_eco2_1200: 30 passed; not applicable: antenna, levels, faults, record

The record check has nothing to compare in a run that writes the
record. The frozen check passed 5 of 5 items (cells added, removed,
resized and moved 0, nets rerouted 43), and the goals 7 of 7 in the
1.2 GHz grade. The own checks passed 8 of 8 in each grade::

    scan_shift: pass, 16 chains of 457 to 580 flops, 11265 bits shifted out at 100 MHz, every bit
      with the chain's length and polarity
    reset_four_state: pass, res_valid, res_data and fill_ready known from the fourth fill edge of
      the reset; ... registers at the end: spare_e3_03_sdfh_0 1, spare_e3_04_sdfh_0 1
    floorplan: pass, build/eco2/layout/final.def meets the floorplan and scan targets; ... the
      reach counts the 509 spares left of 528, and a flip-flop left lies within 19.4 um in the
      band and 21.3 um in the east
    equiv_base: pass, the ECO netlist equals release 1.4 at every output but res_data[31]
      res_data[63] res_data[95] res_data[127], with scan_en at 0

Every figure is release 1.4's (run 025) to the digit given there:

=============================  ====================  ====================
Figure                         1.05 GHz              1.2 GHz
=============================  ====================  ====================
Setup at SS                    +70.5 ps              +15.5 ps
Hold at SS, FF                 +10.3 ps, +6.4 ps     +10.3 ps, +6.4 ps
Static drop, worse rail        0.78 %                0.88 %
Power at TT, workload          120.8 mW              137.3 mW
Cells, cell area               53,066, 8,333.1 um2   same layout
Worst clock slew at SS         51.7 ps               same layout
Port registers from the mean   18.3 ps               same layout
Scan chains                    457 to 580 flops      same layout
Rate, latency                  4.07 Gpixel/s, 12     4.657 Gpixel/s, 12
DRC, LVS                       0 judged, clean       0 judged, clean
=============================  ====================  ====================

On the lane paths of sign-off's parasitics at 0.832 ns
(``lane_paths_1200_*``), the S10 channel and clip paths moved by at
most 0.5 ps. Result bit 31's worst setup at SS went from 234.1 to
277.0 ps to 186.7 to 241.1 ps, since its reset path now passes the
lane's NAND2 and inverter, and its hold at FF from 29.2 to 54.4 ps to
49.8 to 72.4 ps. The committed views of ``views/eco2`` were rebuilt
equal before the run, and ``make views BASE=1`` rebuilt release 1.4's
views equal to ``views/`` and ``views/1200/``.


9 Attempts that failed
======================

- The first stage run stopped at the spare check after the edits,
  because the check did not yet take a record of used spares (74
  differences). A trial with the check left out (``build/eco2/try1``)
  routed clean and passed sign-off's equivalence, rtl and frozen
  checks, and the timing groups at 0.832 ns; the checks then took the
  record (design review M1).
- The first full sign-off of both grades ran while the spare scripts
  changed, and the 1.2 GHz grade's proof against release 1.4 failed
  because the check remade the layout under it. The check now takes
  both netlists as they are, in the grade's own folder.
- The first floorplan check of the ECO layout failed on chains 6 and 8,
  because it read release 1.4's chain file; it now reads the file
  beside its DEF (DR86).


10 Row pair 0's vertical table
==============================

Release 1.4's worst setup path, the read of row pair 0's vertical
table at 0.832 ns, was diagnosed from the path reports of releases 1.3
and 1.4 on sign-off's own SS parasitics with the router's timer, which
gives the recorded halves exactly (34.7 and 31.3 ps in release 1.3,
18.0 and 13.6 ps in release 1.4). The worst paths, the clock arrivals
and the select nets of both are in ``runs/027/vertical_table``. The
loss is in the common-path pessimism removal (17.6 ps, since the lead
buffer now taps another branch of the tree than the table's
registers) and in the select nets into the held copies (19.8 ps, since
placement spread the copies over 83 um). Design review DR82 gives the
figures and the fix for the next layout; the ECO changes neither.


11 Not run
==========

No timing view or drop figure was judged beyond sign-off's own, and the
macro paths rest on the typical-only macro views as in release 1.4.
