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
peak) per cycle with 19 macros on its own 213.84 x 106.92 um outline,
laid out at the 1.2 GHz constraints for both grades.

![Routed layout of the four-lane block, 244 x 122 um: texel store in two macro rows on the west, the filters and matrices in the middle band and the east region](doc/layout.png)

## Status

**Release 1.8, commit e5a34c9, contains both levels.** The four-lane
block `chroma_sampler` is release 1.6's layout, signed off at 1.05 and
1.2 GHz. The two-lane derivative `chroma_sampler_2lane` has a new layout
built at the 1.2 GHz constraints. It gives SIGNOFF PASS with every goal
at 1.05 GHz and misses one goal at 1.2 GHz, and the project's macro
halves check, which holds the 1.2 GHz floor at 0.832 ns, fails in both
configurations. In run 044
([runs/044-release.rst](runs/044-release.rst)) four clean checkouts of
e5a34c9 ran the release bars and gave SIGNOFF PASS chroma_sampler:
30 passed and SIGNOFF PASS chroma_sampler_1200: 30 passed, each with
goals 8 of 8, record 18 of 18 and own checks 8 of 8, SIGNOFF PASS
chroma_sampler_2lane: 30 passed with goals 8 of 8 and own checks 7 of 8,
and SIGNOFF FAIL chroma_sampler_2lane_1200: 29 passed, failed goals,
with own checks 7 of 8, the misses listed in `tb/pending`. The commits
after e5a34c9 change documents, run records and the wording of
`tb/pending` alone, and the figures below come from the runs that each
names.

The four-lane block's RTL is proved equal to that of 17dd9ad in CI, and
with release 1.8's shared flow code its final DEF is release 1.6's byte
for byte (md5 54b32a31, built in a build folder of its own, run 043, and
in both four-lane release runs, run 044), so its figures below are
release 1.6's from run 032 at 2662d31.

The derivative was laid out again at the 1.2 GHz constraints in run 043
([runs/043-two-lane-grade-closure.rst](runs/043-two-lane-grade-closure.rst)),
after run 042 ([runs/042-two-lane-grade-baseline.rst](runs/042-two-lane-grade-baseline.rst))
had timed release 1.7's layout at the grade (-85.4 ps at SS) by class.
The placement repairs its own timing again (WNS -7.3 ps at SS): the
cause of the placer's failed repair under limit boxes over every row,
and of most of its area (515 RVT clock inverters taken as data
inverters), were found and fixed, every region ends within 70 %, and a
grid change at the cause takes the drop to 0.89 % and 0.92 % at the
grade's power. `make signoff LEVEL=chroma_sampler_2lane RECORD=1` on it,
from the files of 62bc49c with the views of 144fa45 committed (rows in
`runs/signoff.csv` at e5a34c9), gave SIGNOFF PASS
chroma_sampler_2lane: 29 passed, and with `GRADE=1200` SIGNOFF FAIL
chroma_sampler_2lane_1200: 28 passed, failed goals: setup at SS reads
+3.7 ps against the goal of +20 ps, on row pair 0's vertical table read
half, which the project's macro halves check reads at -0.5 ps against
its 20 ps floor (own checks 7 of 8 in each configuration). Both misses
stand in `tb/pending` after three attempts. Release 1.7's derivative
layout (8f75357) met the setup goal and the macro halves floor at its
own period of 0.952 ns, and stays buildable from its commit with its
views. Both levels keep the constant latency of 12
cycles on the cosited 8K workload: 4.07 and 4.657 Gpixel/s for four
lanes, 2.035 and 2.329 Gpixel/s for two, against the 2.03 that 8K60
needs.

## Targets and results

The targets of the specification are given below with both levels'
results. The two-lane figures are run 043's, recorded at e5a34c9 from
sign-off's runs of both configurations and the project's own checks.

