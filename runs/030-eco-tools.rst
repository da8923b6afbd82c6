.. ----------------------------------------------------------------------
.. 030-eco-tools.rst  ECO tools of the head on release 1.5's files
.. ----------------------------------------------------------------------

################################################################
Run 030: tools of the next metal-only ECO on good and bad inputs
################################################################

Three tools stay at the head for the next metal-only ECO: the spare use
record, the listing of moved nets and the proof of a netlist against a
reference netlist. This run fed each of them, on the scripts of commit
46f9441, with release 1.5's own files as the good input and with edited
copies as bad inputs. Release 1.5 is release 1.4's routed layout with
ECO 2, which used 19 spares. No synthesis, layout or sign-off was run.


1 Tools kept for a metal-only ECO
=================================

1.1 Inputs
----------

``REL14`` stands for a copy of release 1.4's layout folder and ``ECO2``
for a copy of ECO 2's layout folder (``build/eco2/layout`` of run 027).
Their final DEFs have the md5 sums of runs 025 and 027
(bfd443acb0d00431294804d728eb7725 and 43699e1e1d15d2cf32226d124a2d380b).
ECO 2's spare use record and edit list equal ``runs/027/spares_used.txt``
and ``runs/027/edits.txt`` byte for byte. ``PROBE`` stands for a folder
beside the build that holds the edited copies, and the inputs were
never written.

The floorplan check writes its log beside the DEF it judges and reads
the chain file there, so each of its cases had a folder of its own in
``PROBE`` with links to ``ECO2/final.def`` and ``ECO2/scan_chains.txt``.
Its utilisation test reads ``build/synth/area.txt``. Because no
synthesis was run, that file was supplied with ``std_cell_area_um2
6869.50``, the figure that release 1.4's floorplan log gives. The kit
was built with ``make kit``. Every run used at most 4 threads.

1.2 Commands
------------

The good inputs were run as follows. For a bad input, only the named
file changes, and the case table gives it.

::

    make kit
    make net-changes NET_CHANGES_START=REL14/final.def NET_CHANGES_ECO=ECO2/final.def \
        NET_CHANGES_EDITS=ECO2/reports/eco2_edits.txt NET_CHANGES_OUT=PROBE/netchanges/good.txt
    make check-floorplan THREADS=4 FLOORPLAN_DEF=PROBE/eco2/final.def FLOORPLAN_STAGE=final \
        SPARE_USE_RECORD=PROBE/spares_used_full.txt
    make check-reset_four_state THREADS=4 FINAL_NETLIST=ECO2/final.v \
        SPARE_USE_RECORD=PROBE/spares_used_full.txt CHECKS_DIR=PROBE/checks/reset_full
    make layout-picture LAYOUT_PICTURE_DEF=ECO2/final.def SPARE_USE_RECORD=PROBE/spares_used_full.txt
    make -o build/layout/7_eco.odb -o build/layout/final.gds VIEW_LAYOUT_DIR=PROBE/views_layout \
        VIEWS_DIR=PROBE/views/full SPARE_USE_RECORD=PROBE/spares_used_full.txt PROBE/views/full/spares.txt
    make equiv-reference THREADS=2 REFERENCE_NETLIST=REL14/final.v ECO_NETLIST=ECO2/final.v \
        ECO_CHANGED_BITS='res_data[31] res_data[63] res_data[95] res_data[127]' ECO_DIR=PROBE/equiv/good

The views were made by the abstract session alone, which writes the
LEF, macro, pin, chain and spare lists and reads them back.
``PROBE/views_layout`` holds links to ECO 2's ``final.odb``,
``final.def``, ``final.v`` and chain files. The view targets depend on
the layout in ``build/layout``, and ``-o`` keeps make from running the
layout stages to build it.

No make target runs the spare check (``check_spares`` in
``flow/spares.tcl``) alone, so it was run in the router's shell, with
the options of ``PNR_RUN``, on the script below. ``LAYOUT_DIR`` named a
folder of ``PROBE`` with a link to release 1.4's ``spares.txt``, ``DB``
was ``ECO2/final.odb`` and ``SPARE_USE_RECORD`` the record of the case.
The check reads the database because a DEF carries no dont_touch. On
``final.def`` every spare failed with ``is not dont_touch``.

::

    source flow/common.tcl
    source flow/spares.tcl
    read_libraries slow
    read_db $::env(DB)
    check_spares {spare_gates spare_flops}
    puts "spare check: pass"

