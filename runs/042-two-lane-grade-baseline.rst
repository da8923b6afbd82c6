.. ----------------------------------------------------------------------
.. 042-two-lane-grade-baseline.rst  release 1.7's derivative at 1.2 GHz
.. ----------------------------------------------------------------------

#################################################################
Run 042: release 1.7's derivative layout at the 1.2 GHz grade
#################################################################

This run reads release 1.7's derivative layout (run 039, ``final.def``
md5 16e97305dcc9a23e55b576d5bd30cf2e) at the constraints of the 1.2 GHz
grade and at 0.952 ns, by path class, and its static drop at the
grade's power, and then tries a grid change for the drop. It ran with
the scripts and configurations of commit 55d1dbb in a working build that
holds release 1.7's layout and sign-off's runs on it. The Makefile now
lays the derivative out at the grade's constraints, so every make
target that depends on the netlist or the layout would have built a new
one there. The commands of the ``paths``, ``check-macro_halves``,
``ir-report`` and ``ir-layers`` rules were therefore run by hand with
the same environment, and ``final.def`` and ``final.odb`` kept their
md5 from start to end.

Sign-off's run of the grade's configuration on this layout (``signoff
run signoff/chroma_sampler_2lane_1200.toml --only timing,power,ir``)
gave the baseline below::

    setup_slack_func_SS_ns -0.085406   (902 of 13134 endpoints fail)
    hold_slack_func_FF_ns 0.009047     hold_slack_shift_FF_ns 0.009047
    power_mw 113.07                    ir_drop_pct 1.0134


1 Paths by class
================

``scripts/report_paths.tcl`` timed the final layout at SS and FF in
the functional mode and at FF in the shift mode, on sign-off's parasitics of each grade, with
``CORE_PERIOD_PS``, ``FILL_RESET_BOUND_PS`` and ``DUTY_ALLOWANCE_PS`` at
832, 832 and 48 for the grade and 952, 1250 and 53 for 1.05 GHz. The
report keys setup by the endpoint's unit and hold by the endpoint's
kind, so hold at FF was also keyed by unit with a short script of this
run (``runs/042/hold_by_class.tcl``), which reads the layout, constraints and
parasitics as the report does. The classes are listed below, setup at
SS as worst slack and failing endpoints, and hold at FF as worst slack,
in ps. Hold does not depend on the period here, and both grades read
the same figures except at the macro pins (+387.2 ps at 0.952 ns and
+332.2 ps at 0.832 ns at the least).

=====================================  =======  ===============  ================  =========
Class (endpoints in)                   Ends     Setup, 0.952 ns  Setup, 0.832 ns   Hold, FF
=====================================  =======  ===============  ================  =========
Request decode (S1)                    1,158    +189.0, 0        +69.0, 0          +11.2
Texel store, into the macros (S2)      2,640    +89.1, 0         +34.1, 0          +11.7
Gather crossbar (S3)                   1,285    +144.4, 0        +24.4, 0          +10.7
Coefficient reads (S4)                 1,099    +23.4, 0         -31.6, 276        +10.9
Vertical pass (S5, S6)                 674      +34.5, 0         -85.5, 274        +9.0
Lanes, horizontal filter (S7, S8)      348      +40.5, 0         -79.5, 126        +9.5
Matrices (S9, S10)                     886      +36.9, 0         -83.1, 266        +9.9
Fill side                              5,461    +75.7, 0         -44.3, 4          +11.0
Configuration registers                612      +200.5, 0        +80.5, 0          +12.1
Port ``req_``                          60       +189.0, 0        +69.0, 0          +12.8
Port ``fill_`` inputs                  1,133    +188.2, 0        +188.2, 0         +11.0
Port ``res_``                          65       +354.8, 0        +234.8, 0         +26.5
Port ``fill_ready``                    1        +495.6, 0        +495.6, 0         +49.0
Reset pins                             3        +574.6, 0        +454.6, 0         -
All                                    14,257   +23.4, 0         -85.5, 946        +9.0
=====================================  =======  ===============  ================  =========

Every full-cycle class loses 120 ps, as specification section 18.10 expects.
The vertical pass's worst path is the same at both periods
(``g_pair[0].u_vertical_filter.carry[96]`` to ``column[67]``), as are
the matrix's (``g_lane[0].u_color_matrix.sum[28]`` to ``channel[10]``)
and the lanes' (``g_lane[1].u_horizontal_filter.carry[16]`` to
``centered[11]``). The fill side's four failing ends are the enables of
the fill stager's clock gates, a full-cycle path from the FIFO's read
pointer (``u_fill_fifo.read_binary[2]`` to
``u_fill_stager.g_bank[6].u_gate.u_icg/ENA``, -44.3 ps), which specification section 18.10
did not list. The coefficient class is the read half of the three table
macros (section 2). The gather crossbar keeps +24.4 ps and the request
port +69.0 ps.

