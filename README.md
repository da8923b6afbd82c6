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
From release 1.4 the base layers hold 528 spare cells for later
metal-only changes. Release 1.5 used 19 of them for a clip flag mask
that a clip control packet sets, and the sources now carry the mask as
ordinary logic. Release 1.6 is a new layout of that function, with
every spare unused again.

![Routed layout, 244 x 122 um: texel store in two macro rows on the west, the filters and matrices in the middle band and the east region](doc/layout.png)

## Status

Revision C (release 1.6), a new layout of release 1.5's function with
ECO 2 folded into the sources, is laid out, recorded and signed off.
Run 032 ([runs/032-revision-c-record.rst](runs/032-revision-c-record.rst))
gave SIGNOFF PASS in both grades on the layout of record, trial E of
run 031 ([runs/031-revision-c.rst](runs/031-revision-c.rst)), in the
working build of commit 2662d31, and commit 1f563b2 records it. The
release run of 1f563b2 from clean checkouts rebuilt the same layout and
gave SIGNOFF PASS in both grades with the release bars (run 033,
[runs/033-release.rst](runs/033-release.rst)). **The signed-off
release is 1.6, commit 1f563b2.** The figures in this README are
release 1.6's from run 032, repeated by run 033, unless another run is
named. `views/` and `views/1200/` hold release 1.6's views (commit
2662d31).

## Release 1.6

Release 1.6 (commit 1f563b2) is revision C. Its RTL,
model, testbench and vectors are release 1.5's patched copies, folded
into the sources in run 029 ([runs/029-fold.rst](runs/029-fold.rst)), so synthesis
builds the clip flag mask and its copy as ordinary registers and all
528 spares are placed again unused. Ports, pins, pin order, outline,
macro placement, bump plan, latency and function are release 1.5's.
The layout mends row pair 0's vertical table, whose halves rise from
18.0 / 13.6 ps to 63.7 / 23.2 ps at 0.832 ns: the held copies of the
vertical tables stand beside their select gates, the register of each
macro's worst write may take its clock higher up its chain, and the
lead taps lie on the ungated chains of the write and read registers,
with a lead accepted only with 25 ps on both halves at the estimate.
Far loads of gated branch nets get drivers of their own, the ECO sizes
tree nets over 42.5 ps up (its own worst pin stays at 44.5 ps), judges every clock cell change on the macros
behind it and repairs to 23 ps, and a leakage recovery gives the SLVT
cells that the paths do not need back to LVT (specification sections
6.3, 9.4, 11 and 13).

| Figure | Release 1.5 at 1.05 GHz | Release 1.6 at 1.05 GHz | Release 1.5 at 1.2 GHz | Release 1.6 at 1.2 GHz |
|---|---|---|---|---|
| Setup slack at SS | +70.5 ps | +80.7 ps | +15.5 ps | +25.7 ps |
| Hold slack at SS and FF | +10.3 ps, +6.4 ps | +17.6 ps, +6.2 ps | +10.3 ps, +6.4 ps | +17.6 ps, +6.2 ps |
| Static drop, VDD / VSS | 0.73 % / 0.78 % | 0.70 % / 0.77 % | 0.84 % / 0.88 % | 0.79 % / 0.88 % |
| Power at TT, workload | 120.8 mW | 120.8 mW | 137.3 mW | 137.3 mW |
| Leakage at TT, macros included | 3.05 mW | 2.96 mW | same layout | same layout |
| Cells, cell area | 53,066, 8,333.1 um2 | 54,303, 8,373.0 um2 | same layout | same layout |
| SLVT share | 28.26 % | 13.27 % | same layout | same layout |
| Worst macro half at 0.832 ns, row pair 0's sum | 13.6 ps, 31.6 ps | 22.7 ps, 86.9 ps | same layout | same layout |
| Worst clock slew at SS, every tree pin | 51.7 ps | 44.9 ps | same layout | same layout |
| Spare cells used | 19 of 528 | none of 528 | same layout | same layout |
| Scan chains | 457 to 580 flops | 457 to 580 flops, new order | same layout | same layout |
| Sustained cosited 8K rate, latency | 4.07 Gpixel/s, 12 cycles | 4.07 Gpixel/s, 12 cycles | 4.657 Gpixel/s, 12 cycles | 4.657 Gpixel/s, 12 cycles |