1.3 Cases
---------

The cases, the outcome that each should give and the outcome seen are
listed below. Cases 6 and 19 did not give the expected outcome.

====  ==========================  ======================================  ========  ===============================
Case  Tool                        Input                                   Expected  Seen
====  ==========================  ======================================  ========  ===============================
1     ``make net-changes``        ECO 2 DEF and edit list                 list      22 touched, 19 new, 2 moved,
                                                                                    equal to run 027's listing
2     ``make net-changes``        copy with one segment of the untouched  list      3 moved, ``_000003_`` among
                                  net ``_000003_`` moved 36 DEF units               them
3     ``make net-changes``        copy without the NETS section           fail      fail, no NETS section
4     ``make check-floorplan``    ECO 2 DEF with its record               pass      pass, 19 used, 509 left
5     ``make check-floorplan``    ECO 2 DEF, no record                    fail      fail, 5 misses in chains 6
                                                                                    and 8
6     ``make check-floorplan``    record without the used gate            fail      **pass**, 18 used, 510 left
                                  ``spare_e3_03_nor2_1``
7     ``make check-floorplan``    record without the used flip-flop       fail      fail, 3 misses in chain 6
                                  ``spare_e3_04_sdfh_0``
8     ``make check-floorplan``    record naming ``spare_e9_09_nor2_1``,   fail      fail, 1 miss
                                  which the DEF lacks
9     spare check                 ECO 2 database with its record          pass      pass, 19 used, 509 left
10    spare check                 record of case 6                        fail      fail, 4 differences
11    spare check                 no record                               fail      fail, 74 differences
                                                                                    (19 cells)
12    ``check-reset_four_state``  ECO 2 netlist with its record           pass      pass, both used flip-flops
                                                                                    at 1
13    ``check-reset_four_state``  netlist copy with the reset input B     fail      fail, both used flip-flops
                                  of ``spare_e3_03_nand2_1`` open                   unknown
14    ``make layout-picture``     ECO 2 DEF with its record               picture   picture, 19 used spares marked
15    ``make layout-picture``     record of case 8                        fail      fail, 1 used spare not in the
                                                                                    DEF
16    ``make equiv-reference``    ECO 2 netlist against release 1.4's     equal     equivalent
17    ``make equiv-reference``    netlist copy with ``res_data[30]``      unequal   not equivalent at
                                  driven through an added inverter                  ``res_data[30]``
18    abstract views              ECO 2 database with its record          views     views, 528 spares (19 used)
19    abstract views              record of case 6                        fail      **views**, 528 spares (18 used)
20    abstract views              record of case 8                        fail      fail, the layout lacks
                                                                                    ``spare_e9_09_nor2_1``
====  ==========================  ======================================  ========  ===============================

In case 2 the segment ``NEW M2 ( 240597 64377 ) ( 240885 * )`` of
``_000003_`` starts at x 240561 instead. In case 13 pin B of the mask
register's reset gate moves from the reset tap ``net6022`` to a new
undriven wire. In case 17 the output buffer ``output7102`` takes its
input through a new ``INVx2_ASAP7_75t_L``.

1.4 Faults of the floorplan check and the views
-----------------------------------------------

The floorplan check does not compare the spares' connections with the
record. It trusts the record's list of used spares, so a used gate that
the record leaves out counts as a spare left, and the check passed case
6 with a count of 510 left where 509 are. On the record itself, its
spare section fails only on a malformed line or on a cell that the DEF
lacks (case 8). The failures of cases 5 and 7 come from its chain
trace, which follows the shift path through a used flip-flop only when
the record names it::

    FAIL: chain 6 ends after 456 flops without reaching scan_out[6]
    FAIL: 7566 scan flops, 7565 of them in a chain
    FAIL: scan_chains.txt line '6 clk_core 458 true' differs from the netlist

Case 6 ended with::

    spares: 18 used and 510 left, 2 of the 72 flip-flops used, 44 of 44 clusters and sets with a cell left
    floorplan: pass, PROBE/eco2_record_short/final.def meets the floorplan and scan targets; ...

The spare check found the same record fault (case 10)::

    spares: spare_e3_03_nor2_1/A is on eco2_clip_write_high_n, planned spare_e3_03_tie_low
    spares: spare_e3_03_nor2_1/B is on _000847_, planned spare_e3_03_tie_low
    spares: spare_e3_03_nor2_1/Y is on eco2_clip_write, planned -
    FAIL: 4 differences between the spares and their record