Sign-off reads the same worst path at 0.832 ns (-85.4 against -85.5
ps). It counts 902 failing endpoints of 13,134, and the report 946 of
14,257, macro pins and clock gate enables among them. At 0.952 ns
sign-off's worst path is row pair 0's vertical table read at +27.3 ps,
which the router's timer reads at +23.4 ps. The
shift mode holds +9.0 ps at FF at both grades, and no hold end fails at
either corner.


2 Macro halves at 0.832 ns
==========================

Both halves of every macro at SS are listed below, in ps, at 0.952 ns
and at 0.832 ns. ``scripts/check_macro_halves.py`` on the grade's report
(half period 832 ps, floor 20 ps, 19 macros) failed on the three table
reads::

    macro_halves: FAIL, 3 misses: ...g_lane[0].u_horizontal.u_ram read -11.4 ps;
        ...g_lane[1].u_horizontal.u_ram read -10.5 ps;
        ...g_pair[0].u_vertical.u_ram read -31.6 ps; worst half -31.6 ps at
        u_sampler.u_coefficient_store.g_pair[0].u_vertical.u_ram (floor 20 ps)

==========================  ============  ===========  ============  ===========  =============
Macro                       Write, 0.952  Read, 0.952  Write, 0.832  Read, 0.832  Failing reads
==========================  ============  ===========  ============  ===========  =============
``g_lane[0].u_horizontal``  +146.1        +43.6        +91.1         -11.4        15 of 48
``g_lane[1].u_horizontal``  +105.4        +44.5        +50.4         -10.5        10 of 48
``g_pair[0].u_vertical``    +127.0        +23.4        +72.0         -31.6        251 of 256
``g_bank[0].u_hi``          +136.9        +125.6       +81.9         +70.6        0 of 40
``g_bank[0].u_lo``          +129.7        +126.2       +74.7         +71.2        0 of 40
``g_bank[1].u_hi``          +133.3        +111.0       +78.3         +56.0        0 of 40
``g_bank[1].u_lo``          +128.2        +111.0       +73.2         +56.0        0 of 40
``g_bank[2].u_hi``          +122.9        +122.7       +67.9         +67.7        0 of 40
``g_bank[2].u_lo``          +105.8        +124.4       +50.8         +69.4        0 of 40
``g_bank[3].u_hi``          +132.4        +113.2       +77.4         +58.2        0 of 40
``g_bank[3].u_lo``          +96.5         +155.8       +41.5         +100.8       0 of 40
``g_bank[4].u_hi``          +115.6        +122.0       +60.6         +67.0        0 of 40
``g_bank[4].u_lo``          +111.8        +115.9       +56.8         +60.9        0 of 40
``g_bank[5].u_hi``          +118.5        +119.9       +63.5         +64.9        0 of 40
``g_bank[5].u_lo``          +89.1         +138.0       +34.1         +83.0        0 of 40
``g_bank[6].u_hi``          +136.6        +116.7       +81.6         +61.7        0 of 40
``g_bank[6].u_lo``          +132.0        +123.3       +77.0         +68.3        0 of 40
``g_bank[7].u_hi``          +133.8        +110.3       +78.8         +55.3        0 of 40
``g_bank[7].u_lo``          +125.2        +152.9       +70.2         +97.9        0 of 40
==========================  ============  ===========  ============  ===========  =============

Every half loses exactly 55.0 ps: its half period falls by 60 ps and
the duty-cycle allowance by 5 ps (53 to 48 ps), as specification section 18.10
and finding G1 of the design review derive. Row pair 0's vertical table reads -31.6 ps, as
estimated there, and needs 51.6 ps back to reach the 20 ps floor;
its write half keeps +72.0 ps. Both lane tables read about -11 ps with
+91.1 and +50.4 ps on their write halves. Every texel half keeps +34.1
ps or more, the least on bank 5's low write half (write enable).


3 Drop at the grade's power
===========================

``ir-report`` on sign-off's drop files of the grade (113.07 mW, 161.5 mA
a rail) gave the figures below (``build/2lane/ir/1200/base``). The
drop rises with the power from run 039's 0.89 % at 99.38 mW, at the
same worst pins.

