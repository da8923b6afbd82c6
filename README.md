# Merauke-CUS chroma sampler

`chroma_sampler` is the bicubic YUV 4:2:0 chroma-upsampling sampler of one
texture unit of a TV SoC's GPU. Each core cycle it takes a request for a
luma quad, reads a 4x4 chroma window from its texel store of 8,192 P010
texels, filters Cb and Cr with four-tap polyphase kernels (one vertical
pass for each row pair, one horizontal pass for each of the four lanes),
and converts each pixel to 10-bit RGB with a programmable matrix. Results
leave a constant 12 core cycles after their request, and from release 1.3
bit 31 of each lane's result flags a pixel whose colour the clamp
limited. The block is flat
on ASAP7 at 1.05 GHz and, as a second speed grade, at 1.2 GHz, with 22
SRAM macros on a memory release that has
withdrawn the 256x128 macro: the store is rebanked onto sixteen
`fakeram_256x64`, and six `fakeram7_256x32` hold the kernel tables.

![Routed layout, 244 x 122 um: texel store in two macro rows on the west, the filters and matrices in the middle band and the east region](doc/layout.png)

## Status

The head folds functional ECO 1 into the sources: the RTL, model,
testbench and vectors carry release 1.3's clip flag and equal release
1.3's patched copies (run 023, [runs/023-fold.rst](runs/023-fold.rst)).
Revision B (release 1.4), a new layout with spare cells, is in progress,
so the head is not signed off. The signed-off release is 1.3, commit
f32b6d2, and the figures in this README are release 1.3's from its
release run 022 unless another run is named. `views/` and `views/1200/`
hold release 1.3's views until revision B is laid out.

## Release 1.3

Release 1.3 is release 1.2 with functional ECO 1, the clip flag in
result bit 31 (interface section 3.2, specification section 15). The
change was made as an ECO on the routed release 1.2 database, which
make rebuilt from release 1.2's unchanged RTL, bench, constraints and
flow and checked against run 018's DEF (md5 02364cd0...). At the release
commit the RTL, model and bench changes were patches in `eco/eco1` that
make applied to copies in the build, and `make signoff` and `make
signoff GRADE=1200` judged the ECO configurations
`signoff/chroma_sampler_eco1.toml` and
`signoff/chroma_sampler_eco1_1200.toml`. The fold removed these from the
head.

**Signed off in both grades.** Release 1.3 is commit f32b6d2. In a
fresh clone of it with an empty build folder, `make signoff RELEASE=1`
gave `SIGNOFF PASS chroma_sampler_eco1: 31 passed` and `make signoff
RELEASE=1 GRADE=1200` gave `SIGNOFF PASS chroma_sampler_eco1_1200: 31
passed` (antenna, levels and faults not applicable), each with the
release bars, the record of run 020, the frozen check against release
1.2 and the ECO's goals, and the project's own checks passed 8 of 8 in
each grade, the tap proof and the proof against release 1.2 among them
(run 022, [runs/022-release.rst](runs/022-release.rst)). Release 1.2's
layout and the ECO layout rebuilt byte for byte, and every view equal to
the committed one. Commit 8cd47a6, whose patched bench checked the fill
FIFO's capacity once, had passed the same way (run 021).

