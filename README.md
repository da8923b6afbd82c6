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

## Status

**Signed off.** `make signoff` in a fresh clone of commit a6c2d83
rebuilt synthesis and the whole layout and gave `SIGNOFF PASS
chroma_sampler: 29 passed` (five checks not applicable), and the
project's own checks passed 6 of 6 (run 006,
[runs/006-signoff-pass.rst](runs/006-signoff-pass.rst)). The figures
below come from that run. Later commits add the hand-off views and
documents and change neither the RTL nor the layout. The RTL is frozen at
commit 01a02c7.

## Targets and results

The targets of the specification are given below with the results of
run 006.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5 % OCV | 1.05 GHz (0.952 ns), 30 ps uncertainty | +39.6 ps slack | sign-off slack |
| Fill clock | 800 MHz (1.25 ns), 35 ps uncertainty | met | sign-off slack |
| Scan shift, both clocks | 100 MHz | +439 ps slack at SS | sign-off slack, shift mode |
| Hold at SS and FF | 8 ps uncertainty | +12.4 ps (SS), +2.4 ps (FF) | sign-off slack |
| Port budgets | request 430 ps, result 380 ps, fill 625 ps, ready 560 ps | met at the mean clock arrival | sign-off sdc, slack |
| Port registers from the mean arrival | 47 ps | 13.1 ps | make checks (clock_tree) |
| Clock slew | 60 ps | 27.9 ps (TT), 44.5 ps (SS) | sign-off clocks, make checks |
| Latency, request to result | constant, at most 16 cycles | 12 cycles on every result | testbench, all runs |
| Sustained cosited 8K rate | at least 2.03 Gpixel/s | 4.07 Gpixel/s (4 lanes) | testbench workload run |
| Macros | at most 24, none of 256x128 | 22 (16 x 256x64, 6 x 256x32), no 256x128 | sign-off macros, make checks |
| Scan | 16 chains of at most 800 flops | 16 chains of 456 to 580 | make checks (scan_shift) |
| Starting utilization | 46 % | 45.7 % | floorplan, make checks |
| Outline | 2:1 | 244.08 x 122.04 um | sign-off placement |
| Routing layers | signals M1 to M7, M8 and M9 power | met | sign-off routing |
| SLVT share | at most 32 % of cells | 6.0 % | make checks (slvt) |
| Static IR drop per rail | 2 % | 1.54 % (10.8 mV) at 120.1 mW | sign-off ir, power |
| DRC, LVS | no marker beyond a stock block's | 0 judged markers, LVS clean | sign-off drc, lvs |
| Coverage, mutants | 90 %; 85 % and 70 % caught | 100 % lines and branches; 30 of 30, 20 of 20 | sign-off coverage, mutants |

## Closed and open

Closed:

- Specification, interface, design review (DR1 to DR21) and bit-exact reference model.
- RTL at four lanes (43,934 cells at synthesis), chosen by the plan's sizing rule (run 001), frozen.
- Testbench of 12 runs written from the interface, passing on the RTL and on both netlists from random starts; coverage 100 %, every drawn mutant caught.
- Flow from synthesis to GDS with an ECO stage, sign-off PASS (run 006), hand-off views (`make views`).

Open:

- Region density against the plan's budget (pending row `region_density`): middle band 67.7 % and east 69.0 % at the final layout against 48 % and 51 %. The regions are balanced, but the cells grow 19 % after synthesis, and the budget would need a start near 36 % utilization against the specification's 46 %.
- Hold at FF has 2.4 ps of margin. It passes, but a small change of the layout can take it, so ECOs must keep the flow's 5 ps hold margin.
- The macros' timing views are typical only, so every path into or out of a macro is an estimate (10 % derate), and so are power and IR drop, which rest on the stated macro powers.

## Building and checking

The test command, which CI runs, is `make ci`. It runs the model's unit
tests, the sign-off command on the sources (lock, design, testbench,
coverage and mutants), the flow through placement, equivalence of the
placed netlist to the RTL, the early sign-off on the placed DEF, the
floorplan and scan target check, and the scan shift and reset
simulations on the placed netlist. It ends with one line `N passed, M
failed`.

| Command | What it does |
|---|---|
| `make synth` | synthesis at SS into `build/synth` (run-time kit without `fakeram_256x128`) |
| `make layout` | floorplan, power grid, placement with scan, clock tree, routing, finishing and ECO into `build/layout` |
| `make views` | hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC, macro placement and pin orders |
| `make signoff` | rebuilds what changed, runs the sign-off command, then `make checks` |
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
- [runs/README.rst](runs/README.rst): the table of runs and their records