====  ===============  ===================================  ================================================  ==========
Rail  Worst            Worst pin                            Worst macro                                       Mean
====  ===============  ===================================  ================================================  ==========
VDD   7.08 mV, 1.01 %  ``clkbuf_leaf_7_clk_core``           ``u_texel_store.g_bank[4].u_lo``, 6.69 mV         3.21 mV
                       (35.2, 26.2 um)
VSS   7.09 mV, 1.01 %  ``macro_clock_inverter_6``           ``u_coefficient_store.g_lane[0].u_horizontal``,   3.11 mV
                       (72.0, 104.8 um)                     6.03 mV
====  ===============  ===================================  ================================================  ==========

The most loaded pads carry 27.38 mA (``VDD``, 46, 42.905 um) and 27.71
mA (``VSS``, 171, 67.905 um). The excess over 0.95 % (6.65 mV) is
local. Of the 33 ``VDD`` pins above it, 28 lie at the east end of bank
4's channel rows, x = 34.6 to 35.9 um (``clkbuf_leaf_7_clk_core``,
``clkbuf_0__07039_`` and bank 4's fill stager and store registers), 4 at
``macro_clock_inverter_6`` and one is bank 4's low macro. The 13
``VSS`` pins above it lie at ``macro_clock_inverter_6`` and at the west
edge of the north-east region (``macro_clock_inverter_0`` and
``clkbuf_leaf_21_clk_core``, x = 196.3 to 196.9 um).

``ir-layers`` split the router's drop at the worst macro and logic pin
of each rail, as summarized below in mV
(``runs/042/layers_1200.txt``). The router reads 8.56 and 8.62 mV at the worst logic pins
where sign-off reads 7.08 and 7.09 mV, and its levels add up to its
drop within 5 %.

=================  =========  =========  =========  =========
Levels             VDD macro  VDD logic  VSS macro  VSS logic
=================  =========  =========  =========  =========
M1 to V4           0.21       2.90       0.49       3.05
M5, V5             0.64       0.30       0.51       0.63
M6, V6             0.32       0.20       0.34       0.14
M7, V7             1.27       1.02       1.32       1.10
M8, V8             1.98       1.41       1.52       0.66
M9                 3.03       2.49       3.15       2.67
Drop               7.73       8.56       7.69       8.62
=================  =========  =========  =========  =========

M9 takes 29 to 41 % and cannot change, since its straps already take
45 % of the layer for each rail and their offsets follow the pads. At
both worst logic pins the M1 and M2 rails and the via stacks from M2 to
M5 take more than M7 and M8 together (2.90 and 3.05 mV, 34 and 35 %).
Both pins are clock cells at the end of a channel's rows, beside a
macro's halo, and the nearest M5 strap of their rail that meets those
rows stands 1.5 to 2 um away. Bank 4's channel rows run from x =
31.968 to 35.915 um, and their ``VDD`` straps stand at 33.252 um and at
35.952 um, whose vias to the rails the grid removes (PDN-0195) because
the strap lies past the row end. Bank 1's channel rows, x = 71.55 to 75.492 um,
meet ``VSS`` at 73.56 um only, since the lattice strap at 70.86 um lies
over the macro and ends at 103.70 um. The current of a BUFx16f or an
INVx11 then runs along 0.018 um rails. The M6 ``VSS`` straps take 0.11
mV at the worst ``VSS`` pin, so they are not the lever at these pins.
At the worst macros, where the rails play no part, M7 is the largest
level that the strap rules leave free (1.27 and 1.32 mV).


4 Grid change
=============

The change adds straps at those causes within the strap rules of the
derivative's settings: every band line keeps its layer's pitch (2.7 um
on M5 and M7, 5.4 um on M6) and puts its straps between two straps of
the core grid, and the bump plan, the pads and the M8 and M9 offsets
stay. On M5 the place halfway between one pair's ``VDD`` strap and the
next pair's ``VSS`` strap is the offset 2.646 um. Each hot channel edge
gets one M5 strap of the rail that is short there. The channel at x =
71.55 um needs both rails within its first micrometre, so its ``VSS``
strap stands 0.456 um west of the halfway place (offset 2.190 um, 0.336
um from the new ``VDD`` strap), as the north ``VDD`` M6 strap stands off
its halfway place for the top rows. M7 takes ``VDD`` straps at the
halfway places over the west, and the bands drawn for earlier plans
change rail where the other rail now needs them.

