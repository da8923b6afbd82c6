.. ----------------------------------------------------------------------
.. 007-closure.rst  closure with the duty-cycle allowance, PASS
.. ----------------------------------------------------------------------

#######################################################
Run 007: closure with the duty-cycle allowance, PASS
#######################################################

``make signoff RECORD=1`` ran in a fresh clone of commit 5c60893, with an
empty build folder. It synthesized the RTL with the shared tap sum, ran
the whole layout with its ECO on the fixed outline, built the hand-off
views, ran the sign-off command with ``--record`` and then the project's
own checks. The same layout had been built twice in the working build
before, and its DEF was byte for byte the same each time.


1 Changes since run 006
=======================

The constraints of both modes now carry the duty-cycle allowance of the
specification's section 6.3 as clock uncertainty between the edges of
``clk_core`` (78 ps setup and 56 ps hold in the functional mode). Timed
so, the layout of run 006 misses at the read paths of the vertical
tables. Each such path runs from the macro through a rotation select of
two cell levels to eight copies of each tap, and the macro's clock came
about 14 ps after the registers' at SS, which the 5 % derate widened to
45 ps between late launch and early capture. The clock tree stage now
moves each macro's wrapper inverter up the tree until its clock pin
leads the registers' mean arrival by 40 ps, or until the slew of the
net would pass the tree's aim of 50 ps with its driver sized up. Across
the 22 macros the flow reads a lead of 22 to 67 ps at SS (clock pins at
239.1 to 283.4 ps against a mean of 305.9 ps), because some moves
stopped at the slew aim. The lead comes out of the write half, whose
worst path keeps 85.5 ps.

Hold is repaired to 8 ps at the clock tree and at global route. The
routed ECO extracts with the cut resistances that sign-off sets and
repeats repair, reroute and extraction until hold stands at 6 ps or more
at SS and FF. One round sufficed: 50 cells changed and FF hold went from
1.3 to 8.1 ps on the flow's reading. Sign-off reads 5.5 ps, on a fill
port path that the router's timer reads 1.8 ps kinder on the same
parasitics, because the two pick different reference registers for the
mean clock arrival.

The die is a setting of the floorplan, the region budget comes from the
placed area, the RTL shares its tap sum between the filters (proved
equal to the frozen RTL), and the views of both modes are committed.


2 Before and after
==================

The figures of the two runs are compared below. Run 006's half-cycle
figure was read after the fact by ``scripts/report_paths.tcl`` on run
006's layout and sign-off parasitics, with the allowance applied.

=========================================  ======================  ======================
Figure                                     Run 006                 Run 007
=========================================  ======================  ======================
Setup at SS, func, sign-off                +39.6 ps                +31.8 ps
Worst read out of a macro, allowance in    -13.3 ps (router)       +31.8 ps (sign-off)
Worst write into a macro, allowance in     +103.4 ps (router)      +85.5 ps (router)
Hold at SS and FF, sign-off                +12.4 ps, +2.4 ps       +16.9 ps, +5.5 ps
Hold endpoints within 10 ps at FF          1,795                   489
Hold buffers                               1,962 (149.3 um2)       2,789 (211.2 um2)
Cells at synthesis                         43,934                  43,913
Placed cells, cell area                    51,672, 8,185.0 um2     52,631, 8,213.0 um2
Region density, final                      24.0, 67.7, 69.0 %      23.4, 68.5, 69.0 %
Global route, over derated and short       not recorded, 0         10 tracks, 0 edges
clk_core skew, worst tree slew at SS       30.5 ps, 44.5 ps        37.4 ps, 49.4 ps
Port registers from the mean arrival       13.1 ps                 15.3 ps
SLVT share                                 6.0 %                   8.0 %
Power at TT, static IR drop                120.1 mW, 1.54 %        120.3 mW, 1.54 %
=========================================  ======================  ======================

The hold work costs 827 buffers and 61.9 um2 of cells, 0.75 % of the
cell area. Most of them sit on the scan data inputs of shift paths,
where they leave functional setup alone. The router's timer
(``scripts/report_paths.tcl``) reads the worst macro read 2.7 ps worse
than sign-off does, so its figures are used for ranking paths only.


3 Sign-off
==========

The sign-off command's verdict lines were::

    PASS  rebuilt      12 of 12 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_gpixels_per_s=4.07 bench_latency_cycles=12 synth_cells=43913
             die_area_um2=29788 core_area_um2=28225 cell_area_um2=8213
             power_mw=120.29 period_ns=0.952 setup_slack_ns=0.031843
             hold_slack_ns=0.005509
    SIGNOFF PASS chroma_sampler: 29 passed; not applicable: frozen, antenna,
             levels, faults, record

