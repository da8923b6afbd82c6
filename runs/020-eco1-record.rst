.. ----------------------------------------------------------------------
.. 020-eco1-record.rst  recorded runs of both ECO 1 configurations
.. ----------------------------------------------------------------------

###################################################
Run 020: recorded runs of both ECO 1 configurations
###################################################

``make signoff RECORD=1`` and ``make signoff RECORD=1 GRADE=1200`` ran in
the working build, one after the other, on the ECO layout of run 019
(final DEF md5 d75d0fea...), with the views of commit 6ab1c44 committed.
Each judged its ECO configuration with ``--record`` and wrote the
configuration's figures into ``runs/signoff.csv``::

    SIGNOFF PASS chroma_sampler_eco1: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS chroma_sampler_eco1_1200: 30 passed; not applicable: antenna, levels, faults, record

Every check of both configurations passed, the function group included:
bench 16 of 16 runs, gate simulation 24 of 24, coverage and mutants, the
frozen check with no change outside the four ties (cells_added 36,
cells_removed 4, cells_moved 0, cells_resized 0, nets_rerouted 96) and
the goals 10 of 10 in each, the ECO's own bounds among them. The main
recorded figures are listed below.

======================  ======================  ==========================
Figure                  chroma_sampler_eco1     chroma_sampler_eco1_1200
======================  ======================  ==========================
period_ns               0.952                   0.832
setup_slack_ns          0.077798                0.018052
hold_slack_ns           0.005139                0.005139
power_mw                120.705                 137.23
cell_area_um2           8324.54                 8324.54
bench_gpixels_per_s     4.07                    4.657
bench_clipped_pixels    17139                   17404
bench_latency_cycles    12                      12
======================  ======================  ==========================

The workload flags about 17,000 of its pixels in each grade. The two
counts differ, and each run checks its own count against the testbench's
reference.

The own checks ran after each sign-off. At 1.2 GHz all eight passed::

    scan_shift: pass, 16 chains of 456 to 580 flops, 11267 bits shifted out at 100 MHz,
                every bit with the chain's length and polarity
    reset_four_state: pass, res_valid, res_data and fill_ready known from the fourth fill
                edge of the reset; rtl 0 unknown in 45 samples, netlist 0 unknown
    eco_taps: pass, every channel of the 4 lanes has a proved net for its clip or for
                both compares (12 of 24 compares, 12 clips)
    equiv_base: pass, the ECO netlist equals release 1.2 at every output but res_data[31]
                res_data[63] res_data[95] res_data[127], with scan_en at 0
    8 passed, 0 failed

At 1.05 GHz seven passed and ``eco_taps`` failed with no verdict: its
make rule named the proof's folder through a variable that make had not
read yet (DR63). The rule was fixed in commit 1cab406 before the 1.2 GHz
run, whose checks used it. The same check, run on its own after the
fix, passed, and it failed on a copy of the netlist in which the gate
of lane 0 channel 1's pass select was an OR3 in place of an AND3::

    eco_taps: FAIL, lane 0 channel[10] input _010738_ differs from the RTL on 934 patterns

The proof against release 1.2 in the checks of the 1.2 GHz run rebuilt
the ECO stage, whose script had changed only in clearing its report
folder, and the DEF came out with the same md5.
