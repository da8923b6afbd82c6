.. ----------------------------------------------------------------------
.. 004-first-signoff.rst  first sign-off of a routed layout
.. ----------------------------------------------------------------------

############################################
Run 004: first sign-off of the routed layout
############################################

The sign-off command ran on a copy of the run 003 layout, with the logic,
timing, layout and deck groups (the function group ran on its own, below).
18 checks passed, among them slack in both modes at every corner (setup
+49.9 ps, hold +0.9 ps), electrical, clocks, crossings, equivalence of the
final netlist to synthesis and to the RTL, routing and LVS. Three failed.
The report's lines follow::

    ERROR power   make exited with 2: ... '__Vfork_1__sync' was not declared in this scope
    ERROR ir      (the same)
    FAIL  drc     fail rule/M4.S.2: 104 of 'Min. horizontal spacing between M4 : 40nm'
                  fail rule/M4.W.5: 72 of 'Min. horizontal width of M4 : 44nm'

Power and IR need the workload run of the testbench on the final netlist,
and the sign-off build of the bench did not compile. Verilator's split of
long functions lost the join variable of a fork inside the startup task.
The bench was changed to run the fill side of each reset sequence in a
process of its own that a flag starts and stops, with the same edges and
delays (traces of all 12 runs identical before and after).

The DRC markers sat at the pin edges of the macros (for example x =
176.79 to 176.82 um on the right edge of the mirrored vertical table,
where its pins lie). The pin shapes of the fakeram LEF are 24 nm squares
on M4, below the 44 nm minimum width, and the GDS merge drew the macros
from their LEF, pins included. The kit has no layout of these macros, so
the merge now leaves them as empty cells, as the stock flow does.

The function group (lock, design, bench, coverage, mutants) passed on
its own run. One control mutant survived (the flush term that stops FIFO
reads), and a directed test is being added for it.