The other 22 checks passed as well. The record check does not apply to a
run that writes the record. The project's own checks gave::

    clock_tree: pass, worst clock slew 49.4 ps (func SS), port registers
                within 15.3 ps of the mean, clk_core skew 37.4 ps, latency 305.9 ps
    slvt: pass, 8.0 % SLVT of 52631 standard cells (limit 32 %)
    utilisation: pass, placed 54.0 % (channels 23.6, middle_band 66.9, east
                 67.3 %); final 55.2 % (23.4, 68.5, 69.0 %), starting 45.7 %
    withdrawn_macro: pass, no fakeram_256x128 in final.v, final.def
    scan_shift: pass, 16 chains of 456 to 580 flops, 11279 bits shifted out
                at 100 MHz, every bit with the chain's length and polarity
    reset_four_state: pass, res_valid, res_data and fill_ready known from the
                fourth fill edge of the reset, RTL and netlist
    6 passed, 0 failed


4 Paths
=======

``make paths`` listed the worst paths of each class on the run's own
sign-off parasitics. The full lists, with the 20 worst hold paths of
each class in both modes at SS and FF, are in ``007/paths_func_SS.txt``,
``paths_func_FF.txt``, ``paths_shift_SS.txt`` and ``paths_shift_FF.txt``.
The worst setup path of each pipeline stage at SS was::

    setup S1_decode         189.7  req_data[112] -> u_request_decoder.payload[0][72]
    setup S2_store           85.5  u_texel_store.g_bank[0].address[1] -> g_bank[0].u_lo.u_ram/addr_in[1]
    setup S3_gather         218.4  u_request_decoder.g_stage[2].held[28] -> u_gather_crossbar.g_row_bank[3].held[2]
    setup S4_coefficient     29.1  g_pair[0].u_vertical.u_ram/rd_out[11] -> u_coefficient_store.g_pair[0].held[147]
    setup S5_S6_vertical     74.6  u_coefficient_store.g_pair[0].held[77] -> g_pair[0].u_vertical_filter.sum[49]
    setup S7_S8_lanes        73.5  g_lane[3].u_horizontal_filter.sum[24] -> g_lane[3].u_horizontal_filter.centered[11]
    setup S9_S10_matrix      71.4  g_lane[3].u_color_matrix.carry[1] -> g_lane[3].u_color_matrix.channel[3]
    setup fill              174.3  u_fill_fifo.read_binary[1] -> u_fill_stager.g_bank[3].held[99]

The ten worst half-cycle paths at SS, with the allowance, are below, by
the router's timer, before (run 006) and after (run 007). Out of the
macros they run from a table macro's read data to the tap copies, into
the macros from the texel address and write-data registers to the pins.

====  ==================  ==================  ==================  ==================
Rank  Out, run 006, ps    Out, run 007, ps    Into, run 006, ps   Into, run 007, ps
====  ==================  ==================  ==================  ==================
1     -13.3               +29.1               +103.4              +85.5
2     -12.3               +29.2               +111.7              +86.0
3     -12.2               +30.6               +114.3              +88.8
4     -12.2               +31.1               +117.4              +88.9
5     -9.7                +37.3               +119.0              +90.2
6     -9.7                +37.4               +120.5              +96.3
7     -9.1                +37.4               +123.2              +97.8
8     -6.8                +37.4               +123.7              +100.8
9     -6.8                +37.4               +123.8              +104.4
10    -6.7                +37.4               +124.0              +104.5
====  ==================  ==================  ==================  ==================

Every path out of a macro in the list is a read of a vertical table, at
``g_pair[1]`` in run 006 (worst ``rd_out[5]`` to ``held[37]``) and at
``g_pair[0]`` in run 007 (worst ``rd_out[11]`` to ``held[147]``). The
write half gave up about 18 ps to the clock lead. The crossings keep 438.4 ps (fill to core)
and 567.4 ps (core to fill, the reset pin) against their 952 ps bounds.
The port paths keep 189.7 ps (request), 317.8 ps (fill), 344.5 ps
(result) and 519.4 ps (fill_ready) against their budgets.

The worst hold paths at FF in the functional mode were::

    hold shift           7.1  u_gather_crossbar.g_row_bank[0].held[62] -> u_gather_crossbar.window[26]/SI
    hold functional      7.2  u_gather_crossbar.g_row_bank[0].held[29] -> u_gather_crossbar.window[29]/D
    hold functional      7.3  fill_data[10] -> u_fill_fifo.g_entry[4].held[10]/D
    hold macro         404.2  u_fill_stager.g_bank[1].held[54] -> g_bank[1].u_lo.u_ram/wd_in[54]

Sign-off reads the ``fill_data[10]`` path at 5.5 ps, its worst hold
path. In the shift mode the lists are the same at FF, and at SS the worst
hold path is a shift path at 16.9 ps.


5 Routing
=========

