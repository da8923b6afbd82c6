# Merauke-CUS chroma sampler

`chroma_sampler` is the bicubic YUV 4:2:0 chroma-upsampling sampler of one
texture unit of a TV SoC's GPU. Each core cycle it takes a request for a
luma quad, reads a 4x4 chroma window from its texel store of 8,192 P010
texels, filters Cb and Cr with four-tap polyphase kernels (one vertical
pass for each row pair, one horizontal pass for each of the four lanes),
and converts each pixel to 10-bit RGB with a programmable matrix. Results
leave a constant 12 core cycles after their request. The block is flat
on ASAP7 at 1.05 GHz, with 22 SRAM macros on a memory release that has
withdrawn the 256x128 macro: the store is rebanked onto sixteen
`fakeram_256x64`, and six `fakeram7_256x32` hold the kernel tables.

![Routed layout, 244 x 122 um: texel store in two macro rows on the west, the filters and matrices in the middle band and the east region](doc/layout.png)

## Release 1.1

**Signed off.** Release 1.1 is commit a5a092f. `make signoff RELEASE=1`
in a clean checkout of it rebuilt synthesis, the layout and the views,
and gave `SIGNOFF PASS chroma_sampler: 30 passed` with the release bars
and the block's own IR goal of 1.0 % per rail (frozen, antenna, levels
and faults not applicable), and the project's own checks passed 6 of 6
(run 013, [runs/013-release.rst](runs/013-release.rst)). The figures
below come from that run, which repeats the recorded run 012 of commit
6ab65e6 ([runs/012-record.rst](runs/012-record.rst)).

Release 1.1 keeps the block's static drop within 1.0 % on each rail, so
that the texture unit has the other 1.0 % of the 2 % limit. The drop of
release 1.0 (1.56 % and 1.44 %) was broken down by level, macro and
region: M8 and M9 took most of it, and half of the `VDD` feed points lay
between two `VDD` M8 straps. The grid now has 0.496 um M8 and M9 straps
with a strap of each rail under every bump row and column of its rail,
and wider M7 straps; the drop is 0.84 % on `VDD` and 0.88 % on `VSS`
(run 011, [runs/011-grid.rst](runs/011-grid.rst), with drop maps before
and after). RTL, outline, macros, pins and bump plan are unchanged.

Release 1.0 is commit f023eaa (run 009,
[runs/009-release.rst](runs/009-release.rst)); `git checkout f023eaa &&
make signoff RELEASE=1` in a clean checkout rebuilds and signs it off
again.

The job of the block is done by these results: sign-off passes on the
rebanked store of sixteen `fakeram_256x64` with no `fakeram_256x128`
left, and the sustained run on cosited 8K surfaces (`+test=workload`)
shows the constant latency of 12 core cycles on every result at
4.07 Gpixel/s, against the 2.03 Gpixel/s that 8K60 needs.

## Speed grade of 1.2 GHz

**Not signed off; set up, not closed.** The same block is next to be
closed at 1.2 GHz, with one layout that signs off in both grades.
`signoff/chroma_sampler_1200.toml` includes the grade's locked limits
(clk_core at most 0.833 ns, macro power scaled to 1.72 and 1.15 mW) and
runs the same RTL and testbench at 0.832 ns, the nearest period on which
the testbench keeps the core and fill clock edges apart. `make signoff
GRADE=1200` runs it; the grade's constraints and timing models are in
[views/1200](views/1200). The core reset minimum became 17 core cycles
in both grades, because the flush round trip takes 13.32 ns at 0.832 ns.