**Signed off in both grades.** In the working build of 2662d31,
`make signoff RECORD=1 GRADE=1200 THREADS=7 ROUTE_THREADS=7` gave
`SIGNOFF PASS chroma_sampler_1200: 29 passed`, and the 1.05 GHz
configuration, run with `--record` on a copy of that build in a second
clone of the same commit, gave `SIGNOFF PASS chroma_sampler: 29
passed` (frozen, antenna, levels, faults and record not applicable).
The goals passed 8 of 8 and the own checks 8 of 8 in each grade, and
the committed views equalled the rebuild (run 032). In two fresh
clones of 1f563b2 with empty build and home folders, `make signoff
RELEASE=1 THREADS=7 ROUTE_THREADS=7` gave `SIGNOFF PASS chroma_sampler:
30 passed` and `make signoff RELEASE=1 GRADE=1200 THREADS=7
ROUTE_THREADS=7` gave `SIGNOFF PASS chroma_sampler_1200: 30 passed`
(frozen, antenna, levels and faults not applicable), each with the
record of run 032 (18 of 18), the views rebuilt equal, goals 8 of 8 and
the own checks 8 of 8, and both final DEFs with run 032's md5
(54b32a31...). CI passed on a fresh clone of 1f563b2 (run 033).

`git checkout 1f563b2`, then `make signoff RELEASE=1 THREADS=7
ROUTE_THREADS=7` and `make signoff RELEASE=1 THREADS=7 ROUTE_THREADS=7
GRADE=1200` in a clean checkout, rebuild release 1.6. Its sources equal
the locked testbench and vectors, so it passes today's lock check.

## Release 1.5

Release 1.5 (commit 4ca04ff) is release 1.4 with metal-only ECO 2:
packet target 5, reserved until release 1.4, becomes the clip control
packet, whose bit 5 masks result bit 31 in every lane. The ECO was a
scripted stage on the rebuilt release 1.4 database that wired 19 spare
cells, two of them spare flip-flops, and changed only metal and via
layers, so no cell was added, removed, moved or resized.

The mask register is written at the end of S9 from the S8 payload
register, as the offsets and the clamp are, and reset to 0 by the core
reset. A copy delayed by one cycle gives result bit 31, which loads in
S11, the mask that its request saw in S10, so the mask follows its
packet exactly as the clamp does. With the mask at 0 bit 31 is release
1.4's; with it at 1 bit 31 of every lane reads 0 and bits 0 to 30 do not
change (interface sections 2.2, 3.2 and 4, specification sections 5
and 17). In release 1.5 the decode and the mask register use the spare cluster
beside the payload register, the copy the cluster at the centre of the
four lanes' result registers, and each lane a NAND2 and an inverter of
the cluster beside its result register. Both new registers are on
ungated `clk_core` leaves and joined chains 8 (now 461 flops) and 6
(458). The router moved two nets that the edits did not touch, beside
a new wire, and sign-off counts 43 nets rerouted. The used spares are
marked on the layout in
[runs/027/spares_used.png](runs/027/spares_used.png).