`git checkout f32b6d2`, then `make signoff RELEASE=1` and `make signoff
RELEASE=1 GRADE=1200` in a clean checkout, rebuild release 1.3. Against
today's lock, which holds the folded testbench and vectors, `signoff run
signoff/chroma_sampler.toml --only lock` at f32b6d2 fails with
`FAIL  lock  2 of 3 items passed` and
`fail files: 5 of 8 locked files are missing or changed: tb/chroma_sampler_tb.sv, tests/cases/basic.vec, tests/cases/clip.vec, tests/cases/config.vec, tests/cases/extremes.vec`,
and the ECO configuration gives `1 of 2 items passed` with the same
files (run 023). A whole sign-off of release 1.3 therefore ends in
SIGNOFF FAIL on the lock check today, and its figures stand as run 022
recorded them.

The figures below come from run 022 at commit f32b6d2, which equal those
of runs 019 ([runs/019-eco1.rst](runs/019-eco1.rst)) to 021, beside
release 1.2's of run 018.

| Figure | Release 1.2 at 1.05 GHz | Release 1.3 at 1.05 GHz | Release 1.2 at 1.2 GHz | Release 1.3 at 1.2 GHz |
|---|---|---|---|---|
| Setup slack at SS | +77.8 ps | +77.8 ps | +18.1 ps | +18.1 ps |
| Hold slack at SS and FF | +15.0 ps, +4.8 ps | +15.0 ps, +5.1 ps | +15.0 ps, +4.8 ps | +15.0 ps, +5.1 ps |
| Static drop, VDD / VSS | 0.86 % / 0.79 % | 0.86 % / 0.79 % | 0.98 % / 0.90 % | 0.98 % / 0.90 % |
| Power at TT, workload | 120.7 mW | 120.7 mW | 137.2 mW | 137.2 mW |
| Cells, cell area | 52,919, 8,318.6 um2 | 52,951, 8,324.5 um2 | same layout | same layout |
| Regions (channels, middle band, east) | 24.9 / 69.9 / 69.0 % | 24.9 / 69.9 / 69.1 % | same layout | same layout |
| Scan chains | 456 to 580 flops | 456 to 580 flops (eight chains longer) | same layout | same layout |
| Sustained cosited 8K rate, latency | 4.07 Gpixel/s, 12 cycles | 4.07 Gpixel/s, 12 cycles | 4.657 Gpixel/s, 12 cycles | 4.657 Gpixel/s, 12 cycles |

The ECO added 36 cells and removed the four ties that held bit 31 low.
No other cell moved or changed size, and sign-off's frozen check found
the ports, pins, pin order, outline and placement of release 1.2 intact.
No net of release 1.2 equals the compare v > clamp high, so the ECO
tapped each channel's pass select, which the tap proof of release 1.3
showed to be the complement of that channel's clip. The plan's single
flag register per lane missed setup by up to 45.7 ps, because a lane's
three channels lie up to 93 um apart along the east edge. Each channel
therefore has a clip register of its own beside its select, and result
bit 31 takes their OR in the next stage. The folded RTL has the same
form. The added cells are marked in
[runs/019/eco1_cells.png](runs/019/eco1_cells.png).

## Release 1.2

Release 1.2 is commit 9632c0c, signed off in both grades: in a clean
checkout of the release commit with an empty build folder, `make signoff
RELEASE=1` gave `SIGNOFF PASS chroma_sampler: 30 passed` and `make
signoff RELEASE=1 GRADE=1200` gave `SIGNOFF PASS chroma_sampler_1200: 30
passed`, and the own checks passed 6 of 6 in each grade (run 018,
[runs/018-release.rst](runs/018-release.rst)). One layout, built at the
1.2 GHz constraints, serves both grades (run 016,
[runs/016-grade-closure.rst](runs/016-grade-closure.rst)). `git checkout
9632c0c && make signoff RELEASE=1` (and `GRADE=1200`) in a clean checkout
rebuilds it. At release 1.3, `make signoff BASE=1` and `make signoff
BASE=1 GRADE=1200` judged the same layout with the release 1.2
configurations and gave `SIGNOFF PASS chroma_sampler: 30 passed` and
`SIGNOFF PASS chroma_sampler_1200: 30 passed`, records 17 of 17 and own
checks 6 of 6, without the release bars (runs 021 and 022). Against
today's lock the lock check at 9632c0c fails on the same five files as
at f32b6d2 (run 023).

Release 1.1 is commit a5a092f (run 013,
[runs/013-release.rst](runs/013-release.rst)) and release 1.0 is commit
f023eaa (run 009, [runs/009-release.rst](runs/009-release.rst)). `git
checkout a5a092f && make signoff RELEASE=1` (or f023eaa) in a clean
checkout rebuilds them. Against today's lock, which holds the 1.2 GHz
grade's limits and the folded testbench and vectors, `signoff run
signoff/chroma_sampler.toml --only lock` at a5a092f fails:
`6 of 8 locked files are missing or changed: signoff/chroma_sampler_1200.limits.toml, tb/chroma_sampler_tb.sv, tests/cases/basic.vec, tests/cases/clip.vec, tests/cases/config.vec and 1 more`
(run 023). A whole sign-off of release 1.1 therefore ends in
SIGNOFF FAIL on the lock check today, and its figures stand as run 013
recorded them.

The job of the block is done by these results: sign-off passes on the
rebanked store of sixteen `fakeram_256x64` with no `fakeram_256x128`
left, and the sustained run on cosited 8K surfaces (`+test=workload`)
shows the constant latency of 12 core cycles on every result at
4.07 Gpixel/s at 1.05 GHz and 4.657 Gpixel/s at 1.2 GHz, against the
2.03 Gpixel/s that 8K60 needs. The folded sources give the same rates
and latency in the testbench (run 023).

## Targets and results

The targets of the specification are given below with the results of
release 1.3's ECO layout in both grades (run 022, commit f32b6d2), which
equal release 1.2's (run 018) but where noted. The head has no layout
of its own that has been signed off.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5 % OCV | 1.05 GHz (0.952 ns) and 1.2 GHz (0.832 ns), 30 ps uncertainty | +77.8 ps and +18.1 ps | sign-off slack |
| Half-cycle macro paths | duty-cycle allowance 53 ps (1.05 GHz) and 48 ps (1.2 GHz) on top | within the figures above | sign-off slack |
| Fill clock | 800 MHz (1.25 ns), 35 ps uncertainty | met | sign-off slack |
| Scan shift, both clocks | 100 MHz | +465 ps (1.05 GHz) and +345 ps (1.2 GHz) of setup at SS | sign-off slack, shift mode |
| Hold at SS and FF | 8 ps uncertainty | +15.0 ps (SS), +5.1 ps (FF), both grades (release 1.2: +4.8 ps at FF) | sign-off slack |
| Port budgets | request 430 ps, result 380 ps, fill 625 ps, ready 560 ps | met at the mean clock arrival | sign-off sdc, slack |
| Port registers from the mean arrival | 5 % of the core period (47.6 ps, 41.6 ps) | 17.6 ps | make checks (clock_tree) |
| Clock slew | 60 ps | 28.2 ps (TT, register pins), 51.7 ps (SS, every tree pin) | sign-off clocks, make checks |
| Latency, request to result | constant, at most 16 cycles | 12 cycles on every result | testbench, all runs |
| Sustained cosited 8K rate | at least 2.03 Gpixel/s | 4.07 and 4.657 Gpixel/s (4 lanes) | testbench workload run |
| Macros | at most 24, none of 256x128 | 22 (16 x 256x64, 6 x 256x32), no 256x128 | sign-off macros, make checks |
| Scan | 16 chains of at most 800 flops | 16 chains of 456 to 580 (eight of them one to three flops longer than in release 1.2) | make checks (scan_shift) |
| Starting utilization | 46 % | 46.2 % | floorplan, make checks |
| Outline | 2:1, fixed at RTL freeze | 244.08 x 122.04 um, 29,787.5 um2 (goal 29,600 to 29,800) | sign-off placement, goals |
| Region density, final layout | channels 25 %, middle band and east 70 % | 24.9 %, 69.9 %, 69.1 % (release 1.2: 69.0 % east) | make checks (utilisation) |
| Routing layers | signals M1 to M7, M8 and M9 power | met | sign-off routing |
| SLVT share | at most 32 % of cells | 25.4 % | make checks (slvt) |
| Static IR drop per rail | 2 % | 0.86 % / 0.79 % at 1.05 GHz, 0.98 % / 0.90 % at 1.2 GHz | sign-off ir, power |
| Block's own share of the drop | 1.0 % per rail | 0.98 % (worst rail, 1.2 GHz) | sign-off goals |
| DRC, LVS | no marker beyond a stock block's | 0 judged markers, LVS clean | sign-off drc, lvs |
| Coverage, mutants | 90 %; 85 % and 70 % caught | 100 % lines and branches; 30 of 30, 20 of 20, on the patched RTL too and on the folded sources (run 023) | sign-off coverage, mutants |
| Result bit 31 (release 1.3) | clip flag, same word as its pixel, no other bit changed | every lane and channel at each bound and one off it, packets, disabled lanes, clamp low above clamp high, reset; proved against release 1.2 at every other output | release 1.3's patched testbench and own checks (eco_taps, equiv_base) |

## Closed and open

Closed:

- Specification, interface, design review (DR1 to DR73, E1 to E4, and B5 of the review of revision B) and bit-exact reference model.
- RTL at four lanes, frozen at commit 01a02c7, with release 1.3's clip flag folded in (run 023). At release 1.2 the shared tap sum after the freeze was proved equal to the freeze (`make equiv-frozen`).
- Testbench of 12 runs written from the interface, release 1.3's bench, now in the sources and locked. It passes on the folded RTL at both periods with coverage 100 % and every drawn mutant caught (run 023), and passed on release 1.3's RTL and netlists from random starts (run 022).
- Flow from synthesis to GDS with the routed ECO, built at the 1.2 GHz constraints, signed off in both grades with the release bars and the block's drop goal of 1.0 % (runs 017 and 018).
- The 1.2 GHz speed grade: closed on release 1.2 (run 016).
- Functional ECO 1 on the routed release 1.2 layout, signed off in both grades from a clean checkout of f32b6d2 (runs 019 to 022), and folded into the sources, which equal release 1.3's patched copies file for file (run 023). `tb/pending`, the one list of open items, is empty.
- Hand-off views of release 1.3 in `views/` and `views/1200/`, as built and signed off at f32b6d2.

Open or weak:

- Revision B (release 1.4), a new layout with spare cells, is in progress. The head is not signed off: of the folded sources only the testbench, coverage and mutants and a synthesis and placement have run (run 023), and findings B1 to B4 of the review of revision B are open.
- The releases rebuilt from their commits fail the lock check against today's lock, 1.3 and 1.2 on the testbench and four vector files and 1.1 on six files (sections Release 1.3 and Release 1.2). Their figures stand as their release runs recorded them.
- `make equiv-frozen` was not run after the fold. The RTL of the freeze commit has no clip flag, so its proof against the freeze would differ at the four flag bits.
- No net of release 1.2 equals v > clamp high, so release 1.3's ECO taps the channels' pass selects, the critical mux selects of S10, each of which gains one inverter input (about 1 ps).
- Seven nets that the ECO did not touch were moved by the router beside the new cells; every other untouched net keeps its wires (run 019).
- Release 1.3's proof against release 1.2 (`make equiv-base` at f32b6d2, kept at the head as `make equiv-reference`) covers the functional mode with the SI pins cut; the shift mode rests on the scan shift simulation through every chain.
- A draw of mutants at another seed than the configured one leaves one survivor, a staged line written during the flush after a reset, which the interface leaves free to be written or discarded. A second, one bit of the fill FIFO's read pointer synchronizer, is caught by the bench's repeated capacity check (DR73), which release 1.2's bench lacks.
- The `VDD` drop at 1.2 GHz is 0.98 %, within the block's 1.0 % share with 0.02 points to spare; the 0.95 % that the closure plan asked of the grid before the swaps holds on `VSS` (0.90 %) and not on `VDD`, whose worst pin is a macro clock inverter at the north edge (run 016).
- The write half of row pair 0's vertical table keeps 34.7 ps at 0.832 ns, below the 60 ps that the closure plan meant to keep. Its 64 ps of clock lead is measured against the mean of all registers, gives the read about 15 ps and costs the write about 90 ps, and the flow does not check a write half when it moves a lead (DR49).
- Hold at FF has 5.1 ps of sign-off margin at the request and fill ports (release 1.2: 4.8 ps, release 1.1: 6.7 ps); the flow reads those port paths 1 to 2 ps kinder than sign-off.
- The channels stand at 24.9 % of their 25 % budget, which the ECO's sizing reached; the middle band stands at 69.9 % and the east at 69.1 %.
- The testbench cannot show the hazard of a 16-cycle core reset at 0.832 ns (a 0.01 ns shortfall that needs each synchronizer's extra edge of resolution); the 17-cycle minimum rests on the count of specification section 7.3.
- The tree's part of the duty-cycle allowance (4.6 ps on this layout, the macro wrapper inverter's share of the measured distortion) is an estimate, since the kit has no skewed corner.
- Open review findings that need a layout change: the region recovery counts cells of equal width as one size down (DR51), the repair sizes the macro clock inverters after the leads are set (DR53), and the lead buffer code has gaps that this layout does not show (DR54).
- Reset-pin edge counts can slip by one edge for a pin that is not driven from a register of its domain (interface 7.1); the zero-delay testbench cannot show it.
- The macros' timing views are typical only, so every path into or out of a macro is an estimate (10 % derate), and so are power and IR drop, which rest on the stated macro powers.
- The timing models leave out the crossing bounds and hold false paths between the two clocks, which the model writer drops, so the crossings are bounded inside the block only.
- No current density is judged on the grid, because the kit gives no limit; the macro path from M4 to M6 keeps the cuts of release 1.0 (DR31).
- The M8 and M9 straps drift 0.05 um west of the bump pads in every 50 um, so the westmost fed strap of a pad lies partly outside it (DR33).

## Hand-off views

`make views` builds the views from the final layout into `build/views`
and reads each one back: GDS, LEF, the routed netlist, SPEF at SS, TT
and FF, Liberty models of the func and shift modes at SS, TT and FF, the
SDC of each mode as the layout holds it, macro placement, pin order and
scan chain order. `make views-commit` copies the small text views into
[views/](views) and [views/1200/](views/1200), where they are committed;
GDS, netlist and SPEF are built only. The committed views are release
1.3's until revision B is laid out. The
[integration notes](doc/integration.rst) describe them.

## Building and checking

The test command, which CI runs, is `make ci`. It runs the model's unit
tests, the sign-off command on the sources (lock, design, testbench,
coverage and mutants, and lock, design and testbench of the 1.2 GHz
grade), the flow through placement, equivalence of the
placed netlist to the RTL, the early sign-off on the placed DEF, the
floorplan and scan target check, and the scan shift and reset
simulations on the placed netlist. It ends with one line `N passed, M
failed`.

| Command | What it does |
|---|---|
| `make synth` | synthesis at SS into `build/synth` (run-time kit without `fakeram_256x128`) |
| `make layout` | floorplan, power grid, placement with scan, clock tree, routing, finishing and ECO into `build/layout`, at the constraints of `LAYOUT_GRADE` (1200 by default) |
| `make views` | hand-off views: GDS, LEF, Liberty and SDC of both modes, netlist, SPEF, macro placement, pin and scan orders |
| `make views-commit` | copies the small text views into `views/` |
| `make signoff` | rebuilds what changed and the views, runs the sign-off command on the configuration of the grade, then `make checks`; `RECORD=1` records the figures, `RELEASE=1` applies the release bars; `GRADE=1200` judges the 1.2 GHz grade on the same layout |
| `make paths` | the worst paths of each class from sign-off's parasitics, for the run records |
| `make ir-layers`, `make ir-report` | the static drop by routing and via level at the worst pins (router's analysis), and by macro and region with a drop map of each rail (sign-off's drop files) |
| `make equiv-frozen` | proves the synthesized netlist equal to the RTL and to the RTL of the freeze commit, which has no clip flag |
| `make equiv-reference`, `make lane-paths` | for a later ECO: the proof of a netlist against `REFERENCE_NETLIST` at `scan_en` 0 outside the bits in `ECO_CHANGED_BITS`, and the worst S10 and S11 paths of each lane at SS and FF on sign-off's parasitics |
| `make checks` | the project's own checks: clock tree slew and skew, SLVT share, utilization, withdrawn macro, scan shift, four-state reset |
| `make model-test`, `make vectors` | reference model tests, and the directed vectors it writes into `tests/cases` |

The machine's `signoff` command is the project's sign-off, and only its
SIGNOFF PASS counts as signed off. The synthesis, place-and-route,
simulation and equivalence tools are named, with their versions and the
step each runs, in [tools/README.rst](tools/README.rst). `build/` is
a plain folder in a fresh clone, so every result is rebuilt from the
committed files.

## Documents

- [doc/specification.rst](doc/specification.rst): the plan of the block as a datasheet
- [doc/interface.rst](doc/interface.rst): ports, request and result words, registers, resets and ordering, to verify from
- [doc/design_review.rst](doc/design_review.rst): review findings with their fixes and the runs that cover them
- [doc/integration.rst](doc/integration.rst): notes for the texture-unit integrator
- [doc/release_notes.rst](doc/release_notes.rst): what releases 1.3, 1.2, 1.1 and 1.0 contain, their sign-off and their known limits
- [runs/README.rst](runs/README.rst): the table of runs and their records
