# Merauke-CUS chroma sampler

The chroma sampler is the bicubic YUV 4:2:0 chroma-upsampling sampler of
one texture unit of a TV SoC's GPU. Each core cycle it reads a 4x4 chroma
window from its texel store of 8,192 P010 texels, filters Cb and Cr with
four-tap polyphase kernels (one vertical pass for each row pair, one
horizontal pass for each lane) and converts each pixel to 10-bit RGB.
Results leave a constant 12 core cycles after their request, with bit 31
flagging a pixel that the clamp limited unless a clip control packet
masks it. The store is rebanked onto sixteen `fakeram_256x64`, since the
memory release has withdrawn the 256x128 macro. Both levels are flat on
ASAP7 and built from the same units. The four-lane block `chroma_sampler`
takes a luma quad (two row pairs, four pixels) per cycle with 22 macros on
a 244.08 x 122.04 um outline, at 1.05 GHz and at 1.2 GHz, and holds 528
unused spare cells for metal-only changes. The two-lane derivative
`chroma_sampler_2lane` takes one row pair (two pixels, 2.1 Gpixel/s at
peak) per cycle with 19 macros on its own 213.84 x 106.92 um outline, at
1.05 GHz only.

![Routed layout of the four-lane block, 244 x 122 um: texel store in two macro rows on the west, the filters and matrices in the middle band and the east region](doc/layout.png)

## Status

**Release 1.7, commit 8f75357, contains both levels: the four-lane
block `chroma_sampler` at 1.05 and 1.2 GHz and the two-lane derivative
`chroma_sampler_2lane` at 1.05 GHz.** In run 041
([runs/041-release.rst](runs/041-release.rst)) three clean checkouts of
8f75357 ran the release bars and gave SIGNOFF PASS chroma_sampler_2lane:
30 passed, SIGNOFF PASS chroma_sampler: 30 passed and SIGNOFF PASS
chroma_sampler_1200: 30 passed, each with goals 8 of 8, record 18 of 18
and own checks 8 of 8. The commits after 8f75357 change documents and
run records alone, and the figures below come from the runs that each
names.

The four-lane block is release 1.6's layout: its RTL is proved equal to
that of 17dd9ad in CI, and with release 1.7's shared flow code its final
DEF is release 1.6's byte for byte (md5 54b32a31, built again twice in a
build folder of its own and in both four-lane release runs, run 041), so
its figures below are
release 1.6's from run 032 at 2662d31, repeated by run 033 at 1f563b2.
The derivative was closed in run 039
([runs/039-two-lane-closure.rst](runs/039-two-lane-closure.rst)) on its
380-row outline, which the locked limits hold as a die area goal: the
scan chains regrouped by clock leaf and the placer keeping none of its
own repair took 322 um2 of area back, so every region ends within its
70 % budget, and the ECO, now its last stage, repairs hold to the drift
that sign-off reads behind the gated clock trees. Its bump plan of
eight pads a rail, phased for its own die, takes the block's drop to
0.89 % on both rails (run 040,
[runs/040-two-lane-bump-plan.rst](runs/040-two-lane-bump-plan.rst)).
`make signoff LEVEL=chroma_sampler_2lane RECORD=1` on that layout, built
from the files of a017057, at commit 7117a05 with its views committed,
gave SIGNOFF PASS
chroma_sampler_2lane: 29 passed, goals 8 of 8 and own checks 8 of 8.
The two-lane figures below are run 039's. Both levels keep the constant
latency of 12 cycles on the cosited 8K workload, at 4.07 and 4.657
Gpixel/s for four lanes and 2.035 Gpixel/s for two, against the 2.03
that 8K60 needs.

## Targets and results

The targets of the specification are given below with both levels'
results.