Read on the unchanged release 1.1 layout (run 014,
[runs/014-grade-baseline.rst](runs/014-grade-baseline.rst), scripts of
commit 79b4daf), the grade misses setup at SS by 43.9 ps, with 819
endpoints failing and 12.14 ns of total negative slack. The misses are
the multiplier stages of the vertical pass, the lanes and the matrix
(-41.8 to -48.6 ps on the router's reading) and the read of the two
vertical tables (-7.0 ps). Everything else passes: hold (+9.1 ps SS,
+6.7 ps FF), clock slew, port registers, crossings and reset pins,
shift mode, and all 12 testbench runs (4.657 Gpixel/s, latency 12).
Power is 136.7 mW and the drop 0.96 % on `VDD` and 1.00 % on `VSS`, at
the block's 1.0 % share. A whole sign-off of the grade fails on that
setup miss alone, which stands in `signoff/pending`, so it ends SIGNOFF
OPEN; the 1.05 GHz configuration at the same commit still gives SIGNOFF
PASS on the same layout. Both were run whole from a clean checkout of
commit 89f8f41 (run 015, [runs/015-both-grades.rst](runs/015-both-grades.rst)),
with the project's own checks passing 6 of 6 in each grade. The closure plan (SLVT swaps first, a larger
clock lead at the two vertical tables, register placement, sizing) is
in specification section 14.

## Targets and results

The targets of the specification are given below with the results of
run 013, the release run of release 1.1.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5 % OCV | 1.05 GHz (0.952 ns), 30 ps uncertainty | +57.3 ps slack | sign-off slack |
| Half-cycle macro paths | 48 ps duty-cycle allowance on top | +57.3 ps (worst path of the block) | sign-off slack |
| Fill clock | 800 MHz (1.25 ns), 35 ps uncertainty | met | sign-off slack |
| Scan shift, both clocks | 100 MHz | +456 ps slack at SS | sign-off slack, shift mode |
| Hold at SS and FF | 8 ps uncertainty | +9.1 ps (SS), +6.7 ps (FF) | sign-off slack |
| Port budgets | request 430 ps, result 380 ps, fill 625 ps, ready 560 ps | met at the mean clock arrival | sign-off sdc, slack |
| Port registers from the mean arrival | 5 % of the core period (47.6 ps) | 15.4 ps | make checks (clock_tree) |
| Clock slew | 60 ps | 28.4 ps (TT, register pins), 49.0 ps (SS, every tree pin) | sign-off clocks, make checks |
| Latency, request to result | constant, at most 16 cycles | 12 cycles on every result | testbench, all runs |
| Sustained cosited 8K rate | at least 2.03 Gpixel/s | 4.07 Gpixel/s (4 lanes) | testbench workload run |
| Macros | at most 24, none of 256x128 | 22 (16 x 256x64, 6 x 256x32), no 256x128 | sign-off macros, make checks |
| Scan | 16 chains of at most 800 flops | 16 chains of 456 to 580 | make checks (scan_shift) |
| Starting utilization | 46 % | 45.7 % | floorplan, make checks |
| Outline | 2:1, fixed at RTL freeze | 244.08 x 122.04 um, 29,787.5 um2 (goal 29,600 to 29,800) | sign-off placement, goals |
| Region density, final layout | channels 25 %, middle band and east 70 % | 23.3 %, 68.5 %, 69.1 % | make checks (utilisation) |
| Routing layers | signals M1 to M7, M8 and M9 power | met | sign-off routing |
| SLVT share | at most 32 % of cells | 7.7 % | make checks (slvt) |
| Static IR drop per rail | 2 % | 0.84 % VDD (5.9 mV), 0.88 % VSS (6.1 mV) at 120.2 mW | sign-off ir, power |
| Block's own share of the drop | 1.0 % per rail | 0.88 % (worst rail) | sign-off goals |
| DRC, LVS | no marker beyond a stock block's | 0 judged markers, LVS clean | sign-off drc, lvs |
| Coverage, mutants | 90 %; 85 % and 70 % caught | 100 % lines and branches; 30 of 30, 20 of 20 | sign-off coverage, mutants |

## Closed and open

Closed:

- Specification, interface, design review (DR1 to DR36) and bit-exact reference model.
- RTL at four lanes, frozen at commit 01a02c7; the shared tap sum after the freeze is proved equal to it (`make equiv-frozen`).
- Testbench of 12 runs written from the interface, passing on the RTL and on both netlists from random starts; coverage 100 %, every drawn mutant caught.
- Flow from synthesis to GDS with the routed ECO, sign-off PASS with the duty-cycle allowance and the outline goal (run 007), with the release bars (runs 009 and 013), and with the block's own IR goal of 1.0 % (runs 012 and 013).
- Hand-off views in both modes, committed in `views/` and held equal to a rebuild by sign-off.
- Speed grade of 1.2 GHz set up: configuration, design file, constraints by grade, views in `views/1200`, core reset minimum of 17 cycles, the testbench's clock grid check, and the grade's reading of release 1.1 with a closure plan (run 014).

Open:

- The 1.2 GHz grade is not closed: setup misses by 43.9 ps at SS on the release 1.1 layout (run 014), and its drop on `VSS` is at the 1.0 % share with no room for the SLVT swaps that the closure plan needs first.
- The testbench cannot show the hazard of a 16-cycle core reset at 0.832 ns (a 0.01 ns shortfall that needs each synchronizer's extra edge of resolution); the 17-cycle minimum rests on the count of specification section 7.3.
- The tree's part of the duty-cycle allowance (4.3 ps, the macro wrapper inverter's share of the measured distortion) is an estimate, since the kit has no skewed corner; by the same count release 1.1's 48 ps is 3.9 ps short at 1.05 GHz, which its 57.3 ps of slack covers.
- The macros' timing views are typical only, so every path into or out of a macro is an estimate (10 % derate), and so are power and IR drop, which rest on the stated macro powers.
- The timing models leave out the crossing bounds and hold false paths between the two clocks, which the model writer drops, so the crossings are bounded inside the block only.
- No current density is judged on the grid, because the kit gives no limit; the macro path from M4 to M6 keeps the cuts of release 1.0 (DR31).
- The M8 and M9 straps drift 0.05 um west of the bump pads in every 50 um, so the westmost fed strap of a pad lies partly outside it (DR33).
- The router's own drop analysis reads up to 1.1 mV above sign-off's on this grid; sign-off's figures are the signed-off ones.

## Hand-off views

`make views` builds the views from the final layout into `build/views`
and reads each one back: GDS, LEF, the routed netlist, SPEF at SS, TT
and FF, Liberty models of the func and shift modes at SS, TT and FF, the
SDC of each mode as the layout holds it, macro placement, pin order and
scan chain order. `make views-commit` copies the small text views into
[views/](views), where they are committed; GDS, netlist and SPEF are
built only. The [integration notes](doc/integration.rst) describe them.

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
| `make layout` | floorplan, power grid, placement with scan, clock tree, routing, finishing and ECO into `build/layout` |
| `make views` | hand-off views: GDS, LEF, Liberty and SDC of both modes, netlist, SPEF, macro placement, pin and scan orders |
| `make views-commit` | copies the small text views into `views/` |
| `make signoff` | rebuilds what changed and the views, runs the sign-off command, then `make checks`; `RECORD=1` records the figures, `RELEASE=1` applies the release bars; `GRADE=1200` judges the 1.2 GHz grade on the same layout |
| `make paths` | the worst paths of each class from sign-off's parasitics, for the run records |
| `make ir-layers`, `make ir-report` | the static drop by routing and via level at the worst pins (router's analysis), and by macro and region with a drop map of each rail (sign-off's drop files) |
| `make equiv-frozen` | proves the synthesized netlist equal to the RTL and to the RTL of the freeze commit |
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
- [doc/release_notes.rst](doc/release_notes.rst): what releases 1.1 and 1.0 contain, their sign-off and their known limits
- [runs/README.rst](runs/README.rst): the table of runs and their records
