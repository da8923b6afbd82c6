############################
Chroma sampler design review
############################

The architecture plan was reviewed against the requirements before any
design work. Each finding below is a fault shown by a concrete failing
case, and the plan was fixed for each. A second set of cases, and the
change to a falling-edge macro clock that one of them led to, were worked
through the plan as fixed. Bench runs are named by their plusargs. Where
the run or run record does not exist yet, the entry names the one that
will cover the case. Run records are in the runs folder, named by number.


=================
1 First review
=================

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR1
     - Bank = {row[1:0], word[0]}, so the words of one chroma row fall in
       only 2 banks. With one staging word per bank fed in row order, a
       fill slot writes 2 words instead of 8. Supply falls to 66 M words/s
       against 124 M for 8K60, and one bubble in 17 would be needed, which
       gives 1.98 Gpixel/s.
     - high
     - A fill line is one 4-row by 8-texel block, one word for each bank,
       sent as 8 consecutive beats. The stager holds the whole line and
       writes it into all 16 macros in one bubble.
     - ``+test=workload +seed=2`` (at least 2.03 Gpixel/s),
       ``+test=slot_limit +seed=3``
   * - DR2
     - A synthesized count lacks the tree and repair buffers, so LANES = 2
       can come in near 46,000 and LANES = 3 near 55,000 would be chosen.
       Three lanes need a 96-bit result and a fourth coefficient macro,
       and a third cosited pixel needs 5 columns, so every request splits
       and nothing is gained.
     - high
     - LANES is 2 or 4. It is counted at 2 first, and 4 is taken only if
       that count is below about 37,000.
     - run 001, with the count (30,036 cells) and the choice
   * - DR3
     - A fill slot is a bubble, so a bank address register gated by its
       stage valid keeps the previous request's address (0x15), and the
       staged word meant for 0x26 overwrites a live word. Configuration
       packets would likewise never load their data.
     - medium
     - Each gate opens when its registers are used. Pipeline data
       registers open on a pixel or a packet, bank address registers on a
       pixel or a staged line write.
     - ``+test=fills +seed=4``, ``+test=config +seed=5``
   * - DR4
     - A line waits for the synchronizers, its staging slot and a bubble,
       up to about 290 cycles in the worst queue. A request 40 cycles
       after the last beat may read the old line, the new one or half of
       each, and no port reports completion.
     - medium
     - With the line rule, the interface states the bubble after which a
       line is in the store, counted from its last beat. A line is written
       whole in one cycle, so no window sees half of it.
     - ``+test=fills +seed=4``, read at the C4 bound and at C3, where
       either line is accepted
   * - DR5
     - The core reset reaches ``clk_fill`` two or three fill edges later,
       so 2 to 4 words (256 to 512 bits) are accepted after the core side
       has reset. In the mirror case ``fill_ready`` opens before the
       core's flush ends after a fill reset.
     - high
     - The flush is a request and acknowledge. ``fill_ready`` falls
       first, the core side clears only after the fill side acknowledges,
       and ``fill_ready`` rises only when both sides are out of reset. The
       minimum reset lengths cover the round trip.
     - ``+test=reset_core +seed=6``, ``+test=reset_fill +seed=7``,
       ``+test=reset_both +seed=8``, ``+test=reset_sweep +seed=9``, with
       the assertion that no transfer completes while the fill port is in
       reset
   * - DR6
     - Reset clears the valid bits, which keeps every valid-gated clock
       closed, so result lane enables, siting and matrix registers stay
       unknown for 12 cycles or until written. A staging valid bit behind
       its load gate survives a fill reset and writes a word from before
       the reset.
     - medium
     - Gates open on reset where their registers need a reset value.
       Valid bits, lane enables, the stager state and the request and
       result port registers are not gated. The specification lists which registers reset and which
       hold.
     - four-state reset simulation, ``+test=reset_both +seed=8`` from a
       random start state
   * - DR7
     - At SS the S7 multiplier had about 654 ps after the macro's derated
       240 ps output, about 105 ps less than the vertical multiplier
       stages, which were already short.
     - medium
     - The horizontal coefficient is read at S6 into a register, the
       horizontal table is written at S6, and S7 only multiplies.
     - placed timing at SS with the worst path of each filter stage in
       run 002, and sign-off slack at every corner in run 005
   * - DR8
     - An 8 um channel less 2 um halos on each side leaves 4 um of rows.
       Its 227 flip-flops with reset logic, taps and hold buffers reach 65
       to 69 % before growth and 70 to 90 % at routing.
     - medium
     - The staging lines move to the middle band beside each row bank. A
       channel is 8 um with 1 um halos and holds only address, enable and
       read-data registers, about 20 %.
     - per-region density in runs 002 and 003 (channels 23.5 % at the
       final layout, against 20 %), global route without overflow in run
       003
   * - DR9
     - The vertical pass, horizontal passes and matrices put about two
       thirds of the logic into the east 30 %, which starts at 63 to 71 %
       against 35 to 43 % in the west.
     - medium
     - The first half of the vertical pass moves into the east end of the
       middle band, and each region has a density budget (channels 20 %,
       middle band 48 %, east 51 %).
     - per-region density in run 003. The east region no longer stands
       out (66.1 % against 65.9 % in the middle band at placement). These
       budgets rested on synthesized area and were replaced by the
       placed-area budget of DR24, which run 007 meets (68.5 % and 69.0 %
       against 70 %).

Three points were raised that were not shown as faults. The macros' own
Liberty power adds to the stated macro power, which DR21 takes up again.
Skew at gated port registers could exceed the 47 ps limit, so the
request and result registers are not gated, and the gated FIFO entries
are held to the same limit (DR29). The hold margin of the early macro clock at FF
was a third point, and the falling-edge macro clock removes it.


=================
2 Second review
=================

The cases of the second review and their outcomes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR10
     - After a fill in an idle stream no pixel or fill slot opens the
       gate again, so a gated write-enable register stays at 1 and the
       macros rewrite the line in every later cycle.
     - medium
     - Held. The chip enable and write enable registers of every macro
       are not gated and return to 0 in every cycle without an access.
     - ``+test=fills +seed=4``, idle-stream case
   * - DR11
     - A core reset in mid-line discards the beats already sent, while the
       L2 goes on with the line. Its remaining beats are then taken as the
       start of a new line, and every later line boundary is shifted.
     - high
     - Held. The fill side counts the beats of each line, and a core
       reset alone does not clear the count, so the rest of the
       interrupted line is accepted and dropped. The fill reset clears
       the count, and the L2 restarts at a line boundary after
       ``rst_fill_n``.
     - ``+test=reset_core +seed=6``, ``+test=reset_sweep +seed=9``
   * - DR12
     - With the planned early macro clock, the address registers load at
       the edge that ends S1 and the macro samples them only at its next
       early edge, so the texel read takes two cycles against the one
       cycle that the requirements fix.
     - high
     - Held. The macros are clocked on the falling edge of ``clk_core``,
       and each half of the cycle has its own budget.
     - sign-off slack at SS and FF of the half-cycle macro paths in run
       005, the bench's latency check in every run
   * - DR13
     - A fill reset alone clears the write pointer, so the core's copy
       jumps and the core reads stale FIFO words as new ones.
     - high
     - Held. Only the flush clears the write pointer, and the flush stops
       FIFO reads and staged writes at once.
     - ``+test=reset_fill +seed=7``, ``+test=reset_sweep +seed=9``
   * - DR14
     - The tap scale was left open, and the usual seven fraction bits
       cannot hold 1.0 in a signed 8-bit tap, so the pass-through kernel
       cannot be loaded.
     - medium
     - Held. Taps have six fraction bits (64 = 1.0), and each pass divides
       by 64 with rounding.
     - ``+test=config +seed=5`` phase-0 pass-through, unit tests of the
       reference model
   * - DR15
     - The falling-edge macro clock, reviewed as an architecture change.
       Each half-cycle path loses the duty-cycle error of the source and
       the tree, and hold at the macro pins moves to a half-cycle check.
     - low
     - No fault shown. With a 48 ps duty-cycle allowance the halves keep
       343 ps into the macro and 158 ps out of it at SS, and hold keeps
       about half a period at every corner, so no hold buffers are needed.
     - sign-off slack at SS, TT and FF in run 005 (setup +39.6 ps, hold
       +2.4 ps at worst, no hold buffer needed at the macro pins). The
       allowance was missing from the constraints then (DR22); with it in,
       run 007 gave setup +31.8 ps and hold +5.5 ps at worst


=============================
3 Review of the plan as fixed
=============================

A further review worked cases through the plan with the fixes of the
first two. Its findings are listed below. DR16 concerns the synchronizer
that takes ``rst_core_n`` into ``clk_fill``, which was added while the
specification was written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR16
     - A beat can transfer at the fill edge at which the FIFO write side
       and the beat counter take their reset values, so the port accepts
       a transfer while the logic behind it is in reset. After
       ``rst_core_n`` falls, ``fill_ready`` can also stay 1 for some fill
       edges after the core side is already in reset.
     - medium
     - ``fill_ready`` is cleared from the reset synchronizer outputs and is
       0 at the 4th fill edge after either pin falls. Every other fill
       register is reset one fill edge later, so a beat at the 1st to 3rd
       fill edge is written by logic not yet in reset and then discarded
       by the flush. Under a core reset the fill port counts as in reset
       from the 4th fill edge. Earlier beats enter the FIFO, whose logic
       is not in reset, and the flush discards them.
     - ``+test=reset_fill +seed=7``, ``+test=reset_sweep +seed=9``
   * - DR17
     - The chip enable and write enable registers of the macros are scan
       flip-flops. After scan shift they can hold 1, and when ``scan_en``
       falls the store or a table is written with whatever the address and
       write-data registers hold.
     - low
     - The interface states that the store and table contents are unknown
       after scan shift, which is a test-mode sequence, and that both
       resets are applied after it.
     - the statement in the Chroma sampler interface, section 8 (no test)
   * - DR18
     - The Gray read pointer was bounded by one period of the receiving
       clock (1.25 ns), but it can change every 0.952 ns. Bits of two
       successive codes can then overlap at the synchronizer, which can
       sample a pointer that was never sent.
     - low
     - Every crossing is bounded by 0.952 ns, the shorter period, in both
       directions.
     - sign-off crossing and timing checks
   * - DR19
     - On a centered surface the two pixels of a row pair sit at chroma
       columns m - 0.25 and m + 0.25, and their 4-tap kernels need 5
       columns. Every pair is split, so the rate on centered surfaces is
       about half the cosited rate.
     - low
     - No change to the design. The rate is stated in the specification
       and the integration notes, and sign-off judges the cosited 8K
       workload only.
     - the statements in the Chroma sampler specification, section 12,
       and the integration notes (no test)
   * - DR20
     - The clock slew limit of 60 ps was stated at the typical corner,
       while slew is largest at the slow corner, so the tree could exceed
       60 ps there with no check failing.
     - low
     - The tree is built to 60 ps at the slow corner, and the limit holds
       at every pin of the tree at every corner and mode.
     - the project's clock slew script, at every corner and mode
   * - DR21
     - The stated macro powers (1.5 mW per ``fakeram_256x64`` and 1.0 mW
       per ``fakeram7_256x32``) are added to the macros' Liberty power,
       which may already include them, so the IR analysis may count them
       twice.
     - low
     - No change. The locked sign-off limits add these figures to the
       Liberty power, so the IR analysis uses the sum, which errs on the
       high side.
     - static IR drop at sign-off

The block is built at LANES = 4, which the sizing rule of DR2 chose from
the first synthesis count. The region budget for four lanes, which places
both vertical passes in the middle band, was reviewed with the first full
pass (DR24).


===================================
4 Review of the first full pass
===================================