| Target | Specification | Four-lane, release 1.6 layout (run 032) | Two-lane (run 039) | Source |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5 % OCV | 1.05 GHz (0.952 ns), and 1.2 GHz (0.832 ns) for the four-lane block, 30 ps uncertainty | +80.7 ps and +25.7 ps (goals +60 ps and +20 ps) | +27.3 ps at 1.05 GHz (goal +20 ps) | sign-off slack, goals |
| Half-cycle macro paths | duty-cycle allowance 53 ps (1.05 GHz) and 48 ps (1.2 GHz); each half at least 20 ps, row pair 0's sum at least 66 ps at 0.832 ns | every half 22.7 ps or more (lane 2's read), row pair 0 63.7 / 23.2 ps, 86.9 ps summed | every half 23.4 ps or more (row pair 0's vertical table) at 0.952 ns | make checks (macro_halves) |
| Fill clock; scan shift, both clocks | 800 MHz (1.25 ns), 35 ps uncertainty; 100 MHz | met; +391 ps (1.05 GHz) and +271 ps (1.2 GHz) | met; +450.8 ps | sign-off slack, both modes |
| Hold at SS and FF | 8 ps uncertainty; at least +5 ps at FF in both modes (goal) | +17.6 ps (SS), +6.2 ps (FF), both grades | +20.5 ps (SS), +9.0 ps (FF), both modes | sign-off slack, goals |
| Port budgets; port registers from the mean arrival | request 430 ps, result 380 ps, fill 625 ps, ready 560 ps; 5 % of the core period (47.6 ps, 41.6 ps) | met at the mean clock arrival (316.6 ps on `clk_core` at SS); 14.1 ps | met (287.7 ps at SS); 15.0 ps | sign-off sdc, slack; make checks (clock_tree) |
| Clock slew | 60 ps at every corner; 50 ps at SS at every tree pin (goal) | 44.9 ps (SS, every tree pin) | 48.7 ps (SS, every tree pin) | make checks (clock_tree) |
| Latency, request to result; sustained cosited 8K rate | constant, at most 16 cycles; at least 2.03 Gpixel/s | 12 cycles on every result; 4.07 and 4.657 Gpixel/s | 12 cycles; 2.035 Gpixel/s | testbench, all runs and the workload run |
| Macros | at most 24, none of 256x128 | 22 (16 x 256x64, 6 x 256x32), no 256x128 | 19 (16 x 256x64, 3 x 256x32), no 256x128 | sign-off macros, make checks |
| Scan | 16 chains of at most 800 flops | 16 chains of 457 to 580, 7,567 flops | 16 chains of 337 to 580, 5,877 flops | make checks (scan_shift, floorplan) |
| Outline | 2:1, fixed at RTL freeze | 244.08 x 122.04 um, 29,787.5 um2 (goal 29,600 to 29,800) | 213.84 x 106.92 um, 22,863.8 um2 (goal 22,700 to 22,900) | sign-off placement, goals |
| Starting utilization; region density, final layout | 46 %; four-lane: channels 25 %, middle band and east 70 %; two-lane: every region 70 %; spares counted | within 46 % +- 2 points; 24.9 %, 69.9 %, 69.9 % | 46.0 %; west strip 69.0 %, channels 63.1 %, band 65.3 %, north-east 67.7 %, south-east 65.5 % | floorplan, make checks (utilisation) |
| Spare cells | clusters within about 20 um of the band's and the east's registers | 528 cells, none used; reach 19.5 um (band), 20.4 um (east), 30.1 um (channels) | 374 cells in 25 clusters and 8 sets, none used; reach 15.6 to 18.9 um | make checks (floorplan) |
| Routing layers; DRC, LVS | signals M1 to M7, M8 and M9 power; no marker beyond a stock block's | met; 0 judged markers, LVS clean | met; 0 judged markers, LVS clean | sign-off routing, drc, lvs |
| SLVT share | at most 32 % of cells; below release 1.4's 28.26 % (goal) | 13.27 % | 5.72 % (goal below 32 %) | make checks (slvt) |
| Static IR drop per rail; block's own share | 2 %; 1.0 % per rail (goal) | 0.70 % / 0.77 % (1.05 GHz), 0.79 % / 0.88 % (1.2 GHz) | 0.89 % / 0.89 %, with the derivative's own bump plan (run 040) | sign-off ir, power, goals |
| Power at the workload (TT) | none | 120.8 mW (1.05 GHz), 137.3 mW (1.2 GHz) | 99.4 mW, 83.2 mW of it macros | sign-off power |
| Coverage, mutants | 90 %; 85 % and 70 % caught | 100 % lines and branches; 30 of 30, 20 of 20 (run 038) | 100 %; 30 of 30, 20 of 20 (run 038) | sign-off coverage, mutants |
| Result bit 31 | clip flag, masked by the clip control packet | every lane and channel at each bound and one off it, packets, disabled lanes, clamp low above clamp high, reset; the mask set and cleared next to a pixel, beside offsets packets, with every enable pattern and across a core reset | the same cases at two lanes (run 034) | testbench |

## Closed and open

Closed:

- Release 1.7 with both levels, signed off from clean checkouts of 8f75357 with the release bars (run 041). The derivative's closure (run 039): every region within its 70 % budget on the final layout (design review L1 and L2), the ECO as its last stage, which keeps a region, hold floor or tree pin miss as a figure and completes (L5: forced misses on run 037's layout in run 039, and a clean checkout with a region forced over its budget completing through the views, with the utilization check failing, in run 041), hold at FF +9.0 ps, the worst tree pin 48.7 ps, the leakage recovery judging every endpoint (DR96), and the bump plan with the drop at 0.89 % on both rails (L7, run 040). Its hand-off views are committed in [views/2lane/](views/2lane) and compared by sign-off's rebuilt check.
- Specification, interface, design review (DR1 to DR99, E1 to E4, B1 to B5, M1 to M3, C1 to C3 and L1 to L7, open ones below) and bit-exact reference model. The specification describes revision C as built, its sections 15 and 17 record how releases 1.3 and 1.5 were built, and section 18 gives the two-lane derivative. The interface gives both levels.
- The one mutant that survived at two lanes, a stuck bit in channel 2's matrix bias, is caught by a rounding point check of the config run (run 034).
- Table copies read alone: the locked four-lane config.vec never reads lanes 1 and 3 alone after a table rewrite, so `lanes.vec` at each level, played in the extremes run, reads every enable pattern's table copies straight after a rewrite; a stale-table fault that the locked files pass fails it (run 038). On release 1.6's RTL the ports of the locked release 1.6 bench and of the generalized bench are identical at every clock edge in all 12 runs at both grades, and the later bench changes only add requests, results and fill beats (run 038).
- Levels: the units take LANES from their top, `chroma_sampler_2lane` builds them at 2, and at 4 the synthesized netlist and the final layout equal release 1.6's byte for byte (runs 035 and 041). One testbench serves both levels.
- Release 1.6, signed off in both grades with the release bars, goals 8 of 8 and own checks 8 of 8 (run 033), is the four-lane layout of release 1.7. `tb/pending`, the one list of open items, is empty.
- Four-lane RTL frozen at 01a02c7, with ECO 1 folded in at 6d9dfe0 (run 023) and ECO 2 at 17dd9ad and 40b2e90 (run 029); `make equiv-frozen` proves the synthesized netlist against the RTL of 17dd9ad, and CI runs it.