The settings proposed, sourced after ``flow/2lane/settings.tcl``, are::

    # The coefficient band serves VSS, whose north-east pins are now the
    # worse rail there, and the south texel row's M6 band serves VDD, whose
    # south-west corner lies farthest from its pads. Both keep their places.
    set band_straps [string map {"VDD  170.00  198.00" "VSS  170.00  198.00"} $band_straps]
    set band_straps [string map {"VSS    2.16   44.16" "VDD    2.16   44.16"} $band_straps]

    # Clock cells at the ends of the channel rows lie 1 to 2 um from their
    # rail's nearest M5 strap, so their current runs along the M1 and M2
    # rails. One M5 strap a rail is added at those row ends, and VDD takes
    # M7 straps over the west strip and the western texel macros.
    #                       layer width  pitch  offset net  from     to
    append band_straps {
                            M5    0.120  2.700  2.646  VDD   34.00   35.00
                            M5    0.120  2.700  2.646  VDD   72.00   72.60
                            M5    0.120  2.700  2.190  VSS   71.70   72.00
                            M5    0.120  2.700  2.646  VSS  196.00  197.00
                            M7    0.288  2.700  3.052  VDD    2.16   70.00
    }

Each step was first judged in the router's analysis with the grid drawn
again on a layout (``IR_GRID=1``, seconds a case), on release 1.7's
layout at the grade's power. Sign-off's drop there was estimated in each
10 um square of the die from the router's figure and the ratio of
sign-off's to the router's worst drop in that square on the unchanged
grid (0.66 to 0.87). The steps are listed below, ``VDD`` / ``VSS``.

======================================================  ==============  ===============
Grid on release 1.7's layout                            Router, mV      Estimate, %
======================================================  ==============  ===============
As built (sign-off: 7.08 / 7.09 mV)                     8.56 / 8.62     1.01 / 1.01
M5 straps at three channel edges, VSS at x = 72.306 um  7.71 / 7.90     0.96 / 0.93
M7 bands alone (VSS over x = 60 to 85 um, VDD over      8.32 / 8.31     0.98 / 0.98
25 to 45 um, coefficient band on VSS)
M5 at three edges, M7 VDD over x = 14 to 45 um          7.37 / 7.90     0.96 / 0.93
M5 at four edges, both rails at x = 72 um, M7 VDD       7.37 / 7.90     0.91 / 0.93
over x = 14 to 45 um
The same, coefficient band on VSS (trial 1)             7.37 / 7.55     0.91 / 0.89
Trial 1, M7 VDD over x = 2.16 to 70 um, south M6 band   6.77 / 7.58     0.84 / 0.89
on VDD (trial 2, the proposal)
======================================================  ==============  ===============

On release 1.7's layout the four M5 straps take the channel pins off
the top of both rails, and the M7 straps lower the worst ``VDD`` macro,
bank 4's low macro in the south-west, the corner farthest from the
``VDD`` pads. The coefficient band on ``VSS`` gives the north-east ``VSS`` pins about 0.3
mV at no cost to ``VDD``, whose worst pins lie in the south-west, and
its straps keep their places.


5 Trial layouts
===============

Each trial was laid out from a clean clone of 55d1dbb with ``make layout
LEVEL=chroma_sampler_2lane THREADS=4 ROUTE_THREADS=4 LAYOUT_TRIAL=FILE``,
which builds the derivative at the grade's constraints, and then ran
``signoff run signoff/chroma_sampler_2lane_1200.toml --only power,ir``
(``-j 4``). Trial 1 took the straps of section 4 with the M7 ``VDD``
band over x = 14 to 45 um only and the south M6 band unchanged. Its
placement is not release 1.7's, and its channel rows no longer led
either rail (at most 6.12 mV on ``VDD`` and 5.02 mV on ``VSS``). Sign-off read 0.88 % on ``VSS`` and 0.99 % on
``VDD``, whose worst pin had moved to a slew buffer in the west strip's
south-west corner (``load_slew24652`` at 11.4, 3.0 um), the corner
farthest from the ``VDD`` pads. There M7 to M9 take 5.81 of the
router's 7.94 mV and the rails 0.37 mV. Drawn again on trial 1's layout,
M7 ``VDD`` straps over x = 2.16 to 70 um and the south texel row's M6
band on ``VDD`` lowered that pin from 7.95 to 7.50 mV in the router's
analysis and left ``VSS`` at 7.55 mV, and trial 2 took them. The
layout without a trial file was built the same way for comparison, but
its final netlist failed the grade's workload, so sign-off measured
neither its power nor its drop::

    ERROR power  error run: the workload test=workload,seed=2 fails on the final netlist:
                 BENCH FAIL fill_ready has not risen by fill edge 16 after the later
                 reset pin rose (core edge 50, 41.563 ns)

