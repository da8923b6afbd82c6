#################################
Chroma sampler integration notes
#################################

The chroma sampler is delivered to the texture unit as one hard block,
``chroma_sampler``, closed flat on ASAP7 at 1.05 GHz. It is built with
four lanes, so each request carries one luma quad. It takes requests from
the tag unit and fills from the texture L2 on its west edge and returns
RGB results to the return path on its east edge. Its ports and behaviour
are given in the Chroma sampler interface and its implementation in the
Chroma sampler specification.


===========
1 Hand-off
===========

The views below are handed off. ``make views`` builds them from the
final database into ``build/views`` and reads each one back.

=====================  ===============================  =====================================================
View                   File                             Content
=====================  ===============================  =====================================================
GDS                    ``chroma_sampler.gds``           merged layout, macros as empty cells of their LEF names
LEF                    ``chroma_sampler.lef``           abstract with pins, obstructions and supply pins
Liberty                ``chroma_sampler_{ss,tt,ff}``    timing model of the block at each corner, func mode
Netlist                ``chroma_sampler.v``             routed Verilog netlist with the macros as instances
SPEF                   ``chroma_sampler_{ss,tt,ff}``    extracted parasitics of the routed block
SDC                    ``chroma_sampler.sdc``           the functional constraints as the layout holds them
Macro placement        ``macros.txt``                   instance, master, location and orientation of all 22
Pin orders             ``pins.txt``                     pin, side, layer and location, 355 west and 145 east
=====================  ===============================  =====================================================

The timing models cover the functional mode only. The shift-mode SDC is
``constraints/shift.sdc`` of the repository, and the order of the flops
in each chain is written by the layout flow to
``build/layout/scan_order.txt``. The three SPEF files come from one set
of RC rules, because the kit has one.

The design is not signed off until the sign-off run passes on the
rebanked store and the sustained workload shows the constant latency and
at least 2.03 Gpixel/s.


===================
2 Outline and pins
===================

The outline is twice as wide, east to west, as it is tall. The estimate
is about 250 x 125 um, and the final size comes from the floorplan run at
four lanes. The block uses every layer up to M9, with signals up to M7
and power on M8 and M9, so the texture unit routes nothing over it. The
supply pins are the M9 straps.

The pin counts on each side are given below.

=====  ====  ==============================================================
Side   Pins  Ports
=====  ====  ==============================================================
West   355   clk_core, clk_fill, rst_core_n, rst_fill_n, req_valid,
             req_data, fill_valid, fill_addr, fill_data, fill_ready,
             scan_en, scan_in
East   145   res_valid, res_data, scan_out
=====  ====  ==============================================================

The port budgets, the driver and the load assumed at each port are given
in the Chroma sampler specification, section 6.2. The texture unit must
meet them at the block's pins.


=====================
3 Clocks and resets
=====================

``clk_core`` runs at 1.05 GHz and ``clk_fill`` at 800 MHz, with no phase
relation between them. Both run at 100 MHz in scan shift. Each enters at
the middle of the west edge.

``rst_core_n`` and ``rst_fill_n`` are active low and asynchronous at the
pins, and each may be asserted alone. Each must be held low for at least
16 cycles of its own clock, with both clocks running. Both must be
asserted after power-up and after scan shift. The effects of each reset
on the ports are given in the Chroma sampler interface, section 7.

The block's static IR drop is held within 2 % of 0.7 V measured from its
M9 pins. Any drop in the texture unit's grid above the block adds to
that, so the texture unit's budget must leave room for it. The block is
estimated at 160 to 190 mW at full rate.


=================
4 Tag unit duties
=================

The block has no backpressure on requests and reports no fill completion,
so the tag unit and the L2 must keep the rules below.

* Leave one store bubble in every 32 core cycles. An empty slot, a
  reserved kind or a configuration packet serves as a fill slot, and each
  can write one line.
* Send the four pixels of a luma quad in one request, row y in lanes 0
  and 1 and row y+1 in lanes 2 and 3. Send a quad whose footprints do not
  share one 4x4 window as more than one request, each with only the lanes
  enabled whose pixels share its window, and keep each pixel in its lane.
* Send fills by the line rule, 8 beats of one 4-row by 8-texel block in
  any order, without interleaving lines.
* Restart the L2 at a line boundary after ``rst_fill_n``.
* Read a line only after the store bubble that writes it, counted from
  the line's last beat by the bound in the Chroma sampler interface,
  section 6.4.
* Load the coefficient tables and fill the store after power-up and after
  scan shift, before the first pixel request, because their contents are
  then unknown. They hold through any reset.
* After a core reset, write the configuration registers again if their
  reset values are not wanted, start requests at the 3rd core edge after
  the pin rises, and count lines in flight at the reset as lost.


=========================
5 Latency and throughput
=========================

A request sampled at rising edge n of ``clk_core`` is answered at the
return path's edge n+12, for every request. The luma and blend neighbours
are built around this constant. The limit is 16 core cycles, and the
4 cycles between are kept as a reserve for the layout.

On cosited surfaces the block peaks at 4 pixels a cycle, less the one
store bubble in 32. Centered siting halves the rate in each direction in
which it applies, because two neighbouring pixels then need 5 columns, or
5 rows, and the tag unit must send them in separate requests. A surface
centered in both directions therefore runs at about a quarter of the
cosited rate. Sign-off judges the cosited 8K workload only. The rates are
derived in the Chroma sampler specification, section 12.


========
6 Scan
========

The block has 16 scan chains of at most 800 flip-flops, from
``scan_in[i]`` on the west edge to ``scan_out[i]`` on the east edge.
Chains 0 and 1 run on ``clk_fill`` and chains 2 to 15 on ``clk_core``.
``scan_en`` is static in each mode and holds every macro's chip enable low
during shift. The macro enable registers are themselves in the chains, so
the texel store and the tables can be written when ``scan_en`` falls, and
their contents are unknown after shift. Both resets must be applied after
shift, and the tables and the store loaded again (Chroma sampler
interface, section 8). The order of the flip-flops in each chain is
written by the layout flow to ``build/layout/scan_order.txt``.