Open or weak:

- The derivative's placement reads WNS -118.5 ps at SS, since its passes keep none of their repair; timing closes from the clock tree stage on (run 039). One placement limit box over its whole middle band stops the placer's timing repair, so the limit leaves the band's east 15 um free; the cause inside the placer was not found.
- The derivative's ECO repairs hold to 12 ps because sign-off reads the long clock nets of gated trees slower than the flow (up to 5.3 ps at hold ends); the nets were not mended at their cause, and the margin rests on one layout. Row pair 0's vertical table keeps 23.4 ps of its read half, 3.4 ps over the floor, and the worst tree pin 48.7 ps, 1.3 ps under the aim (run 039).
- The L6 fix as built differs from the plan's: the chains are regrouped by clock leaf after the tree, since the links before repair show the hold cells come from leaf crossings, and the scan inputs' lower margin covers links inside one leaf only (run 039).
- C1 is built only in part: the far-load split does not reach the first nets of gated trees and has no fanout bound (DR89). The flow's worst tree pin after the four-lane ECO reads 44.5 ps, over the ECO's own 42.5 ps aim.
- The lead screening tries each tap at one site and size, leads already set are not judged again after a later lead buffer, the walk stops at its aim while a half is under the floor, and the lead and write register trials accept 47 ps at the estimate (DR88, DR95). The clock cell check finds the cells behind a macro only through its worst write register (DR92 to DR94).
- The port traces of run 038 come from the simulator of `tools/`, whose random draws differ from those of sign-off's simulator, so the bench versions are shown equal for its draws of the 12 seeds. The two-lane bench versions were not traced.
- Row pair 1's vertical write half keeps 37.7 ps, under the 60 ps aim of DR49, which ranks after the 20 ps floor (four-lane).
- The routing allowance of 5 ps was passed once in the trials and stays (DR99). The own checks match an extraction to the layout by its time, not its content (DR90).
- The skew of `clk_core` at SS rose from 38.1 to 67.8 ps and its mean arrival from 287.3 to 316.6 ps in release 1.6, which the texture unit must follow (integration notes 0.1).
- The channel sets hold no flip-flop, so a new register in a texel channel stays an ECO of every layer. The rules kept for the next metal-only ECO were fed release 1.5's files and bad copies in run 030, not revision C's layout or the derivative's.
- The clip flag mask has no bench run of its own, since sign-off takes at most 12 runs; its cases sit in the config and reset_core runs and in the vectors. A clip control packet in flight when the core reset starts is covered by random traffic only.
- The testbench cannot show the hazard of a 16-cycle core reset at 0.832 ns, and the 17-cycle minimum rests on the count of specification section 7.3. Reset-pin edge counts can slip by one edge for a pin that is not driven from a register of its domain (interface 7.1), which the zero-delay testbench cannot show.
- The macros' timing views are typical only, so every path into or out of a macro is an estimate (10 % derate), and so are power and IR drop, which rest on the stated macro powers. The tree's part of the duty-cycle allowance is an estimate, since the kit has no skewed corner.
- The timing models leave out the crossing bounds and hold false paths between the two clocks, which the model writer drops. No current density is judged on the grid, because the kit gives no limit.

