.. ----------------------------------------------------------------------
.. 012-record.rst  recorded sign-off of the release 1.1 grid, PASS
.. ----------------------------------------------------------------------

##############################################################
Run 012: recorded sign-off of the release 1.1 grid, PASS
##############################################################

``make signoff RECORD=1`` ran in a fresh clone of commit 6ab65e6, with an
empty build folder. It synthesized the RTL, ran the whole layout with the
grid of run 011, built the hand-off views, ran the sign-off command with
``--record`` and the block's own IR goal of 1.0 %, and then the
project's own checks. The final DEF was byte for byte that of run 011's
two builds. The record was written into ``runs/signoff.csv``. The
command's lines were::

    PASS  rebuilt      12 of 12 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        5 of 5 items passed
    figures: bench_gpixels_per_s=4.07 bench_latency_cycles=12 synth_cells=43913
             die_area_um2=29788 core_area_um2=28225 cell_area_um2=8218.4
             wire_length_um=4.3766e+05 power_mw=120.24 period_ns=0.952
             setup_slack_ns=0.057321 hold_slack_ns=0.0067
    SIGNOFF PASS chroma_sampler: 29 passed; not applicable: frozen, antenna,
             levels, faults, record

The record check has nothing to compare while it records. The other
checks passed as in run 011, where only the record failed, on the setup
figure of release 1.0. The sign-off figures of the run are listed below.

===============================  ==================  ==================
Figure                           Run 009 (1.0)       Run 012
===============================  ==================  ==================
Setup slack, func SS             +31.8 ps            +57.3 ps
Hold slack, SS / FF              +16.9 / +5.5 ps     +9.1 / +6.7 ps
Power at TT                      120.3 mW            120.2 mW
Static drop, worst rail          1.56 % (VDD)        0.88 % (VSS)
Cell area                        8,213 um2           8,218 um2
Wire length, signal nets         436,607 um          437,658 um
Port registers from the mean     15.3 ps             15.4 ps
===============================  ==================  ==================

The project's own checks passed 6 of 6::

    clock_tree: pass, worst clock slew 49.0 ps (func SS), port registers within
        15.4 ps of the mean (func FF), clk_core skew 28.1 ps and latency 295.1 ps
        at SS, clk_fill skew 6.7 ps and latency 140.9 ps at SS
    slvt: pass, 7.7 % SLVT of 52650 standard cells (limit 32 %)
    utilisation: pass, final 55.2 % (8218 of 14882 um2; channels 23.3 %,
        middle_band 68.5 %, east 69.1 %), starting 45.7 %
    withdrawn_macro: pass, no fakeram_256x128 in final.v, final.def
    scan_shift: pass, 16 chains of 456 to 580 flops, 11279 bits shifted out
    reset_four_state: pass

Sign-off's drop files of this run give 0.84 % (5.87 mV) on ``VDD`` and
0.88 % (6.14 mV) on ``VSS``, as in run 011.
