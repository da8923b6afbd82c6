##############################
Chroma sampler release notes
##############################

Release 1.0 is the first hand-off of ``chroma_sampler`` to the texture
unit. It is the four-lane block closed flat on ASAP7 at 1.05 GHz, on the
memory release without the 256x128 macro, with the duty-cycle allowance
of the half-cycle macro paths and the outline fixed at RTL freeze.


==================
1 Release contents
==================

The release holds the items below.

===============  ===========================================================================
Item             Content
===============  ===========================================================================
Design           RTL at LANES = 4 in ``rtl/``, frozen at commit 01a02c7. The one change
                 after the freeze moves the four-tap carry-save sum into ``tap_sum`` and is
                 proved equal to the frozen RTL (``make equiv-frozen``, DR28)
Testbench        12 runs in ``tb/``, the reference model and its vectors in ``model/`` and
                 ``tests/cases/``
Constraints      ``constraints/func.sdc`` and ``constraints/shift.sdc``, and the view
                 constraints of both modes
Flow             synthesis, scan, floorplan, power grid, placement, clock tree, routing,
                 finishing and the routed ECO, driven by ``make layout``
Views            LEF, Liberty for the func and shift modes at SS, TT and FF, the SDC of
                 each mode, macro placement, pin order and scan chain order in ``views/``;
                 GDS, netlist and SPEF at SS, TT and FF built by ``make views``
Documents        specification, interface, design review (DR1 to DR28), integration notes
===============  ===========================================================================

The committed views are rebuilt by ``make views`` and held equal to the
rebuild by the sign-off command. The integration notes give the outline,
pins, macro placement, clocks, resets, scan and power of the released
layout.


============
2 Sign-off
============

The release is signed off by ``make signoff RELEASE=1`` in a clean
checkout of the release commit. The make target rebuilds synthesis, the
layout with its ECO and the views, runs the sign-off command with its
release bars, and then the project's own checks. The run and its verdict
lines are recorded in the run records as run 009. Its layout is the same
as that of run 007, the recorded sign-off of the closure work, and its
power feed points are those of run 008. Run 009, on commit f023eaa, gave
SIGNOFF PASS with 30 checks passed (frozen, antenna, levels and faults
not applicable), and the project's own checks passed 6 of 6.

The main figures of runs 007 and 008 are given below.

==================================  =====================  ==================
Figure                              Target                 Run 007 or 008
==================================  =====================  ==================
Setup slack at SS, func             0 ps or more           +31.8 ps
Hold slack at SS and FF             0 ps or more           +16.9 ps, +5.5 ps
Worst half-cycle macro path, SS     0 ps or more           +31.8 ps
Static IR drop (run 008)            2 % per rail           1.56 %
Power at TT, workload               (none)                 120.3 mW
Sustained cosited 8K rate           2.03 Gpixel/s          4.07 Gpixel/s
Latency, request to result          constant, at most 16   12 cycles
Die                                 29,600 to 29,800 um2   29,787.5 um2
==================================  =====================  ==================


==============
3 Known limits
==============

The limits below are known at release, each with its reason.

- The SRAM macros have typical timing and power views only. Every path
  into or out of a macro carries a 10 % derate at every corner, and the
  power and IR figures rest on the stated macro powers. These figures
  are estimates until the memory vendor delivers corner views.
- The timing models leave out exceptions given with ``-through`` or
  ``-to``, among them the bounds and hold false paths of the crossings
  between ``clk_core`` and ``clk_fill``. The crossings are bounded inside
  the block only, and a model may read a crossing tighter than the
  block holds it.
- The shift-mode models keep the arc set of the functional mode, with
  shift-mode values, which is pessimistic and not wrong.
- Hold at FF has 5.5 ps of sign-off margin. The flow reads the port paths
  about 2 ps kinder than the sign-off command, because each picks its own
  reference register for the mean clock arrival, so the routed ECO holds
  6 ps on its own reading.
- The middle band and the east stand at 68.5 % and 69.0 % against their
  budget of 70 %, so an ECO that adds more than about 60 um2 of cells in
  the east must be checked against it.
- The block holds 22 macros, not the 19 of the two-lane plan, because
  the sizing rule chose four lanes. The limit is 24.
- Centered surfaces run at about half the cosited rate, because every
  row pair of a centered surface needs two requests (DR19).
- The 3:2 counter layers of ``tap_sum`` and ``color_matrix`` are alike
  and are not shared. The RTL after the freeze was changed only where a
  review finding asked for it.