## Building and checking

`make ci` is the test command that CI runs. For the four-lane block it
runs the model's unit tests, the sign-off command on the sources (lock,
design, testbench, coverage and mutants, and lock, design and testbench
of the 1.2 GHz grade), the flow through placement, the equivalence of the
placed netlist to the RTL, the early sign-off on the placed DEF, the
floorplan and scan target check, the scan shift and four-state reset
simulations on the placed netlist, and the step `frozen` (`make
equiv-frozen`). For the derivative it runs the sign-off command's lock,
design, testbench, coverage and mutants, and the same steps from
placement on. The run ends with one line `N passed, M failed`. `LEVEL=chroma_sampler_2lane` builds the derivative into
`build/2lane/` (default `chroma_sampler`, into `build/`), and `GRADE=1200`
is a grade of the four-lane block only.

| Command | What it does |
|---|---|
| `make synth` | synthesis at SS into the level's `synth` folder (run-time kit without `fakeram_256x128`) |
| `make layout` | floorplan, power grid, placement with scan, clock tree, routing, finishing and ECO, at the constraints of `LAYOUT_GRADE` (four-lane default 1200) |
| `make views`, `make views-commit` | the hand-off views, and the copy of the small text views into `views/` |
| `make signoff`, `make signoff-quick` | rebuilds what changed and the views, runs the sign-off command on the grade's configuration, then `make checks` (`RECORD=1` records the figures, `RELEASE=1` applies the release bars); sign-off's slack and electrical checks alone, for trial layouts |
| `make paths`, `make ir-layers`, `make ir-report` | the worst paths of each class from sign-off's parasitics, and the static drop by routing level and by macro and region, with a drop map of each rail |
| `make equiv-frozen` | proves the four-lane synthesized netlist equal to head's RTL and to the RTL of commit 17dd9ad |
| `make equiv-reference`, `make net-changes`, `make lane-paths` | for a later metal-only ECO: the proof against `REFERENCE_NETLIST` outside `ECO_CHANGED_BITS` at `scan_en` 0, the nets whose wires it changed, and the worst S10 and S11 paths of each lane; the ECO names its used spares in `SPARE_USE_RECORD` |
| `make checks`, `make spare-picture` | the project's own checks (clock tree slew and skew, SLVT share, macro halves, utilization, withdrawn macro, scan shift, four-state reset, floorplan and scan targets), and the final layout with the spare clusters framed |
| `make bench-ports` | the port traces of the testbench versions since release 1.6 on its RTL, each compared with the one before it by clock edge and by the words that each port group moves (`GRADE=1200` for that grade's runs) |
| `make model-test`, `make vectors` | reference model tests, and the directed vectors, four-lane in `tests/cases/` and two-lane in `tests/cases/2lane/` |

Only a SIGNOFF PASS of the machine's `signoff` command counts as signed
off. [tools/README.rst](tools/README.rst) names the synthesis,
place-and-route, simulation and equivalence tools, their versions and the
step each runs. Every result is rebuilt from the committed files.

## Hand-off views

`make views` builds from the final layout, and reads back, the GDS, LEF,
routed netlist, SPEF, Liberty and SDC of both modes, macro placement, pin,
scan chain and spare lists. The small text views of the four-lane block (release 1.6's layout, commit
2662d31, every spare `left`) are committed in [views/](views) and
[views/1200/](views/1200), and the derivative's (run 039, every spare
`left`) in [views/2lane/](views/2lane). Releases 1.5 (`views/eco2/`), 1.4
and 1.3 keep theirs at 4ca04ff, 53f68aa and f32b6d2. The [integration notes](doc/integration.rst)
describe them.

## Documents

- [doc/specification.rst](doc/specification.rst): the plan of the block as a datasheet
- [doc/interface.rst](doc/interface.rst): ports, request and result words, registers, resets and ordering, to verify from
- [doc/design_review.rst](doc/design_review.rst): review findings with their fixes and the runs that cover them
- [doc/integration.rst](doc/integration.rst): notes for the texture-unit integrator
- [doc/release_notes.rst](doc/release_notes.rst): what releases 1.0 to 1.7 contain, their sign-off, rebuild, lock check and known limits
- [runs/README.rst](runs/README.rst): the table of runs and their records
