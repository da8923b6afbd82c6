.. ----------------------------------------------------------------------
.. 009-release.rst  release 1.0 sign-off from a clean checkout
.. ----------------------------------------------------------------------

##############################################
Run 009: release 1.0, clean checkout, PASS
##############################################

``make signoff RELEASE=1`` ran in a fresh clone of commit f023eaa, the
release commit, with an empty build folder. It rebuilt synthesis, the
layout with its ECO and the hand-off views, ran the sign-off command with
``--release`` and then the project's own checks. The layout came out as
that of run 007, and the figures held to the record of runs/signoff.csv.
The sign-off command's verdict lines were::

    PASS  rebuilt      12 of 12 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       17 of 17 items passed
    figures: bench_gpixels_per_s=4.07 bench_latency_cycles=12 synth_cells=43913
             die_area_um2=29788 core_area_um2=28225 cell_area_um2=8213
             power_mw=120.29 period_ns=0.952 setup_slack_ns=0.031843
             hold_slack_ns=0.005509
    SIGNOFF PASS chroma_sampler: 30 passed; not applicable: frozen, antenna,
             levels, faults

The 22 other checks passed as well, and the report marks the run as a
release run. The checks that do not apply are the frozen comparison (no
ECO against a frozen start), antennas (the kit has no antenna rules),
levels (no hardened block) and faults (no project fault is listed). The
static IR drop was 1.56 % (10.9 mV), as in run 008. The project's own
checks gave::

    clock_tree: pass, worst clock slew 49.4 ps (func SS), port registers
                within 15.3 ps of the mean, clk_core skew 37.4 ps, latency 305.9 ps
    slvt: pass, 8.0 % SLVT of 52631 standard cells (limit 32 %)
    utilisation: pass, placed 54.0 %, final 55.2 % (channels 23.4,
                 middle_band 68.5, east 69.0 %), starting 45.7 %
    withdrawn_macro: pass, no fakeram_256x128 in final.v, final.def
    scan_shift: pass, 16 chains of 456 to 580 flops, 11279 bits shifted out
                at 100 MHz, every bit with the chain's length and polarity
    reset_four_state: pass, res_valid, res_data and fill_ready known from the
                fourth fill edge of the reset, RTL and netlist
    6 passed, 0 failed

No item is open in the pending list. CI (``make ci``) passed 7 of 7 steps
on a fresh clone of the same commit.