Trial 2's own layout, with the grid of the derivative's settings alone
drawn again on it, reads 8.74 / 8.71 mV in the router's analysis
against 7.61 / 7.53 mV with the trial's grid. With the ratio of
sign-off to the router in each 10 um square of trial 2, that is about
1.00 % on ``VDD`` and 1.03 % on ``VSS`` without the change, at the
south-west corner and at ``macro_clock_inverter_0`` on the north-east
region's west edge. The layouts are compared below.

=======================================  ====================  ====================  ====================  ====================
Figure                                   Release 1.7 (0.952    No trial file         Trial 1               Trial 2
                                         ns constraints)
=======================================  ====================  ====================  ====================  ====================
Drop, ``VDD`` (sign-off)                 1.01 %, 7.08 mV       not measured          0.99 %, 6.94 mV       0.91 %, 6.40 mV
Drop, ``VSS`` (sign-off)                 1.01 %, 7.09 mV       not measured          0.88 %, 6.17 mV       0.91 %, 6.34 mV
Worst ``VDD`` pin                        ``clkbuf_leaf_7``     -                     ``load_slew24652``    ``_50167_``
                                         (35.2, 26.2 um)                             (11.4, 3.0 um)        (12.8, 2.4 um)
Worst ``VSS`` pin                        ``macro_clock_``      -                     ``clkbuf_leaf_4__``   ``_34698_``
                                         ``inverter_6``                              ``07001_``            (209.5, 96.1 um)
                                         (72.0, 104.8 um)                            (209.4, 95.0 um)
Power at the workload (TT)               113.07 mW             workload failed       113.22 mW             113.26 mW
Router, worst ``VDD`` / ``VSS``          8.56 / 8.62 mV        -                     7.95 / 7.53 mV        7.61 / 7.53 mV
Global route overflow, first / after     30 / 39               47 / 56               27 / 55               28 / 36
repair
Detailed routing, first iteration        2,565 to 0            2,665 to 0            2,690 to 0            2,743 to 0
to last
Router violations, DRC markers           0, 0                  0, 0                  0, 0                  0, 0
M5 / M7 use in the channels              26.3 / 11.1 %         25.4 / 10.5 %         24.1 / 9.6 %          24.6 / 9.4 %
Flow's setup at SS, ECO end              +23.1 ps (0.952 ns)   -23.4 ps              +4.0 ps               -13.4 ps
Flow's hold at FF, ECO end               +9.1 ps               +8.8 ps               +8.8 ps               +8.9 ps
Cell area, SLVT share                    5,025.6 um2, 5.7 %    5,028.7 um2, 18.0 %   5,022.9 um2, 16.3 %   5,002.3 um2, 16.9 %
=======================================  ====================  ====================  ====================  ====================

Trial 2 meets 0.95 % on both rails at sign-off, 0.25 and 0.31 mV under
it. Every trial routed to no violation and no DRC marker, and every
region stayed within its budget. The straps moved no figure of the
routing beyond the spread between the three builds at the grade's
constraints: the first global route's overflow ranges from 27 to 47 and
the repaired one from 36 to 56, and the flow's setup at the ECO's end
from -23.4 to +4.0 ps, the build without a trial file reading the
worst. Against the
build without a trial file, the channels' use of M5 and M7 falls by
about one point and that of M3 rises by 1.5 points (bank 0's channel
from 50.2 to 51.9 %).


6 Not run
=========

* The layout without a trial file, built from 55d1dbb at the grade's
  constraints, fails the grade's workload on its final netlist
  (``fill_ready`` never rises after reset), and its power and drop were
  not measured. Run 043 traced it to the scan chain regrouping, which
  had moved a slew buffer shared by a chain's tail and the fill FIFO's
  flush logic, and fixed it (commit ae713b5). The two trial layouts
  passed the same workload.
* The comparison without the change rests on the router's analysis of
  trial 2's own layout with the grid drawn again, scaled by sign-off's
  ratio, not on a sign-off run.
* Sign-off ran only the power and drop groups on the trials. Timing,
  DRC, LVS, the grid check and the own checks were not run on them, and
  their setup figures are the flow's estimates.
* The M5 straps stand at the clock cells of release 1.7's placement.
  A new placement puts its clock cells elsewhere, so the channel edges
  of the grade's own layout must be read again from its drop.
* Hold by class and the macro halves' failing counts come from two
  short scripts of this run (``runs/042/hold_by_class.tcl``,
  ``runs/042/macro_half_counts.tcl``), which read the layout as the path report
  does.
* Figures of power and drop are estimates, since the macros have only
  the stated power.