The documents, constraints, flow scripts, run records and layout picture
of the first signed-off pass (run 006) were reviewed without running the
flow. Each finding was then fixed at its cause and shown with a run, as
listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR22
     - The half-cycle macro paths were signed off with the plain 30 ps
       and 8 ps uncertainty, although section 6.3 of the specification
       applies a 48 ps duty-cycle allowance to every path between a rising
       and a falling edge of ``clk_core``. Timed with the allowance, the
       read paths of the vertical tables of run 006 miss by up to 13.3 ps
       at SS (``g_pair[1].u_vertical.u_ram/rd_out[5]`` to
       ``g_pair[1].held[37]``), where sign-off had passed them at +34.7 ps.
     - high
     - The allowance is clock uncertainty between the two edges of
       ``clk_core`` in the constraints of both modes and in the view
       constraints. The vertical table's read adds a rotation select and
       a fan-out to eight copies, so the flow now clocks the macros about
       40 ps ahead of the registers by moving each wrapper inverter up the
       tree, and takes the lead from the write half.
     - sign-off slack, run 007 (the 10 worst half-cycle paths before and
       after are in its record)
   * - DR23
     - The floorplan derived the die from the synthesized cell area on
       every run. With the duty-cycle constraints the same RTL synthesizes
       to 6,805.1 um2 instead of 6,807.6 um2, and a larger change or an ECO
       that grows the netlist would move the outline that the texture unit
       reserves.
     - medium
     - The die (244.08 x 122.04 um) and its 436 rows are settings of the
       floorplan. The floorplan stops when the netlist's utilization on it
       lies outside 46 % +- 2 points, and the floorplan check holds the
       placed die to it.
     - sign-off goal ``die_area_um2``, ``make ci`` (floorplan check)
   * - DR24
     - The region density budget disagreed with itself: 57 % and 54 % in
       the specification, 48 % and 51 % in the flow's settings and in the
       pending list. All of them rested on synthesized area, while scan,
       the tree and repair add about 20 %, so run 006's 67.7 % and 69.0 %
       read as misses that no layout at the 46 % start could avoid.
     - medium
     - One budget, derived from the placed area in section 9.2 of the
       specification (channels 25 %, middle band and east 70 %), held by
       the settings and by the utilization script at the placed and the
       final layout. The route stage reports global-route track usage by
       layer over the regions, with a picture.
     - ``make checks`` (utilisation), route stage usage report, run 007
   * - DR25
     - Hold at FF had 2.4 ps of sign-off margin, with 1,795 hold endpoints
       within 10 ps at FF, most of them shift paths. A metal-only change
       after release could take that.
     - medium
     - Hold is repaired to 8 ps at the clock tree and global route. The
       routed ECO extracts with the cut resistances that sign-off uses,
       repairs to 8 ps and repeats until hold stands at 6 ps or more at SS
       and FF. The flow still reads the port paths about 2 to 3 ps kinder
       than sign-off, because each picks its own reference register for
       the mean clock arrival. Run 007 read 8.1 ps in the flow and 5.5 ps
       at sign-off.
     - sign-off slack at FF, run 007
   * - DR26
     - The run records gave WNS and TNS but none of the paths behind them.
     - low
     - ``make paths`` lists, from sign-off's own parasitics, the worst
       paths of each class in both modes at SS and FF. Run 007's record
       carries them.
     - run 007
   * - DR27
     - The own checks called the open timer by name outside the tool
       settings.
     - low
     - They run the router's timer through a variable of the tool
       settings. On run 006's layout the clock tree check gave the same
       figures with it (44.5 ps worst slew, port registers within 13.1 ps).
     - ``make checks``
   * - DR28
     - The horizontal and vertical passes repeated about 48 lines of
       carry-save tap-sum logic.
     - low
     - One module, ``tap_sum``, serves both. It is an RTL change after
       the freeze, so ``make equiv-frozen`` proves the new netlist against
       the new RTL and against the RTL of the freeze commit (01a02c7);
       both pass, and a copy with a wrong rounding constant fails.
     - ``make equiv-frozen``, sign-off bench, coverage and mutants
   * - DR29
     - The specification stated that every port register is ungated, but
       the fill FIFO's entries, which register ``fill_valid``,
       ``fill_addr`` and ``fill_data``, are gated one entry at a time
       (1,128 registers behind 8 gates), so the statement and the RTL
       disagreed.
     - low
     - The specification now states the gating. The bar that matters is
       the 47 ps window of the port registers around the mean clock
       arrival, which the gated entries keep (3.9 ps at SS in run 007, by the flow's figures).
     - ``make checks`` (clock_tree) at every corner and mode


=====================================
5 Review of the release 1.1 grid
=====================================

The grid of release 1.1 changes the power plan, so it was reviewed
against the requirements by a reviewer who had no part in it, from the
specification's section 10, the grid scripts and settings, the layout of
run 011 and sign-off's drop files. The reviewer worked the macro
currents, the tracks given up, the via and spacing rules above M6, the
alignment of the feed points and the drop budget through the plan. The
rules, the via arrays, the alignment (worst strap 0.219 um off its pad
column, against a half width of 0.248 um) and the drop figures cleared.
The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR30
     - The plan said the logic keeps its M2 to M6 tracks at no cost, but
       the vertical wiring that leaves M7 raised the router's usage of M3
       from 32.2 to 35.4 % and of M5 from 13.3 to 16.2 %. Grid F2, turned
       down for taking M3 and M5 tracks, raised M3 by 2.7 and M5 by 0.9
       points in its trial layout, so the stated reason for the choice
       did not hold. The column-select figures of M4 and M6 were quoted
       as 61 and 53 % where the report gives 60.0 and 51.2 %.
     - medium
     - The specification (10.3) and run 011 now give the moved demand
       and compare both grids on the router's usage. The M7 grid is kept
       for the lower ``VSS`` drop and for the unchanged via stacks to
       the rails, and the quoted figures are corrected. The layout routes
       with 7 tracks over the derated capacity and no gcell edge short.
     - run 011 (route usage), runs 012 and 013 (routing, slack)
   * - DR31
     - No current density is judged. A table macro takes 5.65 mA through
       330 cuts between M4 and M5 and 24 vias between M5 and M6, and
       sign-off's current file gives 115 uA on the worst M4 to M5 cut and
       342 uA on the worst M5 to M6 cut. The crossings of the M5 straps
       with the M4 bars would hold 2 x 2 cuts where the grid places 1 x 2.
     - low
     - None in release 1.1, where V4 and V5 held at most 6 % of the
       worst drop. Fixed in revision B: every V4 via from an M5 strap to
       a macro's M4 bar (12,870) takes a 2 x 2 array at 0.034 um cut
       spacing in place of the generator's 1 x 2, and the grid stage
       fails if it replaces none (specification 10.3). The density is
       still not judged, because the kit gives no limit.
     - run 024 (grid stage); DRC, LVS and drop at sign-off in runs 025
       and 026
   * - DR32
     - The settings said that the default via arrays break the cut rules
       above M6, but the V6 and V7 pitches equal the LEF's defaults and
       the default V8 array meets the LEF's spacing.
     - low
     - The pitches stay, and the comment now names the rules they serve:
       the DRC deck's wider V6 spacing and the sign-off command's notes
       on V8. The deck and LVS pass on the layout.
     - runs 012 and 013 (drc, lvs)
   * - DR33
     - The 45 pairs span 49.95 um, so the straps drift 0.05 um west of
       the pads in every 50 um, and the westmost fed strap of the pad at
       x = 222.04 um lies 0.259 of its 0.496 um under the pad while its
       whole feed square is fed.
     - low
     - None in release 1.1, where it touched one strap in 15 of a pad.
       Fixed in revision B: the pair pitch is 1.111 um, 45 pairs span
       49.995 um, every pad row and column keeps a strap of its rail
       within 0.010 um of its centre, and each fed strap lies 0.461 to
       0.471 um under its pad. The feed points are written again by the
       same rule (150 and 180).
     - run 024 (grid trials); drop at sign-off in runs 025 and 026
   * - DR34
     - Section 10.2 gave the pad rows but not the pad columns, on which
       the alignment and the feed points depend, and called the 25 um
       offset the distance between the rails, while the nearest pads of
       the two rails are 35.4 um apart.
     - low
     - Section 10.2 gives both column sets and the offset in x and y.
     - specification 10.2
   * - DR35
     - Section 10.1 gave 2.8 mW of Liberty power per macro and 92 mW in
       all where the power table gives 2.96 mW and 95.1 mW. Section 10.4
       said M8 and M9 take about half of the drop where the breakdown
       gives 66 % at the worst ``VSS`` macro, and put that macro 35 um
       from its pad column where its centre lies 36.5 um away.
     - low
     - The figures are corrected from the power table and the
       breakdown.
     - run 011 (drop.txt, layers.txt)
   * - DR36
     - The 1.0 % and 1.0 % split with the texture unit had no stated
       basis, and the integrator got no current to check its share with.
     - low
     - The specification (10.1) and the integration notes (7.3) state
       that the split is equal because no estimate of the texture unit's
       grid is given, and give 17.2 mA per ``VDD`` pad and 14.3 mA per
       ``VSS`` pad, so the texture unit's 7 mV allows about 0.41 and
       0.49 ohm to each pad.
     - integration notes 7.3


=====================================
6 Review of the 1.2 GHz speed grade
=====================================

The grade's section of the specification (14, with the changed parts of
6.1 to 6.3, 7.3 and 12) was worked through by a reviewer who had no part
in it, with the requirements alone. The cases of the grade and the
review's findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR37
     - Core reset minimum at 0.832 ns: the flush round trip of a core
       reset takes 3 x 0.832 + 6.25 + 3 x 0.832 + 2.08 = 13.32 ns, and
       16 core cycles last 13.31 ns.
     - high
     - The minimum is 17 core cycles in both grades (16.18 and
       14.14 ns), in the specification (7.3), the interface (7.1) and the
       integration notes, and the testbench holds every reset at it. The
       fill minimum stays 16 fill cycles (12.08 ns needed at 0.832 ns).
       A bench copy at 16 cycles still passes, because the shortfall
       needs each synchronizer's extra edge of resolution, which the
       simulation never takes.
     - every reset run at 0.832 and 0.952 ns (run 014); the 16-cycle
       case is not testable
   * - DR38
     - Bench clocks at 0.833 ns: the core half period is 416.5 ps, and
       core edges meet fill edges from 257.8 ns on, every 520.6 ns, where
       the two clock processes run in the simulator's order.
     - high
     - The grade's design file runs at 0.832 ns, within its limit of
       0.833 ns, and the bench stops with BENCH FAIL on a core half
       period that is not a whole picosecond.
     - run 014 (all 12 runs fail at 0.833 ns, pass at 0.832 ns)
   * - DR39
     - Crossing and reset-pin bounds at the shorter period: at 0.952 ns
       the Gray read pointer, which can change every core cycle, would
       get 0.952 ns in the grade, and ``rst_fill_n`` 1.25 ns.
     - medium
     - The constraints of both modes take the core period and the bound
       of ``rst_fill_n`` from the grade's variables, so every crossing and
       both reset pins are bounded by 0.832 ns in the grade.
     - run 014 (sign-off constrained, sdc and slack at 0.832 ns: 335 ps
       or more on every such path)
   * - DR40
     - Vertical table read at 0.832 ns with the 48 ps allowance held:
       the read half of ``g_pair[0].u_vertical`` misses by 7.0 ps, while
       its write half keeps 76.1 ps. The allowance derived from the
       source's 5 % and the tree's measured part is 45.9 ps, so 48 ps
       holds.
     - medium
     - A closure lever: 10 to 15 ps more clock lead at the two vertical
       tables, within the 60 ps slew limit (specification 14.3). Release
       1.2 gives them a 55 ps aim and a lead buffer where the walk stops
       short; row pair 0 reads +31.3 ps at 0.832 ns (see DR49).
     - run 014 (paths); closed by run 016 (paths_1200_func_SS.txt)
   * - DR41
     - Drop at 1.2 GHz: 136.7 mW gives 0.96 % on ``VDD`` and 0.997 % on
       ``VSS``, 0.02 mV under the block's 1.0 % share. A rise of 0.3 %
       in current (0.4 mW) takes it over, and sizing within the region
       room alone adds about 0.46 mW (estimate), before the leakage of
       the SLVT swaps.
     - medium
     - More cuts on the macro path from the M4 bars to M6 (DR31) are
       now the first closure lever, with a drop of 0.95 % or less to
       reach before the swaps, and the drop is read after every lever.
       The breakdown named M8 (49 % at the worst ``VSS`` macro), not the
       cuts, so release 1.2 adds ``VSS`` M6 straps over the texel rows
       and ``VDD`` M7 straps over the coefficient macros: 0.91 % and
       0.90 % on release 1.1's placement. The final layout reads 0.98 %
       on ``VDD`` and 0.90 % on ``VSS``, within 1.0 %; 0.95 % is not met
       on ``VDD``.
     - run 014 (drop_1200.txt); run 016 (drop_1200.txt); 1.0 % met,
       0.95 % open on ``VDD``
   * - DR42
     - Section 14.1 gave both grades the same plusargs, and the core
       period is a plusarg, so one grade seemed to run at the other's
       period.
     - low
     - None in the design: sign-off adds each design file's own period
       to every run (4.657 Gpixel/s at 0.832 ns, 4.07 at 0.952 ns).
       Section 14.1 now says so.
     - run 014 (bench of both configurations)
   * - DR43
     - The port-register window stayed 47 ps, while 5 % of 0.832 ns is
       41.6 ps, so a register at 42 to 47 ps would pass the own check and
       fail the grade's rule.
     - medium
     - The clock tree check takes 5 % of the grade's core period, and
       specification 6.2 and 14.3 state both figures. The registers lie
       within 15.4 ps.
     - make checks GRADE=1200 (run 014); the check fails with a 10 ps
       window
   * - DR44
     - A reset pin path of 0.3 ns, within its bound, with the rise
       0.1 ns before R1 is taken at R2, so the core runs from R4 and the
       request at R3 is lost. The bound was said to keep the edge counts.
     - medium
     - The counts hold only for a pin driven from a register of its
       domain whose path fits the period. The interface (7.1) now says
       so and that any other change may move every count by one edge,
       and specification 6.1 gives the bound that reason. No RTL change:
       an asynchronous pin can always be taken one edge late.
     - interface 7.1; the testbench times the pins at zero delay and
       cannot show the slip
   * - DR45
     - Section 14.3 said the write half keeps more than 60 ps with 20 ps
       of lead moved, but 76.1 - 20 = 56.1 ps.
     - low
     - 10 to 15 ps are moved, which closes the read half and leaves the
       write half above 60 ps; the flow's lead aim is raised for those
       two macros. On the release 1.2 layout the write half of row pair
       0 keeps 34.7 ps, below 60 ps (DR49).
     - specification 14.3; run 016
   * - DR46
     - The layout was to stay built at the 1.05 GHz constraints until the
       grade closed, but at 1.05 GHz no path fails, so no repair, swap or
       sizing would act and the grade could not close.
     - medium
     - The closure builds at the 1.2 GHz constraints (``LAYOUT_GRADE``),
       which bound every path at least as tightly, and signs off in both
       grades.
     - specification 14.1
   * - DR47
     - The resistance left to the texture unit was 7 mV over the mean
       pad current, but the pads are unequally loaded. The current files
       give 20.9 mA at the most loaded ``VDD`` pad (mean 17.2 mA) and
       16.7 mA at the most loaded ``VSS`` pad (mean 14.3 mA) at 1.05 GHz.
     - medium
     - The drop report gives the current of every pad, and the
       specification (10.1, 14.4) and integration notes (7.3) give the
       resistance for the most loaded pad: 0.33 and 0.42 ohm at
       1.05 GHz, 0.29 and 0.37 ohm at 1.2 GHz, in place of 0.41 and
       0.49 ohm.
     - run 014 (drop_1050.txt, drop_1200.txt)
   * - DR48
     - By the allowance's derivation (source 5 % plus the tree's 4.3 ps)
       release 1.1 needs 51.9 ps at 0.952 ns, 3.9 ps above its 48 ps.
     - low
     - None in release 1.1: no path has less than 57.3 ps at SS, so it
       holds the larger allowance. The tree's part is an estimate,
       because the kit has no skewed corner. Release 1.2 takes the
       derived allowance at 1.05 GHz (DR52).
     - run 013 (slack), run 014 (distortion)