In case 8 the spare line of the floorplan check still read ``19 used
and 509 left``, a count of the record's lines, although only 18 of them
are in the DEF.

The abstract views trust the record in the same way. In case 19 the
hand-off list ``spares.txt`` gives the used gate as free, and its
read-back passed::

    spare_e3_03_nor2_1       NOR2x1_ASAP7_75t_L       214.218    61.830 MX   left
    views: pins.txt, macros.txt, spares.txt and scan_chains.txt match the database: 500 pins, 22 macros, 528 spare cells (18 used), 16 chains of 7567 flops

No script was changed in this run.

1.5 Output lines
----------------

Case 1 wrote a listing equal to ``runs/027/net_changes.txt`` (``diff``
gave no difference). Case 2 added one line to it::

    # 22 touched, 19 new, 0 removed, 3 moved by the router without an edit
    _000003_                                     moved        8     1     1  beside the new wires of net391 (0.00 um)

The cause column names the touched net whose new wires lie nearest, so
for this made-up shift it names ``net391``, which did not cause it.
In case 3 the script stopped with exit status 1, so make failed::

    net_changes: PROBE/netchanges/final_no_nets.def has no NETS section

The spare check passed case 9 with::

    spares: 528 spares in 44 clusters as recorded, 19 used as spares_used_full.txt lists (1 aoi22, 1 buf, 7 inv, 6 nand2, 2 nor2, 2 sdfh) and 509 left

The reset check gave, for cases 12 and 13::

    reset_four_state: pass, res_valid, res_data and fill_ready known from the fourth fill edge of the reset; rtl 0 unknown in 45 samples, netlist 0 unknown in 45 samples, registers at the end: spare_e3_03_sdfh_0 1, spare_e3_04_sdfh_0 1
    reset_four_state: FAIL, 32 samples after reset with an unknown register; unknown at the end: spare_e3_03_sdfh_0 x, spare_e3_04_sdfh_0 x; ...

In case 18 the LEF, ``spares.txt`` and ``scan_chains.txt`` equal the
committed views of release 1.5 (``views``) byte for byte.

The proof compared 130 outputs and 32,409 points in all in 2.2 s of
wall time in case 16, far below the budget of 1200 s. Case 16 ended with
``Verdict: EQUIVALENT (exit 0)`` and case 17 with::

    Found difference for PO: res_data[30] (index 0)
    Verdict: NOT-EQUIVALENT (exit 1)
    equiv_netlists: PROBE/equiv/final_res30_inverted.v against REL14/final.v: not equivalent (exit 1)

1.6 Fix and second run
----------------------

Cases 6 and 19 showed that the floorplan check and the abstract views
took the use record's list of used spares as given. From commit c73f458
both also require every spare that the record leaves out to be wired
as placed, its inputs (and a tie cell's output) on its cluster's tie
net and every other output open, as the spare check already did. On
that commit, with the same inputs:

====  ==========================  ======================================  ========  ===============================
Case  Tool                        Input                                   Expected  Seen
====  ==========================  ======================================  ========  ===============================
4b    ``make check-floorplan``    ECO 2 DEF with its record               pass      pass
6b    ``make check-floorplan``    record without the used gate            fail      fail, 1 miss
18b   abstract views              ECO 2 layout with its record            pass      pass, LEF, spares and chains
                                                                                        equal the committed views
19b   abstract views              record of case 6                        fail      fail
====  ==========================  ======================================  ========  ===============================

Case 6b printed::

    FAIL: spare_e3_03_nor2_1 has A=eco2_clip_write_high_n, B=_000847_, Y=eco2_clip_write, though no use of it is recorded

and case 19b::

    FAIL: spare_e3_03_nor2_1 has A=eco2_clip_write_high_n, B=_000847_, Y=eco2_clip_write, though the use record leaves it out

1.7 Not run
-----------

Of the views, only the abstract session was run. The sessions of the
constraints and timing models, whose read-back checks the clocks of the
used spare flip-flops against the record, were not. ``make lane-paths``
was not run. The listing was not run with a start DEF that lacks its
NETS section, and the proof was not run with a driver's output moved to
another net. The reset check was not run with a record that leaves out a
used flip-flop, which would only check fewer registers. The head's own
layout (revision C) does not exist yet, so no tool was run on it.