| Target | Specification | Four-lane, release 1.6 layout (run 032) | Two-lane, layout of run 043 | Source |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5 % OCV | 1.05 GHz (0.952 ns), and 1.2 GHz (0.832 ns) for both levels, 30 ps uncertainty | +80.7 ps and +25.7 ps (goals +60 ps and +20 ps) | +58.7 ps at 1.05 GHz (goal +20 ps); **+3.7 ps at 1.2 GHz, goal +20 ps missed** (tb/pending) | sign-off slack, goals |
| Half-cycle macro paths | duty-cycle allowance 53 ps (1.05 GHz) and 48 ps (1.2 GHz); each half at least 20 ps at 0.832 ns, four-lane row pair 0's sum at least 66 ps | every half 22.7 ps or more (lane 2's read), row pair 0 63.7 / 23.2 ps, 86.9 ps summed | **row pair 0's vertical table read -0.5 ps, missed** (write +70.1 ps); every other half 30.1 ps or more | make checks (macro_halves) |
| Fill clock; scan shift, both clocks | 800 MHz (1.25 ns), 35 ps uncertainty; 100 MHz | met; +391 ps (1.05 GHz) and +271 ps (1.2 GHz) | met; +393.9 ps (1.05 GHz) and +273.9 ps (1.2 GHz) | sign-off slack, both modes |
| Hold at SS and FF | 8 ps uncertainty; at least +5 ps at FF in both modes (goal) | +17.6 ps (SS), +6.2 ps (FF), both grades | +20.0 ps (SS), +8.8 ps (FF), both modes and grades | sign-off slack, goals |
| Port budgets; port registers from the mean arrival | request 430 ps, result 380 ps, fill 625 ps, ready 560 ps; 5 % of the core period (47.6 ps, 41.6 ps) | met at the mean clock arrival (316.6 ps on `clk_core` at SS); 14.1 ps | met (290.5 ps at SS); 18.2 ps | sign-off sdc, slack; make checks (clock_tree) |
| Clock slew | 60 ps at every corner; 50 ps at SS at every tree pin (goal) | 44.9 ps (SS, every tree pin) | 45.3 ps (SS, every tree pin) | make checks (clock_tree) |
| Latency, request to result; sustained cosited 8K rate | constant, at most 16 cycles; at least 2.03 Gpixel/s | 12 cycles on every result; 4.07 and 4.657 Gpixel/s | 12 cycles; 2.035 and 2.329 Gpixel/s | testbench, all runs and the workload run |
| Macros | at most 24, none of 256x128 | 22 (16 x 256x64, 6 x 256x32), no 256x128 | 19 (16 x 256x64, 3 x 256x32), no 256x128 | sign-off macros, make checks |
| Scan | 16 chains of at most 800 flops | 16 chains of 457 to 580, 7,567 flops | 16 chains of 337 to 580, 5,877 flops | make checks (scan_shift, floorplan) |
| Outline | 2:1, fixed at RTL freeze | 244.08 x 122.04 um, 29,787.5 um2 (goal 29,600 to 29,800) | 213.84 x 106.92 um, 22,863.8 um2 (goal 22,700 to 22,900) | sign-off placement, goals |
| Starting utilization; region density, final layout | 46 %; four-lane: channels 25 %, middle band and east 70 %; two-lane: every region 70 %; spares counted | within 46 % +- 2 points; 24.9 %, 69.9 %, 69.9 % | 46.3 %; west strip 69.4 %, channels 63.4 %, band 66.9 %, north-east 70.0 %, south-east 68.4 % | floorplan, make checks (utilisation) |
| Spare cells | clusters within about 20 um of the band's and the east's registers | 528 cells, none used; reach 19.5 um (band), 20.4 um (east), 30.1 um (channels) | 374 cells in 25 clusters and 8 sets, none used; reach 16.2 to 18.9 um | make checks (floorplan) |
| Routing layers; DRC, LVS | signals M1 to M7, M8 and M9 power; no marker beyond a stock block's | met; 0 judged markers, LVS clean | met; 0 judged markers, LVS clean | sign-off routing, drc, lvs |
| SLVT share | at most 32 % of cells; below release 1.4's 28.26 % (goal) | 13.27 % | 14.26 % (goal below 32 %) | make checks (slvt) |
| Static IR drop per rail; block's own share | 2 %; 1.0 % per rail (goal) | 0.70 % / 0.77 % (1.05 GHz), 0.79 % / 0.88 % (1.2 GHz) | 0.79 % / 0.81 % (1.05 GHz), 0.89 % / 0.92 % (1.2 GHz), with the derivative's bump plan (run 040) and the grid of run 042 | sign-off ir, power, goals |
| Power at the workload (TT) | none | 120.8 mW (1.05 GHz), 137.3 mW (1.2 GHz) | 99.7 mW (1.05 GHz), 113.5 mW (1.2 GHz), 83.2 and 94.9 mW of it macros | sign-off power |
| Coverage, mutants | 90 %; 85 % and 70 % caught | 100 % lines and branches; 30 of 30, 20 of 20 (run 038) | 100 %; 30 of 30, 20 of 20 (run 038) | sign-off coverage, mutants |
| Result bit 31 | clip flag, masked by the clip control packet | every lane and channel at each bound and one off it, packets, disabled lanes, clamp low above clamp high, reset; the mask set and cleared next to a pixel, beside offsets packets, with every enable pattern and across a core reset | the same cases at two lanes (run 034) | testbench |

