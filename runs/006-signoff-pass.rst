.. ----------------------------------------------------------------------
.. 006-signoff-pass.rst  sign-off from a clean checkout
.. ----------------------------------------------------------------------

##############################################
Run 006: sign-off from a clean checkout, PASS
##############################################

``make signoff`` ran in a fresh clone of commit a6c2d83, with an empty
build folder. It synthesized the frozen RTL, ran the whole layout flow
with its ECO stage, ran the sign-off command in both modes at SS, TT and
FF, and then the project's own checks. The layout came out with the same
figures as that of run 005, so the flow repeats exactly. The sign-off
command's verdict lines follow::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       17 of 17 items passed
    figures: bench_gpixels_per_s=4.07 bench_latency_cycles=12 synth_cells=43934
             die_area_um2=29788 core_area_um2=28225 cell_area_um2=8185
             power_mw=120.08 period_ns=0.952 setup_slack_ns=0.039638
             hold_slack_ns=0.002438
    SIGNOFF PASS chroma_sampler: 29 passed; not applicable: frozen, antenna,
             rebuilt, levels, faults

The five checks that do not apply are the frozen comparison (no ECO
against a frozen start is configured), antennas (the kit has no antenna
rules), rebuilt views (no view is committed), levels (no hardened block)
and faults (no project fault is listed).

The project's own checks, run by ``make checks`` after it, gave::

    clock_tree: pass, worst clock slew 44.5 ps (func SS), port registers
                within 13.1 ps of the mean, clk_core skew 30.5 ps, latency 307.3 ps
    slvt: pass, 6.0 % SLVT of 51672 standard cells (limit 32 %)
    utilisation: pass, starting 45.7 %, placed 53.1 %, final 55.0 %
    withdrawn_macro: pass, no fakeram_256x128 in final.v, final.def
    scan_shift: pass, 16 chains of 456 to 580 flops, 11279 bits shifted out
                at 100 MHz, every bit with the chain's length and polarity
    reset_four_state: pass, res_valid, res_data and fill_ready known from the
                fourth fill edge of the reset, RTL and netlist
    6 passed, 0 failed

The figures match run 005 (setup +39.6 ps at SS, hold +2.4 ps at FF,
IR drop 1.54 %, power 120.1 mW). The one item still open is the region
density budget of the plan (pending row region_density), which no
sign-off check judges.