=======================================
7 Review of the 1.2 GHz closure
=======================================

The changed constraints, flow, check scripts and release documents of
release 1.2 were read by a reviewer who had no part in the closure, who
worked the cases below on the kept layout with sign-off's parasitics.
The findings are listed with their fixes. A fix that would change the
layout was not made in release 1.2, because the layout meets every
limit and a change would need the whole closure again; such findings
stay open and are listed as such.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR49
     - The macro clock lead is measured against the mean of all
       registers. Row pair 0's read-data registers take the clock at
       287.5 ps, behind their capture gate, and the macro's falling edge
       arrives at 272.8 ps, so its 64 ps of lead gives the read about
       15 ps (plus 16.5 ps of common-path pessimism removal), while the
       write registers arrive at 328 to 342 ps and the write half pays
       90 ps (row pair 1: 105 ps). The lead code never checks a write
       half, and it may choose a lead above the aim.
     - medium
     - Left in release 1.2, where every macro half kept 19.7 ps or more
       at 0.832 ns. Partly fixed in revision B: the lead is measured on
       the macro's own read registers, and every walk step and trial
       buffer is timed on both halves at SS, with a write floor of
       60 ps at the vertical tables and 10 ps elsewhere and the read
       half at the 10 ps margin; where no lead meets both, the worse
       half is made as large as it can be. At the tree's placement
       estimates the two halves of row pair 0 sum to about 43 ps
       (73 ps routed), so the write halves of both vertical tables stay
       below 60 ps (candidate, at the estimate: row pair 0 5.1 / -0.9 ps,
       row pair 1 30.4 / 37.6 ps write / read). The read half needs
       about 20 ps of lead from its own path (specification 6.3). On
       sign-off's parasitics at 0.832 ns the halves read 18.0 / 13.6 ps
       (row pair 0) and 41.8 / 36.3 ps (row pair 1), write / read,
       against 34.7 / 31.3 ps for row pair 0 in release 1.3, so row
       pair 0 lost on both halves with the new placement. Open for the
       60 ps floor. In revision C the 60 ps is an aim that ranks after
       20 ps on both halves (C2). Row pair 0 passes it at 63.7 / 23.2 ps,
       and row pair 1 keeps 37.7 / 23.3 ps, so the finding is closed for
       the floor of both halves and stays open for row pair 1's write
       aim.
     - run 024 (clock tree stage); run 025 (``make paths``, macro
       halves); run 032 (macro halves check); open for row pair 1's
       write aim
   * - DR50
     - The threshold swaps take every LVT or RVT driver of a path under
       the margin and the endpoint's cell, so a clock-gating check's ICG
       or a hold cell of the kit (HB*, RVT) could become SLVT, which
       changes a gated branch's insertion delay after the tree or takes
       away the delay that hold repair put in.
     - medium
     - The swaps skip ICG and HB cells and every cell that hold repair
       put in. On the release 1.2 layout no such cell had been swapped
       (91 ICGx1 and 2,939 HB cells, all RVT), so the layout is
       unchanged.
     - run 018 (the layout rebuilt with the fix, byte for byte)
   * - DR51
     - The ECO's region recovery takes the next narrower cell of a
       family sorted by width, and cells of equal width (BUFx4f and
       BUFx5, INVx11 and INVx12 of the CKINVDC family) or a stronger
       cell (XOR2x1 down to the narrower XOR2x2) count as one size
       down; in round 2, 100 resizes gave back about 0.3 um2.
     - low
     - Left in release 1.2, whose channels ended at 24.9 %. Fixed in
       revision B: the recovery takes the widest strictly narrower cell
       of the same function and threshold voltage, and a cell of equal
       width is no size down.
     - run 024 (recovery trials t1 and t3); region budgets at sign-off
       in runs 025 and 026
   * - DR52
     - The tree's part of the allowance was measured on release 1.1
       (4.3 ps). On the release 1.2 layout the wrapper inverter's share
       is 4.6 ps at SS, so 47.6 + 4.6 = 52.2 ps at 0.952 ns against the
       52 ps first configured.
     - low
     - The 1.05 GHz constraints take 53 ps; specification 6.3 gives both
       layouts' distortion. At 0.832 ns 46.2 ps stays under 48 ps, and
       in the shift mode 504.6 ps under 505 ps.
     - run 017 (clock tree check, duty figures); runs 017 and 018
       (sign-off at 53 ps)
   * - DR53
     - The repair after the tree sizes the macro clock inverters from
       INVx4 to INVx13 SLVT, and one to CKINVDCx14, after the walk and
       the lead buffers have set the leads. The ECO's inverter step
       matches INVx cells alone, and the clock slew at SS reaches 51.7 ps
       at a macro clock inverter, over the flow's 50 ps aim and under
       the 60 ps limit.
     - low
     - The clock tree check counts the kit's clock inverters (CKINVDC)
       as inverters from release 1.2. Fixed in revision B: each inverter
       takes the smallest LVT size whose slew at SS meets 45 ps at its
       pin load (INVx11 on all 22) before the tree, is set back after
       the tree builder has resized it, and is dont_touch once the
       leads are set; the ECO sizes the lead buffer that feeds an
       inverter instead. The inverters' part is fixed. The slew is
       open: on sign-off's parasitics the worst tree pin at SS reads
       51.7 ps, at ``clkbuf_leaf_0__008837_/A``, behind a BUFx24 that is
       already the largest size, where the flow reads 44.4 ps; the
       60 ps limit holds at every corner. Closed in revision C: the
       clock tree check holds every pin to 50 ps at SS on sign-off's
       parasitics, and the worst pin reads 44.9 ps (C1).
     - run 017 (clock tree check); run 024 (22 inverters set back);
       run 025 (clock tree check on sign-off's parasitics); run 032
       (clock tree check, 44.9 ps)
   * - DR54
     - Lead buffer code: when the tap is two nets up, only the first
       driver is removed if its net keeps nothing else, so a chain could
       be left without loads; the trial spots are not legal and
       legalization moved cells up to 16 um (row pair 0 from 63.6 to
       69.2 ps of lead); the slews are judged before legalization, and
       one lead buffer's input reached 54.3 ps after the tree.
     - low
     - None in release 1.2, whose layout had no clock net without loads.
       Fixed in revision B: a buffer chain left without loads is removed
       whole (``spare_*`` skipped), trial buffers stand on free legal
       sites found by query, and the stage fails if legalization moves
       a lead buffer or leaves a slew at its pins over 50 ps.
     - run 024 (17 lead buffers on the candidate, none moved); clock
       slew at sign-off in run 025
   * - DR55
     - Figures of the drafts disagreed with the records: the half-cycle
       paths have 56 ps, not over 60 ps, more at 1.05 GHz; 8 lead
       buffers, not 7; the row called texel address held the vertical
       table's write enable; the channels gave back 4.9 um2, not 3.
     - low
     - Corrected in specification 14.1 and 14.3.
     - specification 14
   * - DR56
     - The budget table of section 6.3 took 55 ps of macro setup, but
       the derate scales delays and not checks, and the timer takes
       50 ps.
     - low
     - The table takes 50 ps; the hold margins keep 55 ps as a safe
       bound, and section 4.1 says so.
     - specification 4.1 and 6.3
   * - DR57
     - ``LAYOUT_GRADE`` was not checked, so ``make layout
       LAYOUT_GRADE=1100`` failed deep in the constraints, and a
       synthesis of another layout grade was reused after the default
       changed.
     - low
     - make checks ``LAYOUT_GRADE`` like ``GRADE``, and synthesis depends
       on a stamp that changes only with the layout grade's values.
     - ``make -n layout LAYOUT_GRADE=1100`` stops at once
   * - DR58
     - The swaps put SLVT scan flops in place, which the flow's own
       don't-use list (SDF*) names, so the logs hold about 500 warnings
       that bury others.
     - low
     - None: the swap is meant, since the scan flops' twins have the same
       footprint. The warnings are left.
     - cts.log, route.log
   * - DR59
     - The release drafts of the README and the release notes stated a
       sign-off before it had run, with placeholders for its figures.
     - medium
     - Every figure was filled from run 017 before the release commit,
       the placeholders are gone, and the release documents state the
       release run only once it has run.
     - run 017; the release documents
   * - DR60
     - The table of runs had no row for run 016.
     - low
     - Rows for runs 016 and 017 added.
     - table of runs
   * - DR61
     - The ECO's early exit after the swaps judged slew and load misses
       from before the swaps and wrote no timing report.
     - low
     - It takes the swapped database's misses and writes its reports.
       The release 1.2 layout did not take that exit, so it is
       unchanged.
     - run 018 (the layout rebuilt with the fix)
   * - DR62
     - The integration notes gave the texture unit release 1.1's 48 ps
       allowance and 428 ps half cycle, 500 ps in the shift mode, and
       said the 1.2 GHz grade was not signed off.
     - medium
     - Rewritten for release 1.2 and both grades: each half of
       ``clk_core`` must last at least 428.4 ps at 0.952 ns and 374.4 ps
       at 0.832 ns (the source's 5 % of the period), and the figures are
       those of run 017.
     - integration notes


=======================================
8 Review of functional ECO 1
=======================================

The plan of functional ECO 1 was reviewed before the ECO by a reviewer
who had no part in it and read only the requirements and the plan. That
plan held a lane's flag in one register; the per-channel registers of
specification section 15.3 came after it, when the layout showed the
single register could not meet setup, and are covered by the second
review below. The reviewer worked the flag through bubbles,
packets, disabled lanes, reset and power-up, a value exactly on a bound,
and clamp low above clamp high, and found the plan right in each. The
findings, with the fix made in the plan and the run that covers each,
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - A flag register inserted between flops A and B of a chain gives B
       its scan input from the flag, so with scan enable at 1 the next
       state of B differs from release 1.2 and the chain's scan output
       comes one shift later. A proof at every output but the flag bits
       fails on the longer chains.
     - low
     - The proof against release 1.2 runs in the functional mode with
       scan_en held at 0, with the SI pins cut in both netlists, and
       says so. The eight longer chains are listed (specification
       15.3), and the shift mode is covered by the scan shift
       simulation of every chain at its new length.
     - make equiv-base (run 019) and the scan shift check (runs 020
       and 021)
   * - E2
     - The rows of release 1.2 are filled, so new cells find room only
       where fillers are removed, which breaks a goal of "only the four
       ties removed"; keeping the fillers forces moves, which breaks "no
       start cell moved".
     - low
     - Fillers are removed only at the sites that new cells take, and
       the rows are filled again with fillers of new names. Sign-off's
       frozen check counts no filler, and an exception that matches no
       change fails, so the fillers are not among the exceptions; the
       four ties are. The goals bound cells added, removed, moved and
       resized and nets rerouted.
     - frozen check and goals of both ECO configurations (run 019 at
       1.05 GHz, runs 020 and 021 in both grades)
   * - E3
     - At v equal to a bound both mux inputs carry the same value, so
       synthesis may merge a strict compare into a non-strict one, and
       no net then equals it.
     - medium
     - Each tapped net is proved equal to its RTL compare before the
       ECO. On release 1.2 no net equals v > clamp high in any lane,
       but every channel's clip (either compare) has one, as the
       complement of its pass select; the ECO taps those 12 nets, so
       no comparator is built.
     - make eco-taps, sign-off's equivalence with the patched RTL, and
       the matrix paths before and after (run 019)
   * - E4
     - The leaf clock nets of the channel registers and the tapped
       nets are among the touched nets; ripped up and routed anew, both
       the clock arrival at the channel registers and the S10 paths
       can shift.
     - low
     - Touched nets are extended from their routed wires and timed
       again. Seven untouched nets beside new cells were also moved by
       the router; every other net keeps its wires.
     - sign-off of both ECO configurations and the paths before and
       after (run 019)

The ECO as built (its patches, ECO stage, make rules, configurations and
documents) was then read by a second reviewer with no part in it, who
worked cases on the ECO layout and netlists. The reviewer simulated the
ECO netlist's flag cone for a value one below clamp low, on each bound,
one above clamp high, negative and large values and clamp low above
clamp high, and found the flag and colour of the RTL in each. A stale
flag is impossible, because S11 loads a non-zero word only a cycle after
the sum gate's enable. The scan shift simulation passed at the new
lengths and failed with release 1.2's chain file, the four-state check
passed on the ECO netlist, and the routed nets, frozen figures and goals
matched the records. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR63
     - The own check of the tap proof named the proof's folder through a
       variable that make had not read yet, so ``make check-eco_taps``
       stopped on a rule for ``/taps.tsv`` and every ECO ``make checks``
       would fail.
     - high
     - The check depends on ``eco-taps``; it was run and seen to pass,
       and to fail on a copy of the netlist in which the gate of lane 0
       channel 1's pass select was an OR3 in place of an AND3 (the
       channel inputs no longer match the RTL).
     - runs 020 and 021
   * - DR64
     - CI ran only lock, design and bench of the ECO configurations, so
       a bench patch that stopped checking a compare, or a broken model
       patch, would pass.
     - medium
     - CI also runs coverage and mutants of the 1.05 GHz ECO
       configuration and the patched model's tests.
     - CI
   * - DR65
     - The integration notes gave release 1.2's scan chains; six chains
       change polarity at ``scan_out`` in release 1.3 and eight change
       length.
     - medium
     - The notes list both releases' chains; specification 15.3 gives
       the polarity changes.
     - integration notes
   * - DR66
     - The ECO's own target of +10 ps of setup at SS at 0.832 ns was no
       goal, so a rebuild at +5 ps would pass.
     - low
     - A goal on ``setup_slack_func_SS_ns`` of at least 0.010 ns in the
       1.2 GHz ECO configuration.
     - runs 020 and 021
   * - DR67
     - The records named runs 019 to 021 for the scan shift simulation
       and the frozen check of both grades, which run 019 did not make.
     - low
     - The references name the runs that make them.
     - runs 020 and 021
   * - DR68
     - The per-channel registers came after the plan's review, and the
       review record did not say so.
     - low
     - Said in the opening of this section, and this review covers the
       form as built.
     - this section
   * - DR69
     - The tap proof and the proof against release 1.2 read files that
       other stages leave without a rule of their own, so a parallel make
       from a clean build could stop.
     - low
     - Rules without a recipe tie them to the stages that write them.
     - runs 020 and 021
   * - DR70
     - ``make ir-layers`` read the release 1.2 database with the ECO's
       instance power.
     - low
     - The database follows ``BASE``.
     - none needed: no drop breakdown of the ECO was asked
   * - DR71
     - A run record quoted the equivalence checker's verdict line, and
       the make rules held a pattern of the synthesis log, outside the
       tools folder; one make variable was never used.
     - low
     - The record paraphrases the verdict, the pattern is a variable of
       the tools' make include, and the variable is gone.
     - tools folder
   * - DR72
     - Document slips: a drop difference of 0.02 points written as 1.02,
       the channel spread as 30 to 93 um, a make variable that does not
       exist, a statement given twice, and stale reports of an earlier
       ECO script left in the ECO's report folder.
     - low
     - Corrected; the ECO stage clears its report folder first.
     - documents, runs 020 and 021
   * - DR73
     - Draws of mutants at other seeds left bit 3 of the fill FIFO's
       read pointer synchronizer stuck at 1 uncaught: the fills run
       checked the FIFO's capacity once, with the read pointer in one
       half of its range.
     - low
     - The patched bench checks the capacity twice, 24 beats apart, so
       once in each half. The locked bench of release 1.2 keeps the
       single check. A staged line written during the flush after a
       reset also survived (seed 1); the interface leaves that line free
       to be written or discarded, so no test is made.
     - mutant draw of seed 2 with the patched bench (run 019)


=======================================
9 Review of revision B
=======================================

The plan of revision B is a new layout of release 1.3's function with
spare cells in the base layers, which also takes the layout findings
that releases 1.2 and 1.3 left open. It was reviewed by a reviewer who
had no part in it and read only the requirements and the plan. The
reviewer recomputed the area of the spare clusters, the region
densities, the reach of the spares on their grid, the SLVT share and
the effect of the lock, and worked a later metal-only ECO through the
spare cells. Five faults were shown, and the plan was fixed for each.
The fold (run 023) and the layout of revision B (run 024) carry every
fix. The layout was signed off and recorded in run 025 and released
from a clean checkout in run 026, and the rows name them where they
give the figures. The revision as built, its spare script, flow
changes, recovery and documents, was then read by a second reviewer
with no part in it, who worked cases on the candidate layout, its
sign-off reports and a two-register timing case; DR76 to DR81 are its
findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - B1
     - A spare cluster takes 1.71 um2. The middle band stands at 69.9 %
       of its 5,262 um2 of rows, 5.3 um2 under its 70 % budget, and 16
       band clusters add 27.3 um2, which gives 70.42 %. A coarser grid
       of 25 um still gives 70.22 %, and its Manhattan reach of about
       25 um misses the plan's reach limit of 15 um. The 20 um grid meets
       15 um only along a straight line.
     - high
     - Fixed. The band recovers with strictly narrower cells, measured
       on the final layout of a trial without spares aimed at 69.3 %,
       because the band grows from 66.9 % at placement to 69.9 % at the
       end in release 1.3. The first attempt ended at 69.3 % (3,646.3 of
       5,261.6 um2), so the band keeps two rows of clusters, and the
       fallback of one row was not needed. With the spares the ECO aims
       at the budget less 0.1 points, and the candidate ends at 69.9 %.
       The reach is the Manhattan distance to a cluster's centre, held
       to 22 um by the floorplan check. No budget rises.
     - run 024 (recovery trial t3); the utilization check and the
       floorplan check's reach on the placed and final layouts in runs
       025 and 026
   * - B2
     - A channel has 6 um of rows along 42 um of macro edge, so about
       two thirds of its registers lie 15 to 42 um from a band cluster
       at its mouth. A metal-only fix of a texel address path at the
       die-edge end would detour about 85 um, more than the path's
       27 ps allow, and a floorplan check that counts only the band and
       the east would still pass.
     - medium
     - Fixed. The channels ended the trial without spares at 24.7 %,
       which left room, so each channel takes a set of INVx2, BUFx4f and
       TIELOx1 (0.219 um2) 1.5 um inside its die-edge end
       (``spare_c1_01`` to ``spare_c1_08``), and the candidate's
       channels end at 24.7 %. A set holds no flip-flop, so a new
       register in a channel stays an ECO of every layer. The floorplan
       check reports the channels' reach, counting the sets and the
       clusters, and the figure of the final layout comes from it.
     - the floorplan check in runs 025 and 026; specification 16.2 and
       16.8
   * - B3
     - Spares made after global placement and marked dont_touch include
       72 SDFHx1. A dont_touch flip-flop stops the tree builder, and the
       scan stitcher, which finds SDFH cells by query, would take the
       spares into the chains. A check of existence and connections
       alone would miss a spare that was resized or changed in
       threshold.
     - medium
     - Fixed. Spare gates are made at placement after legalization,
       FIRM and dont_touch, and spare flip-flops only after the tree and
       the leads, so the tree builder never meets them. The scan swap,
       the stitcher, the threshold swaps, the size-down and the removal
       of lead buffers without loads skip ``spare_*`` by name, and the
       router's repair leaves them as dont_touch. The check after each
       stage covers count, cell type with flavour, location,
       orientation, status and connections. It failed with 2
       differences on a spare flip-flop swapped to RVT and with 1 on a
       spare gate moved one site.
     - run 024 (the two probes; 528 spares as recorded after every
       stage; 7,565 flops in the chains, as in release 1.3); the check
       in runs 025 and 026
   * - B4
     - The west end of the band holds ``clk_fill`` and ``clk_core``
       registers side by side. A later core register built from the
       westernmost cluster's flip-flop would take a ``clk_fill`` leaf by
       a rule of the nearest leaf and a ``clk_fill`` chain by a rule of
       the nearest chain, and within ``clk_core`` the nearest leaf may
       sit behind a gate with an unrelated enable.
     - low
     - Fixed in the rule. A spare flip-flop takes its clock from a leaf
       of its own domain whose gate opens exactly when it must load, or
       from another leaf of its domain with a hold mux of spare gates,
       and joins a chain of its own domain (specification 16.8,
       integration notes).
     - planned: the equivalence check, the crossing check and the scan
       shift simulation of the next metal-only ECO
   * - B5
     - The ECO 1 plan held one flag register per lane, while release
       1.3 as built holds one per channel, and the fold must equal
       release 1.3's patched RTL exactly. A specification body written
       from the plan would list four flag registers that the RTL does
       not have.
     - low
     - Done by the fold. The specification's body is written from the
       folded RTL, with 12 clip registers in S10 and the OR in S11
       (sections 5, 7.1 and 8), and section 15 records how release 1.3
       was built.
     - run 023 (file comparison with release 1.3's patched copies);
       later, sign-off's equivalence on the revision B netlist

The layout work of revision B showed two more faults, listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR74
     - Sign-off times each corner in a session of its own and counts the
       port budgets from the register nearest that corner's mean
       arrival. The flow times SS and FF in one session, where one
       reference register served both corners, so its port hold at FF
       did not read as sign-off's does: on the fold's layout the request
       port read 10.6 ps in the flow and 10.0 ps in a session of FF
       alone. A layout could meet the flow's hold floor and miss it at
       sign-off.
     - medium
     - In a session that names both corners, the maximum delays count
       from the register nearest the mean at SS, and the minimum delays
       from it and, added, from the register nearest the mean at FF
       (specification 6.2). On layout t1 request and fill port hold at
       FF read 8.1 and 7.8 ps both in the flow and in a session of FF
       alone, the result outputs 16.0 ps in the flow against 22.7 ps,
       and port setup at SS as in a session of SS alone.
     - run 024 (layout t1); hold at FF at sign-off in run 025
   * - DR75
     - On layout t2 the first net of the gated tree behind
       ``g_pair[1].u_vertical_filter.u_sum_gate`` (6 leaves over 26 um)
       read 57.6 ps at SS after routing, 14 ps over its placement
       estimate of 43.2 ps, where most tree nets read 5 to 6 ps over.
       The ECO sized its buffer to BUFx16f, which loaded the ICGx1 over
       the aim (58.8 ps), and stopped with pins over their slew limits.
       With the clock gates sizable, each round changed clock cells
       without a repair of setup and hold behind them: hold at FF fell
       from 7.5 to 6.3 to 3.7 ps and setup from 15.6 to 8.6 to 0.2 ps.
     - medium
     - After the tree every tree net is held to 40 ps at the placement
       estimate, its driver a size up where it is over, before the
       leads are set (22 tree buffers and clock gates on the
       candidate). The slew repair sizes clock gates, and an ECO round
       that resizes a clock cell repairs setup and hold in the same
       round (specification 11).
     - run 024 (t3: no slew miss, worst clock slew 47.9 ps; candidate
       t5: no slew miss, 49.4 ps, setup +13.3 ps, hold 7.1 / 7.4 ps on
       the flow's reading); clock slew at sign-off in run 025
   * - DR76
     - The README said that ``views/`` held release 1.3's views after
       they had been replaced by those of the revision B candidate,
       which was not signed off, and listed DR51, DR53 and DR54 as
       open.
     - medium
     - The README gives the views of the head as release 1.4's and
       release 1.3's views at f32b6d2, and lists the findings as they
       stand.
     - README
   * - DR77
     - The second minimum delay of a port, from another reference pin
       of the same clock edge, relies on the router's timer keeping
       both delays. A plain OpenSTA session keeps only the last
       reference pin of an edge, so the same lines would count the
       maximum delay from the fast corner's register there.
     - low
     - The second delay is added only where the flow names its two
       corners, and the constraints say why. Sign-off and the views read
       one corner and get one reference pin, as before.
     - run 024 (port reading on t1); run 025 (sign-off's port hold)
   * - DR78
     - The rule for a spare flip-flop in a later ECO allowed any leaf
       whose gate opens whenever the register must load. A lane's stage
       gate opens on every valid row pair, so a register on it would
       load in cycles where it must hold.
     - low
     - The gate must open exactly when the register loads, or the
       register takes a hold mux of spare gates on another leaf of its
       domain; the next ECO's equivalence check covers the load rule
       (specification 16.8, integration notes).
     - planned: the equivalence check of the next metal-only ECO
   * - DR79
     - The floorplan check accepted clusters of 12 cells (gates alone)
       or 14 on any layout, so a final layout without its spare
       flip-flops passed.
     - low
     - The check takes the layout's stage: 12 cells on the placed
       layout, 14 on the final one. A copy of the final DEF without the
       72 spare flip-flops failed with ``spare clusters hold {12}
       cells, planned 14 on the final layout``.
     - run 025 (probe and the final check)
   * - DR80
     - The ECO judged the region budgets before each round's repairs,
       and the last round's hold cells and clock sizes come after its
       size-down, so the stage could end with a region over its budget
       and leave it to the utilization check.
     - low
     - The ECO judges the budgets again after its last round and fails
       on a region over its budget. With the band's budget set to
       69.5 % and no cell allowed to shrink, the stage failed with
       ``the middle_band ends at 70.15 %, over its budget of 69.5 %``.
     - run 025 (probe)
   * - DR81
     - The ECO's clock slew aim of 45 ps can be missed without a word
       where a driver is already at its largest size, and a lead buffer
       that the ECO sizes up moves the lead that the tree stage set,
       which nothing checks again.
     - low
     - The ECO reports a tree pin left over its aim. On the release
       layout the flow reads 44.4 ps, within it. A re-check of the
       leads after a lead buffer is resized is open; the sign-off
       slack of the macro halves covers the result. Fixed in revision
       C: every clock cell change behind a macro is judged on all 22
       macros and undone where a half drops under 20 ps (C3).
     - run 025 (sign-off slack); run 032
       (``reports/clock_cell_changes.txt``)

=======================================
10 Review of metal-only ECO 2
=======================================

The plan of metal-only ECO 2 (specification section 17), the clip flag
mask on release 1.4's routed database, was reviewed by a reviewer who
had no part in it and read the requirements, the plan and, for facts,
the RTL, interface, specification, views and run records. The reviewer
worked the packet and request timing cycle by cycle for a mask in S10
and for a mask in S11 through a one-cycle copy (both exact), back-to-back
packets and a core reset in mid-traffic, and checked the frozen keys
against the sign-off command's frozen check and the spare kit and reach
against the cells needed. Three faults were shown, and the plan carries
each fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - M1
     - The ECO stitches a spare flip-flop into chain 13 between flops A
       and B. The chain trace of the views and of the floorplan check
       rejects every ``spare_*`` instance as a scan flop by name, so it
       stops with chain 13 ending short of scan_out[13], the chain view
       is not written and the scan shift simulation has no input. The
       views' read-back fails because one of the 72 spare flip-flops is
       clocked.
     - medium
     - The ECO writes a record of the spares that it uses
       (``spares_used.txt``). The chain trace, the views and their
       read-back, the floorplan check, the per-stage spare check and the
       four-state reset check take it, so that a used spare flip-flop
       counts as a scan flop with its clock and every unused spare keeps
       release 1.4's rules. Without a record every output is as before,
       and the release 1.4 rebuild gives run 025's DEF and views.
     - run 027 (ECO layout, views, floorplan check, scan shift of
       every chain, spare check probe); run 028 (release 1.4 rebuilt
       to run 025's DEF)
   * - M2
     - The plan first made bit 45 of the offsets and clamp packet the
       mask, relying on reserved bits being written as 0. The interface
       says only that reserved bits are ignored, and the bench and the
       vector writer fill them at random (24 of 49 offsets packets in
       the clip vectors have bit 45 set). The clip case with clamp low
       above clamp high would then read 0 in every lane, and a tag unit
       built to release 1.4 could lose the clip count the same way.
     - medium
     - The mask is bit 5 of packet target 5, reserved and without
       effect until release 1.4, so no sender built to release 1.4 has
       a reason to send it. Targets 6 and 7 stay reserved, the bench's
       reserved target case moves to them, and a new case covers
       target 5. The decode of target 5 at S9 is built from spare gates,
       and the mask register takes a hold mux on an ungated leaf.
     - run 027 (patched bench, equivalence with the patched RTL, proof
       against release 1.4 outside bit 31)
   * - M3
     - In ECO 1 the router moved seven nets that the edits had not
       touched, beside the new cells, and the frozen table keeps no
       wiring layer, so a claim that every other wire is kept would go
       unchecked.
     - low
     - Untouched nets keep their wires unless the router moves them.
       The ECO lists every net whose wires differ from the start with
       its status (touched, new or moved) and, for a moved net, the
       touched net whose new wires lie nearest, and the nets_rerouted
       goal counts them all.
     - run 027 (net change list; frozen check's nets_rerouted)

Release 1.4's worst setup path was diagnosed during the ECO, without a
layout change. It needs a new layout and stays open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR82
     - Row pair 0's vertical table keeps 18.0 ps on its write half and
       13.6 ps on its read half at 0.832 ns at SS in release 1.4, 31.6 ps
       together, against 34.7 and 31.3 ps (66.0 ps) in release 1.3. The
       macro clock arrives 24 to 25 ps earlier, which moves slack from
       the write half to the read half and adds 1.5 ps to the sum; the
       write enable register lies 6 um nearer ``we_in`` and its path is
       7.4 ps faster. The loss is in two places. In release 1.3 the lead
       buffer tapped ``clknet_4_1__f_clk_core``, which also feeds the
       write enable register and the 256 held read registers. In release
       1.4 it taps ``clknet_leaf_2_clk_core`` on the
       ``clkbuf_2_3__f_clk_core`` branch, while those registers hang on
       ``clkbuf_2_2__f_clk_core``, so the common clock path ends at
       ``clkbuf_1_0_0_clk_core`` (82 ps) in place of
       ``clkbuf_4_1__f_clk_core`` (177 ps), and the common-path
       pessimism removal falls from 16.5 to 7.7 ps on each half
       (17.6 ps). Placement also spreads the eight held copies of each
       rotation select over x = 77 to 160 um, against 148 to 173 um in
       release 1.3. The worst select (``_085817_``, AO221x2) drives
       44.3 um and 14.5 fF unbuffered at 70 ps of slew, where release
       1.3's was 13.6 um behind a BUFx6f, and the read half loses
       19.8 ps there (12.4 ps of delay, 7.4 ps of register setup). The
       read data net itself costs 2.0 ps, and the registers' earlier
       clock 4.7 ps.
     - medium
     - For the next layout. The lead code also tries taps on the nets
       from the lowest net common to the table's write enable and read
       registers (``clknet_3_1__f_clk_core`` in release 1.4) down to the
       macro's own branch, each trial judged on both halves at SS. The
       held copies of each select are placed within about 15 um of it,
       as in release 1.3, or a select net whose loads span more than
       15 um takes a buffer before the leads are set. From release 1.3's
       figures and the 15 compact select nets of release 1.4, which keep
       35.7 to 44.1 ps, the two changes should give back about 17 ps
       and about 20 ps (estimates, no trial layout). A place for the
       write enable register beside ``we_in`` is the lever left for the
       60 ps write floor (DR49). Fixed in revision C with the taps and
       with the held copies placed beside their select gates, which
       gave more than the select buffers did in the trials
       (specification 9.4). Row pair 0 keeps 63.7 / 23.2 ps, 86.9 ps
       summed.
     - run 027 (path reports of releases 1.3 and 1.4 on sign-off's SS
       parasitics, ``runs/027/vertical_table``); run 031 (trials D and
       E); run 032 (macro halves check)

The ECO as built, its stage script, make rules, patches, sign-off
configurations, record handling and documents, was then read by a
second reviewer with no part in it, who worked the packet timing, the
gate-level function of every used spare, the clocks, the scan stitches
and the checks on bad records against the trial layout's results.
DR83 to DR87 are its findings, all fixed before the recorded run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR83
     - The configuration bounds nets_rerouted at 50, and specification
       17.9 and the release notes said 80. A final run that rerouted
       60 nets would pass by the documents and fail at sign-off.
     - low
     - The documents give the configuration's 50 (the implementation's
       figure is 43).
     - run 027 (frozen check against its goal)
   * - DR84
     - The spare check accepted a used spare with an input left open
       (``pin=-`` in the record). A later ECO that uses an OAI22 as an
       OAI21 with B2 open passes the spare check, and equivalence,
       which reads an undriven input as 0, while B2 floats on silicon.
     - low
     - A used spare's input must be on a net; only outputs may be
       open (specification 16.5). The ECO database with B2 of
       ``spare_e3_03_aoi22_0`` cut and the record written to match
       failed with ``spare_e3_03_aoi22_0/B2 is an open input, though
       spare_e3_03_aoi22_0 is used``.
     - run 027 (probe)
   * - DR85
     - After an ECO the floorplan check counted each cluster's TIELO as
       a spare left, and no ECO may use it, so a cluster whose every
       usable cell was taken still counted for the reach, and the 22 um
       limit could not fail there.
     - low
     - With a record the TIELO does not keep a cluster (specification
       16.6 and 17.8 now agree). A record naming all 13 usable cells of
       ``spare_e3_03`` gave ``43 of 44 clusters and sets with a cell
       left``.
     - run 027 (probe)
   * - DR86
     - With the default BASE=0 the ECO's record reached make targets
       that read release 1.4's own layout: ``make check-floorplan`` on
       the placed layout failed on a recorded spare flip-flop that the
       placed DEF lacks, and ``make layout-picture`` marked the ECO's
       spares on release 1.4's picture.
     - low
     - The record applies only to a DEF outside release 1.4's layout
       folder. The same work showed that the floorplan check read
       release 1.4's chain file for the ECO layout, and wrote its log
       over release 1.4's; both now follow the DEF's folder, and the
       check passes on the ECO layout.
     - run 027 (floorplan check on the ECO and on the placed layout)
   * - DR87
     - Specification 17.1's register table gave the copy's reset as
       "held", while the copy has no reset and follows the mask one
       edge later; a verifier would expect a copy set to 1 before
       reset to stay 1.
     - low
     - The table says that the copy has no reset and is 0 one edge
       after the mask.
     - four-state reset check with the used spare flip-flops (run 027)

=======================================
11 Review of revision C
=======================================

The plan of revision C folds ECO 2 into the sources and takes the
layout findings DR49, DR53, DR81 and DR82 into a new layout of release
1.5's function. An independent review of the plan read the
requirements, the plan and, for facts, the specification, this review,
the run records of releases 1.4 and 1.5, the lead code, the layout
settings, the make files and the sign-off configurations. The review
worked the fold and the lock, the chain of equivalences from
the ECO netlist to the folded RTL, the +20 ps setup goal against run
025's path classes and macro halves, the +60 ps goal at 0.952 ns, the
leakage swaps against hold and the middle band's room for select
buffers, and found them sound. Three faults were shown, and the plan
carries each fix. The layout of revision C builds the fixes of C2 and
C3 and part of C1's. Run 031 records its trials and run 032 the
recorded sign-off of the layout of record, which run 033 repeated from
clean checkouts, and the rows name them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - Release 1.4's worst tree pin, 51.7 ps at SS on sign-off's
       parasitics, is ``clkbuf_leaf_0__008837_/A``, a leaf buffer's
       input on the first net of a gated tree. A BUFx24 root that
       already spans the whole gated group drives that net, so a
       smaller leaf cluster size would only hang more leaf buffer
       inputs on it. The flow read 44.4 ps at the pin, inside its 45 ps
       aim, so no repair acted, and routing adds up to 14 ps on such
       nets (DR75). Moving the vertical tables' lead taps higher on the
       tree makes more such inputs.
     - medium
     - Built in part. A branch net of a gated tree below its root
       gives its loads beyond 30 um to a sibling driver halfway to
       their centroid, and the ECO holds every tree net to 42.5 ps, the
       50 ps aim less release 1.4's gap of 7.3 ps, in up to four passes
       a round (specification 11.1 and 11.2). The first nets of gated
       trees are not split and the split has no fanout bound, so the
       plan's fix is not built on the net that this case names (DR89).
       The clock tree check fails on any pin over 50 ps at SS on
       sign-off's parasitics, on a corner without a fresh extraction
       and on any warning when the parasitics are read (DR90, DR91).
       The worst tree pin of the final layout reads 44.9 ps at SS on
       sign-off's parasitics, so the target holds, and the probe on
       release 1.4's layout fails at 51.7 ps.
     - the clock tree check on sign-off's parasitics of the final
       layout in both grades, run 032; trials c1, c2 and E and the
       probe, run 031
   * - C2
     - The lead code accepts a choice with the write half at its floor
       and the read half at 10 ps, judged on placement estimates. Lane
       3's table ended at 63.2 / 19.7 ps (write / read) in run 025,
       under the revision's 20 ps, and row pair 1's vertical table
       moved from 30.4 / 37.6 ps at the estimate to 41.8 / 36.3 ps
       routed. A 60 ps write aim on row pair 1's routed sum of 78.1 ps
       leaves 18.1 ps to the read, and a DR81 re-check held to the
       60 ps floor would undo every upsize of row pair 0's lead buffer,
       whose write half stays under 60 ps by design.
     - medium
     - Fixed. For all 22 macros a lead is accepted only where each
       half keeps 25 ps at the estimate, the floor of 20 ps plus an
       allowance of 5 ps. The 60 ps write aim of the vertical tables
       ranks after that, and the re-check after a clock cell change
       judges against 20 ps (specification 6.3 and 11.3). The allowance
       was passed once in the trials (DR99). Every half of the final
       layout keeps 22.7 ps or more (lane 2's read), and row pair 0's
       halves sum to 86.9 ps. On release 1.4's path report the check
       fails with 4 misses.
     - the macro halves check on sign-off's parasitics at 0.832 ns,
       against 20 ps on every half and 66 ps on row pair 0's sum, run
       032; trial E and the probe, run 031
   * - C3
     - The plan timed the halves again only after a lead buffer was
       resized. The post-route slew repair also resizes tree buffers
       and clock gates, such as ``u_capture_gate`` and
       ``clkbuf_0__008821_`` in front of row pair 0's 256 read
       registers. In release 1.4's trials such rounds took setup from
       15.6 to 8.6 to 0.2 ps and hold at FF from 7.5 to 3.7 ps, and the
       repair of the same round restores setup only to its margin of
       0 ps.
     - medium
     - Fixed, with the gaps of DR92 to DR94. After each ECO round's
       slew repair, every resized clock cell on the clock chain of a
       macro, of its worst write register or of its read registers has
       all 22 macros timed again, and it is undone where a half behind
       it ends under 20 ps at SS, or the macro pins' hold under 5 ps at
       FF, and worse than before, unless the undo would leave its net
       over 50 ps. Every change goes into
       ``reports/clock_cell_changes.txt`` with the halves before, with
       the change and as kept. The ECO's setup margin is 23 ps, the
       goal of 20 ps plus the 2.6 ps by which the path report on
       sign-off's parasitics read trial D's worst macro read half below
       the flow (specification 11.3 and 13.2). In the final layout the
       ECO resized eight clock cells in its first round, five of them
       behind 13 macros, none took a half under 20 ps, and all were
       kept. Sign-off reads +25.7 ps of setup at SS at 1.2 GHz,
       +80.7 ps at 1.05 GHz and +6.2 ps of hold at FF.
     - ``reports/clock_cell_changes.txt`` of the final layout
       (``runs/032/clock_cell_changes.txt``) and sign-off's slack in
       both grades, run 032

An independent review of the revision as built then read its
placement, clock tree, lead and ECO code, settings, make rules and own
checks, but not its documents; a separate review of the documents
against the records and the code found 17 faults of fact or wording,
which commit 770ed22 corrected. The review worked cases with the
router's timer on copies of trial c9's placed, clock tree, finished and
final layouts and on trial c4's final layout and extraction. DR88 to
DR99 are its findings. DR90, DR91, DR97 and DR98 were fixed before the
recorded run, and DR99 in the comments of the settings. The others stay
open, each with its reason, and the layout of record carries none of
their fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR88
     - The lead code screens each tap once, with a BUFx3 beside the
       inverter, and drops a tap whose nets pass 47 ps there, so no
       other site or size is tried on it. Rerun on trial c9's placed
       layout, row pair 0 reached the lead buffers at a lead of
       67.3 ps, write 61.0 ps and read 4.8 ps, and four of its six taps
       were dropped in screening: ``clknet_3_1__f_clk_core`` at 47.3 ps
       and three others at 61.1 to 61.6 ps. The two taps kept sit lower
       and can only cut the lead, so pair 0 left the tree at 66.7 /
       4.3 ps and routed at 73.4 / 3.9 ps, the design's worst path.
       Screened at three sites with BUFx3 and BUFx6f, pair 0 took a
       BUFx6f on ``clknet_leaf_0_clk_core`` and 51.1 / 23.3 ps after
       legalization. The walk also stops at the lead aim while the read
       half is at 4.8 ps, and a later lead buffer on a shared net moves
       leads already set without judging them again (pair 0's write
       half rose from 61.0 to 66.7 ps after pair 1's buffer).
     - high
     - Open. The fix, screening at every site at the largest size, a
       walk that goes on while no choice is accepted and a second
       judgement of every macro after the last lead buffer, would
       change the layout of record, in which row pair 0's table keeps
       63.7 / 23.2 ps at 0.832 ns on sign-off's parasitics.
     - row pair 0's halves on sign-off's parasitics, trial E in run 031
       and the macro halves check in run 032
   * - DR89
     - The far-load split skips a net unless the driver of the net
       above is a tree buffer, so the first net of a gated tree, whose
       parent is the clock gate's output, is never split, and that is
       the net of C1. On trial c9's tree 26 of the 91 gated first nets
       span more than 30 um and none was split, the widest
       ``clknet_0__008850_`` (74.6 um) and ``clknet_0__008789_``
       (62.3 um, 39.4 ps at the estimate). Routed in the flow,
       ``clknet_0__008823_`` reads 43.4 ps, over the ECO's 42.5 ps and
       about 50.7 ps with the 7.3 ps gap to sign-off. The split also
       has no fanout bound and gives all far loads to one sibling at
       their centroid, so loads 40 um east and 40 um west of a driver
       average to its own spot and the span is not cut.
     - high
     - Built for the derivative in d0e1ead, open for the four-lane
       block. A split of the first nets was tried in trial c2, where a
       sibling on a clock gate's output reached 71.4 ps. The target of
       C1 is judged on the final layout by the clock tree check, which
       holds every pin to 50 ps at SS and reads 44.9 ps on the
       four-lane layout of record. On release 1.7's derivative (run
       039) the worst tree pin was ``clkbuf_2_0__f__07033_/A`` at
       48.7 ps at SS on sign-off's parasitics, on the first net of the
       request decoder's stage 2 gated tree, whose BUFx24 root stood
       between loads about 62 um west and 59 um east of it. The
       derivative now splits a gated tree's first net as well
       (``clock_tree_split_first_nets``): its far loads east of the
       driver and those west of it go to two siblings beside the
       driver, so the clock gate's net stays short. The split still
       has no fanout bound. On the derivative's layout of record it
       gave drivers of their own to 37 load groups of 23 first nets,
       and the flow's worst tree pin is 44.9 ps at
       ``macro_clock_inverter_13/A``, on no first net. The clock tree
       check reads its worst pin at 45.3 ps on sign-off's parasitics
       in both recorded runs. A drift remains behind the split
       nets: on trial l1 the ends within 10 ps of their bar at FF
       moved by +0.51 ps at the median and +4.08 ps at most from the
       flow to sign-off, the most on a gather crossbar scan link whose
       capture sign-off reads 1.5 ps later through
       ``clknet_0__07024_``, a first net that the split left whole in
       that trial and splits in two on the layout of record. On the
       layout of record the 42 ends within 10 ps drift by +0.63 ps at
       most, and the ECO's hold margin stays 12 ps for the larger
       drifts of run 039 and trial l1. The four-lane layout of record
       keeps the unsplit first nets, since the split would move it.
     - trial c2, run 031; the clock tree check, run 032 and, on the
       derivative's layout of record, run 039; the split and the drift
       on trials g1 and l1 and the layout of record, run 043
   * - DR90
     - The macro halves check asked only that the SS extraction be
       newer than the final DEF, and the path report read whatever
       extraction it was given, with name mismatches as warnings.
       Trial c9's final DEF timed with trial c4's SS extraction exited
       0 with 1,001 STA-1647 and 1,001 STA-1654 warnings and 8,930
       loads not joined to their drivers by resistors, and gave
       ``macro_halves: pass, worst half 20.2 ps``, where c9's own
       extraction gives a failure with ``g_pair[0] read 3.9 ps``. The
       clock tree check read its extraction the same way.
     - high
     - Fixed in 5cf5a95. The path report and the clock tree check fail
       on any warning when the parasitics are read. The final DEF of
       the layout of record with trial c4's SS extraction gave
       ``report_paths func SS: FAIL, 2085 warnings when the parasitics
       were read, so they do not belong to build/layout/final.def``,
       and with its own quick sign-off extraction it exited 0. The
       extraction is still matched to the layout by its time and not
       by a hash of the DEF.
     - run 031 (probes)
   * - DR91
     - The clock tree check fell back to placement estimates where no
       extraction newer than the layout was found, and could still
       pass. On trial c9's final DEF with an empty extraction folder it
       printed ``clock_tree: pass, worst clock slew 48.2 ps (func SS)``
       with parasitics estimated from placement, while the flow's
       routed extraction of the same layout reads 50.5 ps at
       ``clknet_leaf_11_clk_core``, the input of row pair 0's macro
       clock inverter.
     - high
     - Fixed in 5cf5a95. ``make check-clock_tree`` asks for an
       extraction newer than the layout at every corner. With an empty
       extraction folder it gave ``clock_tree: FAIL, no SS, TT, FF
       extraction newer than build/layout/final.def``.
     - run 031 (probe)
   * - DR92
     - The hold leg of the clock cell check times the macros'
       half-cycle paths, which keep 318.5 to 383.2 ps of hold slack at
       FF in trial c9's record of clock cell changes (362.4 ps on trial
       c4's path report), so its 5 ps floor never acts. The case of C3
       is register hold on the resized branches, which it cannot see.
       In trial c9, round 1 kept 6 of its 9 clock resizes and ended at
       -5.5 ps of hold at FF, from 3.6 ps before the round.
     - medium
     - Open. Register hold below a changed cell is repaired in the same
       round and held by the ECO's hold floor of 6 ps at SS and FF,
       under which the four-lane ECO stops, as the settings and
       specification 11.3 state. The derivative's ECO keeps a miss of
       the floor as a figure and completes (L5). A hold check of the
       registers below each change, with an undo on a miss, is not
       built. In the final layout the record's hold column keeps over
       300 ps, and sign-off's hold at FF is +6.2 ps. The leg was seen
       to act once on a bad input: with a macro hold floor of 1,000 ps
       the derivative's ECO on run 037's finished layout undid 11 of its
       20 clock cell resizes and kept two for slew (run 039). On the
       derivative's layout of record the macros behind its resized clock
       cells keep 393.6 ps or more of hold at FF in the flow, so the leg
       does not act there. Its ECO ends with +9.1 ps of hold at FF
       in the flow, and sign-off reads +9.0 ps in both modes (run 039).
     - the ECO's hold floor and sign-off's hold at SS and FF in both
       grades, run 032; the derivative's ECO trial with
       ``flow/2lane/trials/eco_macro_hold_floor.tcl`` and sign-off's
       hold at FF of its layout of record, run 039
   * - DR93
     - The cells behind a macro are found only through its clock pin,
       its worst write register and its read registers. In trial c9's
       round 2, ``clkbuf_leaf_31_clk_core`` (BUFx16f to BUFx24) was
       recorded with no macro behind it, though it clocks the address
       gates of banks 2, 6 and 7, whose registers drive ``addr_in`` of
       those six macros, and after the ECO bank 7 hi's worst write
       register sits behind it. A larger input pin on a resized cell
       also slows its siblings on the net above, and that is not
       charged to the cell.
     - medium
     - Open. The set behind a macro from every startpoint of its input
       paths, with the failure charged to every changed cell on the
       failing macro's chains, is not built. Every macro's halves are
       judged after routing by the macro halves check. The derivative's
       layout of record (run 039) does not need it. There the halves
       behind its changed cells keep at least 93.5 ps on the write side
       and 22.6 ps on the read side in the flow. The least is the
       vertical table's read half, which fell from 31.8 to 22.6 ps when
       its capture gate went from ICGx1 to ICGx2, and which the macro
       halves check reads at 23.4 ps on sign-off's parasitics, over the
       20 ps floor. Two gated roots, ``clkbuf_0__07033_`` and
       ``clkbuf_0__07030_``, went from BUFx16f to BUFx24 and were
       recorded with no macro behind them.
     - the macro halves check and ``reports/clock_cell_changes.txt``,
       run 032 and, for the derivative, run 039
   * - DR94
     - A change is kept when its undo would leave the net over 50 ps,
       not the ECO's 42.5 ps, so an undo can leave a net between 42.5
       and 50 ps, about 50 to 57 ps at sign-off. In trial c9,
       ``clkbuf_leaf_11`` was undone in round 1 (pair 0's read from
       13.5 to 7.9 ps), went over 50 ps after the reroute and was kept
       for slew in round 2 with pair 0's read from 3.5 to -1.7 ps.
       ``macro_clock_lead_buffer_2`` was resized and undone in all
       three rounds, at the cost of three reroutes, and ends at
       43.4 ps, as does ``clkbuf_0__008823_``, while the ECO only
       prints the tree miss. No code sets a lead again.
     - medium
     - Open. The undo against the ECO's own aim, a memory of the
       changes that a round undid, a new lead where a change fails and
       a failing ECO on a tree pin over its aim are not built. The
       clock tree check on sign-off's parasitics fails on any pin over
       50 ps at SS. In the final layout no change was undone, and the
       flow's worst tree pin, 44.5 ps, stays over the ECO's aim, where
       the check reads 44.9 ps. On the derivative's layout of record no
       change was undone, so the undo against 50 ps did not arise, and
       the flow's worst tree pin ends at 47.6 ps behind a BUFx24, over
       the ECO's aim, where the clock tree check reads 48.7 ps (run 039,
       DR89). In the ECO trials on run 037's layout a trunk net read
       51.9 ps behind a BUFx24, which no undo or new lead can mend, so
       the derivative's ECO keeps a clock pin between 50 and 60 ps as a
       figure for the clock tree check, instead of failing.
     - the clock tree check and ``reports/clock_cell_changes.txt``,
       run 032 and, for the derivative, run 039
   * - DR95
     - The lead and write register trials accept 47 ps at the estimate
       (the walk 50 ps, and 47 ps in trial c9), while the tree's own aim
       before routing is 40 ps,
       because routed nets read 5 to 14 ps higher, and no step repairs
       the tree to 40 ps after the leads. In trial c9,
       ``clknet_leaf_11_clk_core``, row pair 0's inverter net after the
       walk, read 41.6 ps at the estimate and 50.5 ps routed behind a
       BUFx24, the largest size, so the ECO cannot mend it.
       ``clknet_leaf_20`` and ``macro_clock_lead_2`` read 44.2 and
       40.9 ps at the estimate and 43.4 ps routed. The write register
       moves put flops on five gated first nets under the same limit,
       and the settings gave legalization as the reason for the 3 ps of
       room, where the gap that matters is routing.
     - medium
     - Open. The comment of the setting in cad41e2 gives routing as the
       reason and the ECO's repair as what takes the routed nets, and
       notes that a tap held to 40 ps found no lead for row pair 0
       (trial c5). The trials keep 47 ps, and the clock tree check
       holds the routed result to 50 ps at SS, where the final layout
       reads 44.9 ps.
     - trial c5, run 031; the clock tree check, run 032
   * - DR96
     - The leakage recovery returns to SLVT only the batch cells that
       are points of a failing path, so a swapped cell that only loads
       a net of that path, through a side input, is never found. Run
       with 20 and 6 ps on trial c9's finished layout with routed
       extraction, it swapped 7,525 cells, took SLVT from 23.9 to
       9.9 %, and left three endpoints worse:
       ``g_pair[1].u_vertical_filter.sum[91]`` from 19.3 to 18.4 ps,
       ``sum[93]`` from 15.6 to 15.5 ps and
       ``g_lane[1].u_horizontal_filter.sum[34]`` from at least 20 to
       19.9 ps. The loop of eight passes ends without a last check, and
       one path per endpoint hides the second paths of endpoints
       already under the margin.
     - medium
     - Fixed for the derivative in b9ceb7a, open for the four-lane
       block, whose layout of record keeps the earlier check. Each
       batch is judged on every endpoint under the setup margin at SS
       or under the hold floor at SS and FF, against its slack before
       the batch. The cells on the path of an endpoint that the batch
       takes under its goal, or makes worse there, and the cells that
       load that path's nets take SLVT back, and a batch that still
       loses an endpoint is undone and tried again in halves down to
       12 cells. On run 037's finished layout the earlier check took
       setup from 34.3 to 23.6 ps and the FF hold endpoint under the
       floor from 3.6 to 3.5 ps, and the endpoint check took setup to
       23.0 ps with that hold unchanged. In the ECO of the derivative's
       layout of record (run 039) it took setup at SS from 26.1 to
       23.1 ps and hold at FF from 9.0 to 9.1 ps in the flow, the SLVT
       share from
       10.5 to 5.7 % and the leakage at TT from 98.6 to 78.8 uW, with
       no batch undone. Run 037's
       figure of +25.1 to +10.0 ps for the recovery was the drift of
       its last ECO round from the estimate to the routed layout: run
       again, that trial reads +10.0 ps before the recovery as well.
       On the four-lane layout of record the flow reads +23.0 ps of setup at
       SS after the recovery, against +23.8 ps before it, and sign-off
       reads +25.7 ps at SS at 1.2 GHz.
     - trial E, run 031; sign-off's setup in both grades, run 032; the
       derivative's ECO runs and its layout of record, run 039
   * - DR97
     - The TT leakage figure averaged every ``leakage_power`` group,
       and the ASAP7 TT libraries list each state twice, once for
       ``VDD`` with its value and once for ``VSS`` with 0 (529 of 1,058
       groups in SEQ_LVT_TT and 3,826 of 7,652 in AO_SLVT_TT are 0).
       For INVx1_ASAP7_75t_SL the code took 2,551.8 pW where the mean
       of the states is 5,103.6 pW, so trial c9's 0.134 to 0.085 mW was
       about half the true figure, and the record wrote 0.1 mW before
       and after.
     - low
     - Fixed in aa7d95a. Only the ``VDD`` entries are averaged, and the
       figure is written in uW (specification 13.3). On the layout of
       record the standard cells' leakage at TT fell from 293.8 to
       185.8 uW in the recovery.
     - the ECO's leakage figures of the layout of record, run 031
   * - DR98
     - The spare wiring test of the floorplan check and the views
       looked only at the pins of spares. A copy of trial c9's final
       DEF with ``_056207_/B`` moved from ``_000249_`` onto
       ``spare_b1_01_tie_low``, which uses cluster b1_01's TIELO as a
       constant without a use record, passed the floorplan check.
     - low
     - Fixed in 5cf5a95. The floorplan check and the views fail where
       a tie net reaches a pin outside its cluster's spares, or a port
       (specification 16.5). The same copy gave ``FAIL:
       spare_b1_01_tie_low reaches _056207_/B``, and the unedited DEF
       passes.
     - run 031 (probe)
   * - DR99
     - Four settings did not say what they do. ``macro_write_floor``
       (10 ps) has no effect on the ranking and enters only the half
       swaps. The setup margin on global routes went from 10 to 15 ps
       without a reason. The comment of ``macro_hold_floor`` describes
       the check of DR92, which cannot fail. The 5 ps routing allowance
       is smaller than a shift seen in trial c9, where bank 7 lo's read
       half went from 31.7 ps after the leads to 25.1 ps routed before
       any ECO change (-6.6 ps), and to 20.3 ps after the ECO.
     - low
     - Fixed in cad41e2 for the comments. The other macros' write floor
       only names their entry, the margin on global routes starts the
       ECO near its own, and the hold floor's comment says that the
       registers below a changed cell are held by the ECO's hold floor.
       The allowance stays at 5 ps, since the half that passed it still
       ended over the 20 ps floor, and every half of the final layout
       keeps 22.7 ps or more.
     - the settings; the macro halves check, run 032


=========================================
12 Review of the two-lane derivative
=========================================

The plan of the derivative ``chroma_sampler_2lane`` (specification
section 18) was reviewed before its RTL by a reviewer who had no part in
it and read the requirements and the plan. The reviewer recomputed the
macro area, the core and die, the store width, the pins of each edge,
the macro fit on both edges, the workload's 2.035 Gpixel/s and the fill
supply, the chain lengths, the macro power and the west-to-east
transport, and found those sound. The four findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - L1
     - The middle band has about 165.8 x 16.4 = 2,720 um2 of rows, and
       most of the four-lane band's contents do not shrink with LANES:
       the fill FIFO (about 1,100 flip-flops), the eight staging words
       (1,024 flip-flops), the column selects and the decode. From the
       four-lane band's placed cells less one vertical pass the band
       comes to about 90 %, and the levers of the first plan, applied
       one at a time, left it at 77 to 94 %.
     - high
     - Three changes from the start: each bank's staging word in its
       bank's channel beside the macros' write-data pins, the FIFO, its
       read mux and the request decode in a full-height west strip with
       the store set back, and channels of about 6 um. The set-back,
       the channel width and the vertical pass's share of the band are
       derived from the unit areas of the first synthesis with every
       region at most 70 % (specification section 18.4).
     - run 035 (unit areas and budgets); the utilization script's region
       densities on the placed layout (run 036, every region within
       its budget) and the final layout (run 037: west strip 73.2 %,
       band 71.7 %, over their budgets). Closed by the closure (L6): on
       the final layout of run 039 the west strip stands at 69.0 %, the
       channels at 63.1 %, the band at 65.3 %, the north-east at
       67.7 %, the south-east at 65.5 % and all rows at 65.9 %, every
       region within its budget of 70 %
   * - L2
     - Two coefficient macros (the vertical table and lane 0's) sit on
       the north edge and one on the south, so with the lanes split at
       the centre line lane 0's horizontal pass and matrix get about
       1,320 um2 of rows against lane 1's 1,770 um2, and the north-east
       stands near 92 % while the south-east is at 69 %.
     - medium
     - The north-east and south-east are budgeted as regions of their
       own, the boundary between the lanes is drawn at equal rows, and
       lane 0's table abuts the vertical table so that the free columns
       of the north-east are contiguous.
     - the region densities of the north-east and south-east in the
       utilization script: 66.9 and 65.7 % placed (run 036), 70.8 and
       67.3 % final (run 037), the north-east over its budget. Closed:
       64.6 and 64.1 % placed and 67.7 and 65.5 % final in run 039,
       both within the 70 % budget (the other regions in L1)
   * - L3
     - The units are edited to take LANES from their top while the
       bench is unlocked. An edit that keeps the function but renames a
       generate label, or a shared floorplan script changed for the new
       level, moves the four-lane DEF. A real change at LANES = 4 that
       lands with a bench edit would be caught only by the vectors that
       the bench replays.
     - medium
     - CI proves head's four-lane RTL equal to the RTL of 17dd9ad with
       the equivalence checker. The generalized bench landed before any
       unit was edited and gave the locked bench's 12 run transcripts,
       coverage and mutant verdicts on release 1.6's RTL. The unit edit
       keeps every instance and generate name at LANES = 4, and the
       derivative's floorplan and settings are files of its own.
     - run 034 (both benches on release 1.6's RTL); run 035 (four-lane
       netlist and layout against release 1.6, the proof against
       17dd9ad and its failure on a changed copy); CI step ``frozen``
   * - L4
     - The size check bounds the synthesized cells at 1.5 times the
       locked cell setting, so 70,000 allows 105,000 cells, 3.5 times
       the two-lane estimate.
     - low
     - None. The setting is a ceiling at twice the level's estimate of
       about 35,000 instances, as 100,000 is for the four-lane block,
       because synthesis settings alone move the count by half. The
       first synthesis is held to the size budget of the specification
       instead, and a count far from it is a finding of its own.
     - run 035 (26,419 cells and 4,235.8 um2 against about 30,000 cells
       and 4,200 um2)


=========================================
13 Review of the derivative's closure
=========================================

The plan of the derivative's closure on its 380-row outline and of
release 1.7 (specification section 18.9) was reviewed by a reviewer who
had no part in it and read the requirements, the plan and, for facts,
run records 035 to 037, specification sections 10 and 18, the
derivative's sign-off configuration, the pending list, the make files,
the ECO script and the derivative's settings. The reviewer checked the
macro count and area, the 380-row die at 46.0 % inside the die area
goal, the 16 chains within their domains, the workload's
2.035 Gpixel/s, setup, the macro halves, the SLVT share and the locked
clocks and port budgets, and found those sound. Three faults were
shown, and the plan carries each fix. Run 039 records the closure and
run 040 the bump plan, and each row gives the fix as built with the
figures of the layout of record.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - L5
     - The ECO fails its stage when a region ends over its budget or
       hold stays under its 6 ps floor, and the make rule then deletes
       the ECO database. Run 037's ECO trial ended that way, with the
       west strip, the band and the north-east 39.7, 32.4 and 3.9 um2
       over. Once the ECO is the derivative's last stage, a region still
       over after three attempts leaves a clean checkout with no final
       DEF, GDS, views or sign-off report, so release 1.7 could not be
       built. Each round also gives area back before its 8 ps hold
       repair fills the strip again.
     - high
     - Fixed. For the derivative the ECO keeps a region miss, a hold
       floor miss or a clock pin between 50 and 60 ps as a figure of the
       stage and a log line, saves its database with the final DEF,
       netlist and chain files, and make goes on to the GDS and the
       picture. Routing, rule, slew and load misses still fail the
       stage. Each round's region excess is judged after its own hold
       repair, and a size-down keeps 40 ps of setup at its output and
       may cost it at most 10 ps. Each behaviour is a setting whose
       four-lane value keeps release 1.6's code path (run 039, section
       3). On the layout of record the ECO kept no miss.
     - run 039: with ``flow/2lane/trials/eco_region_over.tcl`` (the
       channels' budget at 50 %) the ECO on run 037's finished layout
       completed through ``final.def``, ``final.gds`` and
       ``layout.png`` with the miss as a figure, and the utilization
       check failed on that DEF; with ``eco_hold_floor_over.tcl``
       (floor 12 ps) it kept the floor miss and completed. Run 041: a
       clean checkout of 8f75357 with the same trial file completed
       through the views with the channels 173.0 um2 over, and the
       utilization check failed on it.
   * - L6
     - ``clk_fill`` reaches its 1,152 flip-flops with 12.6 ps of skew,
       yet every one took a hold cell on its shift link (51.6 of the
       west strip's 67.7 um2 of hold cells). The plan took the cells to
       come from the flow's hold margin of 8 ps over sign-off's bar, so
       a chain ordered by clock arrival would gain at most the skew and
       the repair would put the cells back. Counted as growth the fault
       stays: outside the channels the final layout holds 4,606.7 um2
       on 6,504.0 um2 of rows (70.8 %), so at least 54 um2 must leave
       the strip, the band and the east whatever their boundaries, and
       the die area goal admits 379 or 380 rows only.
     - high
     - Fixed, with a fix that differs from the plan's. The data of run
       039 showed that the cells come from leaf crossings, not from the
       margin. Timed before hold repair, no link inside one leaf read
       under 10.4 ps in the first pass, the FIFO's links inside one
       leaf read 14.0 ps or more and those across two of its leaves
       from 0.5 ps, and the chains as stitched by location crossed a
       leaf boundary at 3,939 of their 5,861 links. The chains are
       therefore regrouped by clock leaf after the tree
       (``scan_reorder_by_leaf``), which cut the crossings to 955 and
       the hold cells after the tree from 2,156 to 510 (trial c0 of
       run 039).
       The scan inputs' own margin of 6.5 ps is applied to links inside
       one leaf only, since links across two leaves drift by up to
       5.3 ps from the flow to sign-off, and a first layout that gave
       every scan input that margin read 5.7 ps at FF at sign-off on a
       link across two leaves. The placer
       keeps none of its own repair (``place_keep_resize`` at 0), where
       the plan would have recovered it on paths with slack, and the
       band takes a placement limit of 73 % less its east 15 um. Net
       area back is 322.2 um2 (5,482.2 to 5,160.0 um2), six times the
       54 um2 needed, and the hold cells fell from 2,468 (150.4 um2) to
       1,316 (80.2 um2) with the ECO's repair to 12 ps (specification
       18.9).
     - run 039: the scan link slack by leaf and margin before and
       after the regrouping (section 1), the trials' regions and hold
       cells and the layout of record's regions by stage (section 2),
       and sign-off's hold at FF, +9.0 ps in both modes against the
       +5 ps goal
   * - L7
     - The centred checkerboard loses both edge columns on a 213.84 um
       die, so ``VDD`` keeps three pad columns near x = 57, 107 and
       157 um, six pads at 23.6 mA each, and its worst pin (196.7,
       104.5 um) lies 40 um east of the last column. With the plan's
       example rows (``VDD`` near 16 and 66 um) that pin moves from 26.0
       to 38.5 um from a ``VDD`` row, so the 1.33 % that the goal judges
       rises while ``VSS`` improves. Wider M8 and M9 straps give little,
       since they already take 45 % of each layer for each rail.
     - high
     - Fixed as planned (run 040). The array keeps the pad size and both
       pitches and lies 10.92 um west and 14.445 um north of its centred
       place, with four columns and two rows for each rail, eight pads
       each. ``VDD`` has the east column and the top row (x = 46 to
       196 um, y = 42.905 and 92.905 um) and ``VSS`` the others (x = 21
       to 171 um, y = 17.905 and 67.905 um). The phase was chosen from
       sign-off's drop on trial grids of run 037's placement so that both
       rails read about the same (trial H2, 0.84 / 0.87 % against the
       centred plan's 1.33 / 1.31 %). M8 keeps its offset, so no shape
       on M7 or below changes. The specification (18.8) and the
       integration notes (9.5) give the plan with the centred plan's
       drop beside it.
     - sign-off's drop per rail on the layout of record against the
       1.0 % goal, 0.89 % (6.22 mV) on ``VDD`` at
       ``clkbuf_leaf_7_clk_core`` in the south-west and 0.89 % (6.21 mV)
       on ``VSS`` at ``macro_clock_inverter_6`` on the north edge, run
       039; the drop by pad and by routing level of both plans on
       their trial grids and of the closed layout, run 040


=========================================
14 Review of the two-lane speed grade
=========================================

The plan of the derivative's 1.2 GHz grade, one layout signed off with
the 1.05 GHz grade, and of release 1.8 (specification section 18.10)
was reviewed by a reviewer who had no part in it and read only the
requirements and the plan. The reviewer recomputed the 0.833 ns limit
against the 0.832 ns design period, the workload's 2.329 Gpixel/s and
the latency, the fill supply at the faster core clock, the reset
minimums in both grades, the full-cycle loss of 120 ps, the port
budgets at 0.832 ns, the region density of run 039, the die of 380
rows, the scaled macro power, the power and drop estimate, and hold on
the half-cycle and full-cycle paths, and found those sound. The area
headroom at 0.832 ns and the CI time could not be judged from the
plan's figures. The one fault shown is listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - The plan of the four-lane grade held the duty-cycle allowance
       at a flat 48 ps until the tree's distortion was measured, while the derivative's grade counts 5 ps less
       allowance at 0.832 ns than at 0.952 ns. Read with the flat
       figure, each half loses the whole 60 ps of its half period, so
       row pair 0's vertical-table read half goes from 23.4 ps to
       -36.6 ps rather than about -32 ps, and the lead must move about
       57 ps. A grade's constraints with 43 ps would let a half that
       signs off at +20 ps stand at +15 ps against 48 ps. The tree's
       part of the allowance was estimated on the four-lane tree.
     - medium
     - Fixed. The loss of 55 ps is derived from the allowance of
       specification 6.3, 5 % of the period plus the tree's part (53 ps
       at 0.952 ns, 48 ps at 0.832 ns), and the flat figure is stated as
       replaced since release 1.2. The tree's part was estimated again
       on the derivative's tree, 3.9 ps against 4.6 ps, and the grade's
       constraints keep the larger allowance of 48 ps (specification
       18.10).
     - the grade's constraints (commit 55d1dbb); run 042: every macro
       half of release 1.7's layout lost exactly 55.0 ps at 0.832 ns on
       sign-off's parasitics, and row pair 0's read half read -31.6 ps

The closure of the grade (run 043) found three faults of the flow,
listed below. The grade's setup goal at SS and the macro halves floor
stay missed after three attempts, at the vertical table's read half
(specification 18.10), and are not a finding of this review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - L8
     - The placer's timing repair finds no buffer when the placement
       limits cover every row. In trial p1 (repair kept, the band's
       limit box reaching the east region) the repair of the
       timing-driven passes added 0.000 um2 and the port buffering then
       stopped with RSZ-0022, no buffers found. A gap of one site
       (0.054 um, trial p6) fails the same way, and a band box at 76 %
       (p3) too. Without any placement, the limits alone (channels at
       70 %, the west strip, the whole band, the north-east and the
       south-east) stop the port buffering, and it works without the
       channel limits, with the band's box 0.5 um short of the east or
       with the strip's box 0.3 um short of its top. The repair takes a
       buffer only where one fits on rows outside every placement
       blockage, partial ones included. Run 039 had worked round the
       same failure by letting the placer keep none of its repair.
     - medium
     - Fixed in the derivative's settings (62bc49c). The band's limit
       box keeps the east 15 um free that run 039 had found to work,
       now for this reason, so some rows stay outside every limit, and
       the placer keeps the repair of its later passes
       (``place_keep_resize`` 0.2). The settings state the rule beside
       the limits. No step of the flow checks that a row stays free,
       so a change of the limits must keep one.
     - run 043: trials p1, p3, p6 and p7 and the limit probes without
       placement; the layout of record placed with the repair kept,
       WNS -7.3 ps at SS against release 1.7's -118.5 ps
   * - L9
     - With its later repair kept, the placer added 296.7 um2 in trial
       b2 against trial t1, of which 225.3 um2 were 515 CKINVDCx16, an
       RVT clock inverter of 0.44 um2, used as data inverters. The
       placement's don't-use list barred RVT buffers and inverters by
       the names ``BUF*`` and ``INV*`` only, and the clock inverters'
       names escape both patterns.
     - medium
     - Fixed in 62bc49c. ``CKINVDC*`` joins the placement's don't-use
       list. Trial g1 barred ``CKINVDC*`` and also took the channels'
       placement limit from 76 % back to 70 %. With both changes the
       kept repair added 189 um2 (4.68 %) instead of 335 um2 (8.29 %,
       trial c1), and all rows were placed at 64.7 % instead of
       67.2 %. The layout of record's placement added 186 um2
       (4.60 %).
     - run 043: the cell counts of trials b2 and t1 at placement and
       the regions of trials c1 and g1; the layout of record's final
       regions, every one within 70 %
   * - L10
     - The scan chain regrouping by clock leaf moved a slew buffer at
       the tail of chain 1 (``load_slew23690`` on
       ``u_flush_sync.q``) that also fed the fill FIFO's flush logic.
       The control registers then took the acknowledge instead of the
       synchronized flush. In trial t1 the clock tree stage's netlist
       and the final netlist were not equivalent to the RTL (fill FIFO
       ``fill_ack``, ``fill_cleared``, ``fill_ready``,
       ``fill_request``, ``fill_stop``), and the layout of run 042 built
       without a trial file failed the grade's workload (``fill_ready``
       never rose after reset). CI proves only the placement's netlist,
       which was equivalent.
     - high
     - Fixed in ae713b5. The regrouping keeps a chain's tail pin below
       the first net that also feeds logic. Run again, trial t1's clock
       tree stage proved equivalent, with 688 hold buffers against 690
       and WNS -56.5 ps against -57.6 ps at that stage.
     - run 043: trial t1's clock tree stage, not equivalent with the
       old script and equivalent when run again with the fixed one;
       sign-off's equivalence check of the layout of record, passed in
       both recorded runs of run 043