## Closed and open

Closed:

- Release 1.8 with both levels (run 044). The derivative's layout at the 1.2 GHz constraints (run 043), signed off at 1.05 GHz with goals 8 of 8: placement within 1 % of the period at SS with the placer keeping its repair, whose failure under limit boxes over every row was traced to its rule that a buffer must fit outside every placement blockage (design review L8), and whose area came mostly from RVT clock inverters used as data inverters, now barred (L9); every region within 70 % on the final layout; hold +8.8 ps at FF in both modes and grades; the worst tree pin 45.3 ps; SLVT 14.26 %; the drop at 0.79 % and 0.81 % (1.05 GHz) and 0.89 % and 0.92 % (1.2 GHz) with the grid change of run 042; views of both grades in [views/2lane/](views/2lane) and [views/2lane/1200/](views/2lane/1200), compared by sign-off's rebuilt check in each configuration, with every spare `left`.
- A fault of the scan chain regrouping that made one trial's netlist not equivalent (a slew buffer shared by a chain's tail and the fill FIFO's flush logic was moved) is fixed (L10, commit ae713b5); the record layout proves equivalent at sign-off.
- The first nets of gated trees are split on the derivative (DR89 there); the ECO's hold margin was set again from the flow-to-sign-off drift, 0.63 ps on the layout of record and 4.08 ps on a trial layout, so it stays 12 ps.
- The grade's configuration, design file and bench: 12 runs pass with coverage and mutants, 2.329 Gpixel/s at a constant 12 cycles, resets at their minimums in the grade's clock grid; CI runs the grade's lock, design and bench (16 steps passed, 13.8 minutes on a clean clone of 62bc49c and 13.0 minutes on one of 52b9428).
- Specification, interface, design review (DR1 to DR99, E1 to E4, B1 to B5, M1 to M3, C1 to C3, L1 to L10 and G1, open ones below) and bit-exact reference model. Specification section 18.10 gives the derivative's 1.2 GHz grade.
- Table copies read alone (run 038), levels with the four-lane layout rebuilt byte for byte (runs 035, 041, 043, 044), release 1.6 as the four-lane layout, and the four-lane RTL frozen, with `make equiv-frozen` proving it against 17dd9ad in CI.

Open or weak:

- **The derivative's 1.2 GHz grade is not signed off.** Setup at SS reads +3.7 ps against the goal of +20 ps, and row pair 0's vertical table read half -0.5 ps against the 20 ps floor of the macro halves check (its write half +70.1 ps). Three attempts (run 043) moved the causes: placement repair and macro driver sizing, write register groups and higher lead taps, and the lead balance with a second lead buffer. The table's halves sum to 45 to 70 ps after the ECO, but their balance is set at the clock tree stage on estimates that the later repairs and clock cell resizes move by 20 to 50 ps, so sign-off's timing read +21.8 ps on one trial (a partial run) and +3.7 ps on the layout of record. Both misses stand in `tb/pending`. The macro halves check judges the layout's period, 0.832 ns, in both configurations, so it fails at 1.05 GHz too.
- DR89 is built for the derivative alone and without a fanout bound; on a trial layout a gather crossbar scan link still drifted 4.08 ps from the flow to sign-off (capture 1.5 ps later behind a gated first net, data 2.6 ps faster).
- A trial layout's clock tree stage made a non-equivalent netlist. The workload simulation in sign-off's power group caught it first (run 042), then sign-off's gate-level simulation and equivalence checks on trial t1 and the project's `make equiv` on the stage netlists; the flow itself checks no stage netlist against the RTL.
- The grid's M5 straps at three channel row ends were placed from release 1.7's and a trial's hot spots (run 042); the layout of record's worst pins lie elsewhere (south-west corner and north-east), and the drop is within its share at both grades.
- The L6 fix as built differs from the plan's, and C1 is built only in part for the four-lane block: its far-load split does not reach the first nets of gated trees and has no fanout bound (DR89). The flow's worst tree pin after the four-lane ECO reads 44.5 ps, over the ECO's own 42.5 ps aim.
- The lead screening tries each tap at one site and size for the four-lane block, leads already set are not judged again after a later lead buffer, the walk stops at its aim while a half is under the floor, and the lead and write register trials accept 47 ps at the estimate (DR88, DR95). The clock cell check finds the cells behind a macro only through its worst write register (DR92 to DR94).
- The port traces of run 038 come from the simulator of `tools/`, whose random draws differ from those of sign-off's simulator. The two-lane bench versions were not traced.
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
placement on, and the lock, design and testbench of its 1.2 GHz grade.
The run ends with one line `N passed, M failed`. `LEVEL=chroma_sampler_2lane` builds the derivative into
`build/2lane/` (default `chroma_sampler`, into `build/`), and `GRADE=1200`
picks the 1.2 GHz grade of either level.

| Command | What it does |
|---|---|
| `make synth` | synthesis at SS into the level's `synth` folder (run-time kit without `fakeram_256x128`) |
| `make layout` | floorplan, power grid, placement with scan, clock tree, routing, finishing and ECO, at the constraints of `LAYOUT_GRADE` (default 1200 at both levels) |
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
[views/1200/](views/1200), and the derivative's (run 043, every spare
`left`) in [views/2lane/](views/2lane) and [views/2lane/1200/](views/2lane/1200);
release 1.7's derivative views stay at 8f75357. Releases 1.5 (`views/eco2/`), 1.4
and 1.3 keep theirs at 4ca04ff, 53f68aa and f32b6d2. The [integration notes](doc/integration.rst)
describe them.

## Documents

- [doc/specification.rst](doc/specification.rst): the plan of the block as a datasheet
- [doc/interface.rst](doc/interface.rst): ports, request and result words, registers, resets and ordering, to verify from
- [doc/design_review.rst](doc/design_review.rst): review findings with their fixes and the runs that cover them
- [doc/integration.rst](doc/integration.rst): notes for the texture-unit integrator
- [doc/release_notes.rst](doc/release_notes.rst): what releases 1.0 to 1.8 contain, their sign-off, rebuild, lock check and known limits
- [runs/README.rst](runs/README.rst): the table of runs and their records