| Figure | Release 1.4 at 1.05 GHz | Release 1.5 at 1.05 GHz | Release 1.4 at 1.2 GHz | Release 1.5 at 1.2 GHz |
|---|---|---|---|---|
| Setup slack at SS | +70.5 ps | +70.5 ps | +15.5 ps | +15.5 ps |
| Hold slack at SS and FF | +10.3 ps, +6.4 ps | +10.3 ps, +6.4 ps | +10.3 ps, +6.4 ps | +10.3 ps, +6.4 ps |
| Static drop, worse rail | 0.78 % | 0.78 % | 0.88 % | 0.88 % |
| Power at TT, workload | 120.8 mW | 120.8 mW | 137.3 mW | 137.3 mW |
| Cells, cell area | 53,066, 8,333.1 um2 | 53,066, 8,333.1 um2, 19 of 528 spares used | same layout | same layout |
| Scan chains | 457 to 580 flops | 457 to 580 flops, chains 6 and 8 one flop longer | same layout | same layout |
| Nets rerouted against release 1.4 | - | 43 (22 touched, 19 new, 2 moved) | same layout | same layout |
| Sustained cosited 8K rate, latency | 4.07 Gpixel/s, 12 cycles | 4.07 Gpixel/s, 12 cycles | 4.657 Gpixel/s, 12 cycles | 4.657 Gpixel/s, 12 cycles |

At the release commit the RTL, bench, model and vector changes were
patches in `eco/eco2/` that make applied to copies in the build, and
release 1.4's sources stayed as they were. `make signoff` judged the
ECO configurations `signoff/chroma_sampler_eco2.toml` and
`signoff/chroma_sampler_eco2_1200.toml`, which compared the ECO netlist
with the patched RTL, and `make check-equiv_base` proved it equal to
release 1.4's at every output but bit 31 of each lane, with scan_en at
0. The fold removed these from the head (run 029).

**Signed off in both grades.** In a clean checkout of 4ca04ff with an
empty build folder, `make signoff RELEASE=1` gave `SIGNOFF PASS
chroma_sampler_eco2: 31 passed` and `make signoff RELEASE=1 GRADE=1200`
gave `SIGNOFF PASS chroma_sampler_eco2_1200: 31 passed` (antenna,
levels and faults not applicable), with the record of run 027, every
view rebuilt equal, release 1.4's DEF rebuilt to run 025's md5 and the
own checks 8 of 8 in each grade (run 028,
[runs/028-release.rst](runs/028-release.rst)).

`git checkout 4ca04ff`, then `make signoff RELEASE=1` and `make signoff
RELEASE=1 GRADE=1200` in a clean checkout, rebuild release 1.5, and
`BASE=1` there gives release 1.4 (with release 1.5's scripts it gave
SIGNOFF PASS in both grades, run 028). Against today's lock, which
holds the folded testbench and vectors, `signoff run
signoff/chroma_sampler_eco2.toml --only lock` at 4ca04ff fails with
`FAIL  lock  1 of 2 items passed` and
`fail files: 3 of 8 locked files are missing or changed: tb/chroma_sampler_tb.sv, tests/cases/clip.vec, tests/cases/config.vec`,
and release 1.4's configuration there (`signoff/chroma_sampler.toml`)
gives `FAIL  lock  2 of 3 items passed` with the same files (run 029).
A whole sign-off of release 1.5 therefore ends in SIGNOFF FAIL on the
lock check today, and its figures stand as runs 027 and 028 recorded
them.

## Release 1.4