The route stage reports the global route's track usage by layer and
region, from the guides of its last global route
(``007/route_usage.txt``). The middle band and the column selects carry
the crossbar on M2 to M4 and M6, and the column selects are the most
used part of the block, at 60 % of M4's raw tracks (80 % of the tracks
left after the routing adjustment). The east runs at 40 % on M3, and the
macros are crossed almost only on M6. The picture
``007/route_usage.png`` shows the worst layer of each gcell. Global
route ended with 10 tracks over the derated capacity and no gcell edge
short of tracks, and detailed routing with no violation.

================  =====  =====  =====  =====  =====  =====
Region, raw %     M2     M3     M4     M5     M6     M7
================  =====  =====  =====  =====  =====  =====
Middle band       45.4   46.3   52.9   15.7   45.2   11.1
Column selects    52.5   52.0   60.0   16.1   51.2   10.4
East              29.3   39.9   26.5   19.1   18.7   18.3
Channels          8.3    25.1   13.0   15.3   12.2   14.7
================  =====  =====  =====  =====  =====  =====


6 Hand-off views
================

``make views`` built the views from this layout, and the sign-off
command's rebuilt check found the twelve committed text views equal to
them (Liberty figures within 1 %). Three builds of the views gave the
same bytes. Each read-back was seen to fail on a damaged copy of its
view, and to pass on the good one, as listed below (the damages were
made by hand on scratch copies of an earlier layout's views).

============  ==========================  ====================================================================
View          Damage                      Failing line, shortened
============  ==========================  ====================================================================
LEF           pin removed                 chroma_sampler.lef has 499 signal pins, the database 500
LEF           pin moved 0.1 um            pin clk_core is on M6 at {0.000 61.284 ...} in chroma_sampler.lef
                                          and on M6 at {0.000 61.184 ...} in the database
LEF           M5 obstruction removed      chroma_sampler.lef leaves M5 open over the block
Liberty       pin removed                 chroma_sampler_func_ss.lib lacks pin res_valid
Liberty       setup arc removed           lacks the setup arc from clk_core to req_valid
Liberty       voltage changed             has no nom_voltage of 0.63 as the SS cells have
Liberty       library renamed             does not name its library chroma_sampler_func_ss
SDC           430 changed to 340          differs from constraints/func.sdc on the final database at line 683
SDC           derates cut off             differs ... where it gives 'set_timing_derate -early 0.9500'
SDC           unknown port                gave 1 warnings when read
SPEF          one net removed             has no parasitics for _070736_/Y, which drives loads
Netlist       flop removed                holds 7552 scan flops and 22 macros, the views 7553 and 22
Macros        y moved 1 um                macros.txt has u_coefficient_store.g_lane[0].u_horizontal.u_ram
                                          at 184.842 78.856 R0, the database {... 77.856 R0}
Macros        line removed                macros.txt lists 21 macros and the database holds 22
Pins          x moved                     pins.txt has fill_data[119] on west M6 at 1.035 6.480, the
                                          database at 0.035 6.480
Pins          two lines swapped           pins.txt lists fill_data[119] out of order
Scan chains   two flops swapped           chain 3 has true ...held[72] in scan_chains.txt where the
                                          database has true ...held[11]
Scan chains   polarity flipped            chain 3 has inverted ... where the database has true ...
GDS           instance removed            places SDFHx1_ASAP7_75t_L 7504 times, the layout 7505 times
GDS           shape outside the die       spans [0.0, 0.0, 251.0, 122.04] um, the layout's outline
                                          [0.0, 0.0, 244.08, 122.04]
============  ==========================  ====================================================================

Only the line-by-line comparison of the SDC caught the changed number
and the cut derates; the timer read both copies without a warning.

The project's new checks were each seen to fail once on a bad input: the
utilization script with the east budget set to 65 % (``placed east at
67.3 %, budget 65 %; final east at 69.0 %, budget 65 %``), the floorplan
check with a die width of 250 um in the settings (``die 244.08 x 122.04
um, the fixed outline is 250.00 x 122.04``), the floorplan stage with a
target utilization of 40 % (``utilisation 45.7 % on the fixed outline,
target 40 +- 2.0 %``), the path report without parasitics (``no
parasitics``) and the route usage report on a cut guide file (``ends
inside net _020194_ at line 300000, so the file is cut short``). The
proof of the tap sum against the frozen RTL failed on a copy whose
rounding constant was 0 (``not equivalent``). A copy whose rounding
constant was 33 in place of 32 was proved equivalent, which is right:
the added 1 lands in the carry bits below bit 4, which are always
dropped, so it never reaches a result.


7 Not checked
=============

The paths above come from the router's timer on sign-off's parasitics,
not from sign-off itself, and differ from it by up to about 3 ps. The
power feed points of the sign-off configuration sat 0.27 um south of the
bump centres that ``scripts/power_sources.py`` gives for this die. They
were moved after this run, and run 008 checked the power and the static
IR drop again on the corrected points.