Release 1.4 is commit 53f68aa, signed off in both grades from a clean
checkout (run 026, [runs/026-release.rst](runs/026-release.rst)), with
run 025's figures. `git checkout 53f68aa`, then `make signoff
RELEASE=1` and `make signoff RELEASE=1 GRADE=1200` in a clean checkout,
rebuild it, as does `BASE=1` at 4ca04ff. Its RTL, model, testbench and
vectors are release 1.3's patched copies, folded into the sources in
run 023 ([runs/023-fold.rst](runs/023-fold.rst)). Against today's lock
its configuration at 4ca04ff, where release 1.4's sources stand
unchanged, gives `FAIL  lock  2 of 3 items passed` on the testbench,
clip.vec and config.vec (run 029); the lock check was not run at
53f68aa itself. A whole sign-off of release 1.4 therefore ends in
SIGNOFF FAIL on the lock check today, and its figures stand as runs 025
and 026 recorded them.
The layout, built at the 1.2 GHz constraints, places 36 clusters of 14
LVT spare cells on a 20 um grid over the middle band and the east, and
a set of three at the die-edge end of each texel channel, with every
input tied low and every output open; a flow check follows them through
every stage (specification section 16, run 024,
[runs/024-revision-b.rst](runs/024-revision-b.rst)). The macro clock
leads are set on each macro's own read registers with both halves
timed, the macro clock inverters are fixed before the tree, the tree is
held to a tighter slew before routing, the flow reads port hold as
sign-off does, the region recovery counts only strictly narrower cells,
and the grid keeps its M8 and M9 straps under the pads and takes 2 x 2
cuts on the macros' M4 bars and a VDD strap along the north edge. The
clusters are framed in [runs/025/spares.png](runs/025/spares.png).

| Figure | Release 1.3 at 1.05 GHz | Release 1.4 at 1.05 GHz | Release 1.3 at 1.2 GHz | Release 1.4 at 1.2 GHz |
|---|---|---|---|---|
| Setup slack at SS | +77.8 ps | +70.5 ps | +18.1 ps | +15.5 ps |
| Hold slack at SS and FF | +15.0 ps, +5.1 ps | +10.3 ps, +6.4 ps | +15.0 ps, +5.1 ps | +10.3 ps, +6.4 ps |
| Static drop, VDD / VSS | 0.86 % / 0.79 % | 0.73 % / 0.78 % | 0.98 % / 0.90 % | 0.84 % / 0.88 % |
| Power at TT, workload | 120.7 mW | 120.8 mW | 137.2 mW | 137.3 mW |
| Cells, cell area | 52,951, 8,324.5 um2 | 53,066, 8,333.1 um2 (528 spares) | same layout | same layout |
| Regions (channels, middle band, east) | 24.9 / 69.9 / 69.1 % | 24.7 / 69.9 / 69.3 % | same layout | same layout |
| Spare reach, band / east / channels | none | 18.9 / 21.5 / 30.1 um | same layout | same layout |
| Worst clock slew at SS, every tree pin | 51.7 ps | 51.7 ps | same layout | same layout |
| Scan chains | 456 to 580 flops | 457 to 580 flops, new order | same layout | same layout |
| Sustained cosited 8K rate, latency | 4.07 Gpixel/s, 12 cycles | 4.07 Gpixel/s, 12 cycles | 4.657 Gpixel/s, 12 cycles | 4.657 Gpixel/s, 12 cycles |

Setup at 1.2 GHz keeps +15.5 ps against the release bar of +10 ps, on
the read of row pair 0's vertical table. A later metal-only ECO uses the
spares by the rules of specification section 16.8 and the integration
notes.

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
recorded them. The lock check was not run at f023eaa, and release
1.0's figures stand as run 009 recorded them.

The job of the block is done by these results: sign-off passes on the
rebanked store of sixteen `fakeram_256x64` with no `fakeram_256x128`
left, and the sustained run on cosited 8K surfaces (`+test=workload`)
shows the constant latency of 12 core cycles on every result at
4.07 Gpixel/s at 1.05 GHz and 4.657 Gpixel/s at 1.2 GHz, against the
2.03 Gpixel/s that 8K60 needs. The sources with both ECOs folded in
give the same rates and latency in the testbench (runs 023 and 029).

## Targets and results

The targets of the specification are given below with the results of
release 1.6's layout in both grades, from run 032 in the working build
of commit 2662d31, recorded by commit 1f563b2 and repeated by the
release run 033 from clean checkouts of 1f563b2, unless another run is
named.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5 % OCV | 1.05 GHz (0.952 ns) and 1.2 GHz (0.832 ns), 30 ps uncertainty | +80.7 ps and +25.7 ps (goals +60 ps and +20 ps) | sign-off slack, goals |
| Half-cycle macro paths | duty-cycle allowance 53 ps (1.05 GHz) and 48 ps (1.2 GHz) on top; each half at least 20 ps and row pair 0's sum at least 66 ps at 0.832 ns | every half 22.7 ps or more (lane 2's read), row pair 0 63.7 / 23.2 ps, 86.9 ps summed | make checks (macro_halves) |
| Fill clock | 800 MHz (1.25 ns), 35 ps uncertainty | met | sign-off slack |
| Scan shift, both clocks | 100 MHz | +391 ps (1.05 GHz) and +271 ps (1.2 GHz) of setup at SS | sign-off slack, shift mode |
| Hold at SS and FF | 8 ps uncertainty; at least +5 ps at FF in both modes (goal) | +17.6 ps (SS), +6.2 ps (FF), both grades | sign-off slack, goals |
| Port budgets | request 430 ps, result 380 ps, fill 625 ps, ready 560 ps | met at the mean clock arrival (316.6 ps on `clk_core` at SS) | sign-off sdc, slack; make checks (clock_tree) |
| Port registers from the mean arrival | 5 % of the core period (47.6 ps, 41.6 ps) | 14.1 ps | make checks (clock_tree) |
| Clock slew | 60 ps at every corner; 50 ps at SS at every tree pin (goal) | 44.9 ps (SS, every tree pin) | make checks (clock_tree) |
| Latency, request to result | constant, at most 16 cycles | 12 cycles on every result | testbench, all runs |
| Sustained cosited 8K rate | at least 2.03 Gpixel/s | 4.07 and 4.657 Gpixel/s (4 lanes) | testbench workload run |
| Macros | at most 24, none of 256x128 | 22 (16 x 256x64, 6 x 256x32), no 256x128 | sign-off macros, make checks |
| Scan | 16 chains of at most 800 flops | 16 chains of 457 to 580, 7,567 flops | make checks (scan_shift, floorplan) |
| Starting utilization | 46 % | within 46 % +- 2 points | floorplan, make checks |
| Outline | 2:1, fixed at RTL freeze | 244.08 x 122.04 um, 29,787.5 um2 (goal 29,600 to 29,800) | sign-off placement, goals |
| Region density, final layout | channels 25 %, middle band and east 70 %, spares counted | 24.9 %, 69.9 %, 69.9 % | make checks (utilisation) |
| Spare cells | clusters within about 20 um of the band's and the east's registers | 44 clusters and sets, 528 cells, none used; reach 19.5 um (band), 20.4 um (east), 30.1 um (channels) | make checks (floorplan) |
| Routing layers | signals M1 to M7, M8 and M9 power | met | sign-off routing |
| SLVT share | at most 32 % of cells; below release 1.4's 28.26 % (goal) | 13.27 % | make checks (slvt) |
| Static IR drop per rail | 2 % | 0.70 % / 0.77 % at 1.05 GHz, 0.79 % / 0.88 % at 1.2 GHz | sign-off ir, power |
| Block's own share of the drop | 1.0 % per rail | 0.88 % (worst rail, 1.2 GHz) | sign-off goals |
| DRC, LVS | no marker beyond a stock block's | 0 judged markers, LVS clean | sign-off drc, lvs |
| Coverage, mutants | 90 %; 85 % and 70 % caught | 100 % lines and branches; 30 of 30, 20 of 20 (folded sources, run 029) | sign-off coverage, mutants |
| Result bit 31 | clip flag, same word as its pixel, masked by the clip control packet from release 1.5 | every lane and channel at each bound and one off it, packets, disabled lanes, clamp low above clamp high, reset; the mask set and cleared next to a pixel, beside offsets packets, with every enable pattern and across a core reset | testbench |

## Closed and open

Closed:

- Specification, interface, design review (DR1 to DR99, E1 to E4, B1 to B5, M1 to M3 and C1 to C3, with the open ones listed below) and bit-exact reference model. The specification's body describes revision C as built, and its sections 15 and 17 record how releases 1.3 and 1.5 were built.
- Revision C's layout (release 1.6, commit 1f563b2), built at the 1.2 GHz constraints, recorded in both grades (run 032) and signed off with the release bars from clean checkouts, SIGNOFF PASS with 30 passed, goals 8 of 8 and own checks 8 of 8 in each grade (run 033): row pair 0's vertical table at 63.7 / 23.2 ps (DR82), every macro half at 22.7 ps or more (C2), every tree pin within 50 ps at SS (DR53), every clock cell change after the leads judged on the macros behind it with its record (DR81, C3), setup +25.7 ps at 0.832 ns and +80.7 ps at 0.952 ns, hold +6.2 ps at FF, SLVT 13.27 %.
- The own checks fail on parasitics read with a warning, which those of another netlist give, and on a missing extraction, and the floorplan check and the views fail on a tie net outside its cluster, each seen to fail on a bad input (DR90, DR91, DR98, run 031); an extraction is still matched to its layout by time, not content (open, DR90). The leakage figure takes the libraries' VDD entries (DR97).
- The fold of ECO 2 (commits 17dd9ad and 40b2e90): `rtl`, `tb`, `model` and `tests/cases` equal the copies that `make eco2-sources` patches at 4ca04ff, and the testbench and the four vector files equal the locked ones (run 029).
- Metal-only ECO 2 (release 1.5): the clip flag mask from 19 spare cells on the rebuilt release 1.4 database, signed off in both grades (runs 027 and 028) with the frozen base layers, no cell added, removed, moved or resized, and 43 nets rerouted.
- RTL at four lanes, frozen at commit 01a02c7, with release 1.3's clip flag folded in at 6d9dfe0 (run 023) and release 1.5's clip flag mask at 17dd9ad (run 029); `make equiv-frozen` proves the synthesized netlist against the RTL of 17dd9ad (equivalent, run 029).
- Testbench of 12 runs written from the interface, release 1.5's patched bench, in the sources and locked; on the folded RTL it passes at both periods, with coverage 100 % and every drawn mutant caught at 1.05 GHz (run 029).
- Revision B's layout with spare cells, signed off in both grades from a clean checkout of 53f68aa (run 026), recorded in run 025.
- Spare cells: 36 clusters and 8 channel sets, checked after every stage and on the placed and final layouts, all 528 listed as `left` in `views/spares.txt`.
- Hand-off views of release 1.6 in `views/` and `views/1200/` (commit 2662d31). `tb/pending`, the one list of open items, is empty.

Open or weak:

- C1 is built only in part: the far-load split does not reach the first nets of gated trees and has no fanout bound (DR89). The flow's worst tree pin after the ECO reads 44.5 ps, over the ECO's own 42.5 ps aim, and the ECO does not stop on it (DR94).
- The lead screening tries each tap at one site and size, leads already set are not judged again after a later lead buffer, the walk stops at its aim while a half is under the floor, and the lead and write register trials accept 47 ps at the estimate (DR88, DR95).
- The clock cell check cannot fail on hold, finds the cells behind a macro only through its worst write register, and tests an undo against 50 ps (DR92 to DR94).
- The leakage recovery does not find the side loads of a failing path, and no endpoint was compared with its slack before the recovery (DR96).
- Row pair 1's vertical write half keeps 37.7 ps, under the 60 ps aim of DR49, which ranks after the 20 ps floor.
- The routing allowance of 5 ps was passed once in the trials and stays (DR99); the own checks match an extraction to the layout by its time, not its content (DR90).
- The skew of `clk_core` at SS rose from 38.1 to 67.8 ps, and its mean arrival from 287.3 to 316.6 ps, which the texture unit must follow (integration notes 0.1). The cell area grew by 39.9 um2 with the higher repair margins, not broken down further, and the middle band and the east stand at 69.9 % of 70 %.
- Run 032 ran the 1.05 GHz configuration in a second clone on a copy of the build's files, not through `make signoff` in the working build, and made no drop breakdown by level.
- The rules kept for the next metal-only ECO (the spare use record, `make net-changes`, `make equiv-reference`) were fed release 1.5's files and bad copies in run 030, not revision C's layout.
- The clip flag mask has no bench run of its own; its cases sit in the config and reset_core runs and in the vectors, since sign-off takes at most 12 runs. A clip control packet in flight when the core reset starts is covered by random traffic only.
- The channel sets hold no flip-flop, so a new register in a texel channel stays an ECO of every layer.
- The older releases rebuilt from their commits fail the lock check against today's lock: 1.5 and 1.4's configuration at 4ca04ff on the testbench, clip.vec and config.vec (run 029), 1.3 and 1.2 on the testbench and four vector files, and 1.1 on six files (run 023). Their figures stand as their release runs recorded them.
- A draw of mutants at another seed than the configured one leaves one survivor, a staged line written during the flush after a reset, which the interface leaves free to be written or discarded.
- The testbench cannot show the hazard of a 16-cycle core reset at 0.832 ns; the 17-cycle minimum rests on the count of specification section 7.3.
- The tree's part of the duty-cycle allowance is an estimate, since the kit has no skewed corner.
- Reset-pin edge counts can slip by one edge for a pin that is not driven from a register of its domain (interface 7.1); the zero-delay testbench cannot show it.
- The macros' timing views are typical only, so every path into or out of a macro is an estimate (10 % derate), and so are power and IR drop, which rest on the stated macro powers.
- The timing models leave out the crossing bounds and hold false paths between the two clocks, which the model writer drops.
- No current density is judged on the grid, because the kit gives no limit.

## Hand-off views

`make views` builds the views from the final layout into `build/views`
and reads each one back: GDS, LEF, the routed netlist, SPEF at SS, TT
and FF, Liberty models of the func and shift modes at SS, TT and FF, the
SDC of each mode as the layout holds it, macro placement, pin order,
scan chain order and the spare cell list. `make views-commit` copies the
small text views into [views/](views) and [views/1200/](views/1200),
where they are committed; GDS, netlist and SPEF are built only. The
committed views are release 1.6's, from the revision C layout (commit
2662d31), and their `spares.txt` lists every spare as `left`. Release
1.5's views are those of `views/eco2/` and `views/eco2/1200/` at
4ca04ff, release 1.4's those of commit 53f68aa, and release 1.3's those
of f32b6d2. The [integration notes](doc/integration.rst) describe them.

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
| `make signoff-quick` | sign-off's slack and electrical checks alone, for trial layouts; the path report and the own checks can read its parasitics |
| `make paths` | the worst paths of each class from sign-off's parasitics, for the run records |
| `make ir-layers`, `make ir-report` | the static drop by routing and via level at the worst pins (router's analysis), and by macro and region with a drop map of each rail (sign-off's drop files) |
| `make equiv-frozen` | proves the synthesized netlist equal to the RTL and to the RTL of commit 17dd9ad, the fold of ECO 2 (equivalent on the folded RTL's synthesis, run 029) |
| `make equiv-reference`, `make net-changes`, `make lane-paths` | for a later metal-only ECO: the proof of its netlist against `REFERENCE_NETLIST` at `scan_en` 0 outside the bits in `ECO_CHANGED_BITS`, the nets whose wires it changed, by cause, from `NET_CHANGES_ECO` and `NET_CHANGES_EDITS`, and the worst S10 and S11 paths of each lane at SS and FF on sign-off's parasitics; the ECO names its record of used spares in `SPARE_USE_RECORD` |
| `make checks` | the project's own checks: clock tree slew and skew, SLVT share, both halves of every macro, utilization, withdrawn macro, scan shift, four-state reset, and the floorplan and scan targets with the spare clusters on the final layout |
| `make spare-picture` | the final layout with the spare clusters framed |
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
- [doc/release_notes.rst](doc/release_notes.rst): what releases 1.6, 1.5, 1.4, 1.3, 1.2, 1.1 and 1.0 contain, their sign-off and their known limits
- [runs/README.rst](runs/README.rst): the table of runs and their records
