# ----------------------------------------------------------------------
# settings.tcl  layout settings of the two-lane sampler, by stage
# ----------------------------------------------------------------------

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Design, kit and folders ----------------------------------------------

set design        chroma_sampler_2lane
set platform_dir  [setting PLATFORM_DIR   $::env(FLOW_HOME)/platforms/asap7]
set netlist       [setting LAYOUT_NETLIST build/2lane/synth/chroma_sampler_2lane.v]
set synth_area    [setting LAYOUT_AREA    build/2lane/synth/area.txt]
set func_sdc      [setting LAYOUT_SDC     constraints/func.sdc]
set kit_dir       [setting KIT_DIR        build/2lane/kit]
set layout_dir    [setting LAYOUT_DIR     build/2lane/layout]
set threads       [setting THREADS        4]
set route_threads [setting ROUTE_THREADS  8]

# commands and options of the router's own, from the tool settings
set router_setup     [setting ROUTER_SETUP     {}]
set router_hold_args [setting ROUTER_HOLD_ARGS {}]
set router_setup_args [setting ROUTER_SETUP_ARGS {}]

set tech_lef      $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_flavours   {R L SL}
set texel_master  fakeram_256x64
set coeff_master  fakeram7_256x32
set macro_masters [list $texel_master $coeff_master]
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
# delay cells, for hold repair alone
set hold_cells    {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Floorplan ------------------------------------------------------------

# The first synthesis (4,235.8 um2) sets the outline by the row rule:
# 380 rows give 46.0 % on a 2:1 die. um, west to east by south to
# north.
set die_width              213.84
set die_height             106.92
set width_over_height      2.0
set core_rows              380
set core_margin            2.16
set row_height             0.270

# utilisation = standard-cell area / (core area - macro area), in
# percent; a netlist outside the tolerance stops the floorplan
set target_utilisation     0.46
set utilisation_tolerance  2.0
set site_width             0.054
set macro_halo             1.0
set macro_count            19
# macro pins sit on M4 tracks of this pitch
set macro_track_step       0.048
# Each channel holds its bank's registers and its staging word in 4 um
# of rows between the halos.
set channel_width          6.0
# The fill FIFO, its read mux and the request decode take a full-height
# strip of rows west of the store. um from the core's west edge.
set store_setback          12.0
# Macros that stand back to back keep this gap: their M1 to M4
# obstructions count as wide metal, which needs 0.072 um of spacing.
set macro_gap              0.108
set store_rows             {north south}
set pairs_per_row          4

# Pin edges face the channel of each pair. The vertical table faces a
# channel of its own at the store's east end, and the lane tables face
# their lanes' logic, lane 0's back to back with the vertical table.
set macro_orientation(lo)       MY
set macro_orientation(hi)       R0
set macro_orientation(vertical) R0
set macro_orientation(lane0)    MY
set macro_orientation(lane1)    MY

# Pins -----------------------------------------------------------------

# M6 crosses the macros, which block M1 to M4 at the west edge
set pin_layer           M6
set pin_edge_keepout    3.0
set clock_pin_reach     5.0

# Tap cells ------------------------------------------------------------

set tap_master          TAPCELL_ASAP7_75t_R
set tap_distance        25

# Power grid -----------------------------------------------------------

set supply_power        VDD
set supply_ground       VSS
# The bump plan of the integration notes sets its phase for this die:
# 16 um pads in eight columns at x = 21 + 25 k um and four rows at
# y = 17.905 + 25 k um, VDD where both indices are odd and VSS where
# both are even, so each rail has four columns and two rows 50 um apart
# and VDD takes the east column and the top row. M8 and M9 carry no
# signals and take straps just under the 0.5 um at which their spacing
# rises to 0.5 um, alternating VDD and VSS. The pair pitch of 1.111 um
# puts 45 pairs in 49.995 um, and the offsets put a strap of each rail
# within 0.009 um of every pad row and column of its rail. The rows lie
# off the whole micrometre so that M8 keeps the first pass's offset,
# because the grid extends each M7 strap to the last M8 strap of its
# rail and a new M8 offset would move the M7 strap ends, which the
# signal routing sees. M5 to M7 keep the four-lane straps.
#                       layer width  spacing pitch  offset
set grid_straps {
                        M5    0.120  0.072   2.700  1.200
                        M6    0.288  0.096   5.400  1.500
                        M7    0.544  0.160   2.700  1.350
                        M8    0.496  0.059   1.111  0.194
                        M9    0.496  0.059   1.111  1.073
}
# The bands below were first drawn for the centred bump plan and kept
# with the plan above. At the 1.2 GHz grade's power the drop of both
# rails reached 1.01 %, with the worst VDD pin in the south-west corner
# farthest from its pads and the worst VSS pin at the north-east
# coefficient macros. The south texel row's M6 band therefore serves VDD
# and the coefficient band's M7 straps serve VSS, each in its old place,
# and VDD takes M7 straps over the west strip and the western texel
# macros. Clock cells at the row ends of the first two channels and of
# the east lay 1 to 2 um from their rail's nearest M5 strap, so their
# current ran along the M1 and M2 rails; one M5 strap a rail is added
# there. The north texel row keeps its VSS straps on M6, and one VDD
# strap on M6 at y = 102.98 um feeds the top rows from M7. Each line
# gives a lattice as above and the band, in um, that holds the centres
# of its straps.
#                       layer width  pitch  offset net  from     to
set band_straps {
                        M6    0.288  5.400  4.200  VDD    2.16   44.16
                        M6    0.288  5.400  4.200  VSS   62.74  104.74
                        M7    0.288  2.700  3.052  VSS  170.00  198.00
                        M6    0.288  5.400  3.620  VDD  102.50  103.50
                        M5    0.120  2.700  2.646  VDD   34.00   35.00
                        M5    0.120  2.700  2.646  VDD   72.00   72.60
                        M5    0.120  2.700  2.190  VSS   71.70   72.00
                        M5    0.120  2.700  2.646  VSS  196.00  197.00
                        M7    0.288  2.700  3.052  VDD    2.16   70.00
}
set supply_pin_layer    M9
# supply at the power corner (TT), for the drop analysis
set supply_volts        0.70
# The DRC deck wants more cut spacing above M6 than the technology LEF
# states (0.045 um on V6), and the sign-off command's notes on grids
# above M6 give 0.114 um for V8, so the cuts above M6 take these pitches.
set cut_pitch(M6_M7)    0.078
set cut_pitch(M7_M8)    0.078
set cut_pitch(M8_M9)    0.114
# Vias from the M5 straps to the macros' M4 bars: 2 x 2 V4 cuts at the
# deck's 0.034 um spacing, with M4 enclosing them by 0.011 um along the
# bar and M5 by 0.011 um along the strap. um.
set bar_via {
                        name             VIA45_BAR_2x2
                        rows             2
                        columns          2
                        cut              {0.024 0.024}
                        spacing          {0.034 0.034}
                        bottom_enclosure {0.011 0.000}
                        top_enclosure    {0.019 0.011}
}

# Extraction -----------------------------------------------------------

# ohm per cut, from the platform's RC settings. The technology LEF gives
# the cuts none, and sign-off extracts with these.
set via_resistance {
                        V1 17.2  V2 17.2  V3 17.2  V4 11.8  V5 11.8
                        V6  8.2  V7  8.2  V8  6.3  V9  6.3
}

# Routing layers -------------------------------------------------------

set signal_layers       M2-M7
set clock_layers        M4-M7
# Share of each layer's tracks that global routing holds back for the
# detailed router. M2 to M4 carry the pin access and the grid's via
# stacks; M5 to M7 cross the macros with the straps as their only
# obstacles.
set routing_adjustment {
                        M2-M4  0.25
                        M5-M7  0.15
}

# Scan -----------------------------------------------------------------

set scan_swap {
                        DFFHQNx1_ASAP7_75t_R   SDFHx1_ASAP7_75t_R
                        DFFHQNx2_ASAP7_75t_R   SDFHx2_ASAP7_75t_R
                        DFFHQNx3_ASAP7_75t_R   SDFHx3_ASAP7_75t_R
                        DFFHQNx1_ASAP7_75t_L   SDFHx1_ASAP7_75t_L
                        DFFHQNx2_ASAP7_75t_L   SDFHx2_ASAP7_75t_L
                        DFFHQNx3_ASAP7_75t_L   SDFHx3_ASAP7_75t_L
                        DFFHQNx1_ASAP7_75t_SL  SDFHx1_ASAP7_75t_SL
                        DFFHQNx2_ASAP7_75t_SL  SDFHx2_ASAP7_75t_SL
                        DFFHQNx3_ASAP7_75t_SL  SDFHx3_ASAP7_75t_SL
}
set scan_chains         16
set scan_max_length     800
set scan_fill_chains    2
set scan_enable_port    scan_en
set scan_fill_clock     clk_fill
set scan_core_clock     clk_core
set scan_clocks         [list $scan_core_clock $scan_fill_clock]
set scan_async_ports    {rst_core_n rst_fill_n}
set scan_column_width   10.0
# Once the tree is built, each chain is walked again leaf by leaf. In
# the first pass the links between two leaves read down to -20.8 ps of
# hold slack at FF before repair, and those inside one leaf 10.4 ps or
# more, so the chains as stitched by location took 2,156 hold cells.
set scan_reorder_by_leaf 1

# Placement ------------------------------------------------------------

# The scan netlist fills the rows outside the channels to about 0.63 on
# average; 0.68 leaves the placer room to spread where the filters
# crowd.
set place_density       0.68
# The channels hold their staging words as well as their banks'
# registers, about two thirds of their rows, and the placer's repair
# may size those up.
set channel_max_density 70
# Each bank's registers and staging word are held to its channel while
# placed; the staging word drives the macros' write pins directly.
set channel_units       {u_texel_store u_fill_stager}
# The timing-driven passes keep the buffering and sizing of their later
# repair, at overflow 0.18, which adds about 190 um2 (4.7 %).
set place_keep_resize   0.2
# These limits, percent, share the cells between the band and the
# regions around it while they are spread. Unbounded, the band is
# placed at 69.6 % and grows past its budget with the repairs, while
# the east keeps room. The placer's repair takes a buffer only where one
# fits on rows outside every placement blockage, these partial ones
# included, so limits over every row leave it none (no buffer found).
# The band's limit therefore leaves its east 15 um free, beside the east
# region. The west strip grows by about 4 points after placement (hold
# cells of the fill FIFO's shift links, the fill clock's tree) and the
# north-east by about 3 (the vertical table's lead and read copies), so
# both are held lower than the others.
#                       region       limit
set region_limits {
                        west_strip   66
                        middle_band  73
                        north_east   66
                        south_east   67
}
set region_limit_east_gap(middle_band) 15
set place_seed          1
# The placer's repair took CKINVDCx16, an RVT clock inverter of
# 0.44 um2, as a data inverter 515 times (225 um2).
set placement_dont_use  {BUF*_ASAP7_75t_R INV*_ASAP7_75t_R CKINVDC*}
# The macros are timed here with the lead that the tree gives them
# later, so that the repairs see each read half at its own length.
set place_macro_lead    1
# The coefficient macros' inputs are held to 60 ps of slew. An INVx1 on
# 15 to 20 fF of a vertical table's write data took 88 to 108 ps of its
# write half, which the lead could then not share with the read half.
set macro_driver_slew   {fakeram7_256x32 60}
# The placed design is repaired to 0 ps at SS, with SLVT first and then
# the cells of the failing paths alone.
set place_setup_margin  0

# Density budget of each region at the final layout, percent of its
# rows, spares included, from the unit areas of the first synthesis
# and the fifth that the layout adds. The north-east and south-east
# are cut at equal rows.
set region_names                  {west_strip channels middle_band north_east south_east}
set planned_density(west_strip)   70
set planned_density(channels)     70
set planned_density(middle_band)  70
set planned_density(north_east)   70
set planned_density(south_east)   70

# units whose worst path into each register group is reported
set data_path_units     {u_texel_store|u_gather_crossbar|u_vertical_filter|u_horizontal_filter|u_color_matrix}

# Spare cells ----------------------------------------------------------

# Clusters of LVT spares, on a grid over the west strip, the middle
# band and the east. Each region takes as many columns as the step fits
# into its width, and the rows below: one column of five in the strip,
# one row along the band, three rows in each half of the east.
set spare_grid_step         20.0
#                           region       letter
set spare_regions {
                            west_strip   w
                            middle_band  b
                            north_east   n
                            south_east   s
}
set spare_rows(west_strip)  5
set spare_rows(middle_band) 1
set spare_rows(north_east)  3
set spare_rows(south_east)  3
# um, Manhattan, from a register of the strip, the band or the east to
# the centre of the nearest cluster. The far corner of a band cell lies
# 19.2 um from its grid point, and a cluster's cells pack within about
# 1 um of that point.
set spare_reach_limit       22.0
# Every input of a cluster is tied to its TIELO. The gates are placed
# after legalisation, the flip-flops only after the clock tree.
#                           master                  count  kind
set spare_gates {
                            NAND2x1_ASAP7_75t_L     2      nand2
                            NOR2x1_ASAP7_75t_L      2      nor2
                            AOI22xp5_ASAP7_75t_L    1      aoi22
                            OAI22xp5_ASAP7_75t_L    1      oai22
                            XOR2xp5_ASAP7_75t_L     1      xor2
                            INVx2_ASAP7_75t_L       2      inv
                            BUFx4f_ASAP7_75t_L      1      buf
                            TIELOx1_ASAP7_75t_L     1      tielo
                            TIEHIx1_ASAP7_75t_L     1      tiehi
}
set spare_flops {
                            SDFHx1_ASAP7_75t_L      2      sdfh
}
# A texel channel holds its bank's registers, 42 um along the macro
# edge, and its die-edge end lies some 50 um from the band's clusters.
# Each channel takes a small set there, in the room that its budget
# leaves, and no flip-flop.
set spare_channel_gates {
                            INVx2_ASAP7_75t_L       1      inv
                            BUFx4f_ASAP7_75t_L      1      buf
                            TIELOx1_ASAP7_75t_L     1      tielo
}
# um inside the die-edge end of a channel for its set
set spare_channel_inset     1.5
# Record of the spares that a metal-only ECO has used, one line each:
# instance, use and every pin as pin=net. Without it no spare is used.
set spare_use_record        [setting SPARE_USE_RECORD ""]

# Clock tree -----------------------------------------------------------

set clock_wire_layer     M5
set clock_buffers        {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer    BUFx12_ASAP7_75t_L
# the next size, for clock nets that the ECO finds over the slew aim,
# and one more that only the ECO takes on a routed net
set clock_buffer_largest BUFx16f_ASAP7_75t_L
set clock_buffer_routed  BUFx24_ASAP7_75t_L
set macro_clock_inverter INVx4_ASAP7_75t_L
# Inverter sizes of the library. Each macro's inverter takes the
# smallest one whose output slew at SS, for an input at the slew aim,
# is within this many ps at the macro pin (25 fF there gives INVx11).
set inverter_sizes       {1 2 3 4 5 6 8 11 13}
set macro_clock_inverter_slew 45
# ps; the sign-off bar of 60 ps is at TT. The tree is built to it at SS
# with room for what routed wires add.
set clock_max_slew       60
set clock_slew_aim       50
# aim of the tree nets before routing, at the placement estimate
set clock_slew_tree_aim  40
# um from its driver beyond which a load of a gated tree's branch net
# takes a driver of its own. The routed wires of such nets read up to
# 14 ps over the estimate, and sign-off's extraction about 7 ps over the
# flow's.
set clock_tree_split_reach 30.0
# A gated tree's first net is split too, its far loads east and west of
# the driver on siblings beside it (DR89).
set clock_tree_split_first_nets 1
set clock_max_skew       40
# ps from the clock's mean arrival at the slow corner: 5 % of the core
# period, 47 ps at 952 ps
set port_register_window [expr {int(floor(0.05 * [setting CORE_PERIOD_PS 952]))}]
# ps by which every macro's clock pin leads the mean arrival of its own
# read registers at the slow corner, the part of it that the tree
# builds as skew (none here, so the tree balances the macro pins with
# the registers), and the most buffers that a macro's inverter may then
# move up
set macro_clock_lead     40
# The vertical tables' reads add a rotation select and a fan-out to
# eight copies of each tap, so they aim 15 ps further. A macro short of
# its aim after the walk may take one of these buffers on a net above.
set macro_clock_lead_vertical 55
# ps of setup slack at SS that each half of every macro keeps after
# routing, and the allowance over it that a lead is chosen with at the
# placement estimate, since routed halves move by several ps (one read
# half moved 6.6 ps in a trial). The write floor of the vertical tables
# is an aim that ranks after both; the other macros' write floor only
# names their entry.
set macro_half_floor           20
set macro_half_allowance       5
set macro_write_floor          10
set macro_write_floor_vertical 60
# ps under the slew aim that a lead trial or a write register trial
# keeps at the estimate. Routed nets read 5 to 14 ps over it, which the
# ECO's slew repair takes; in the four-lane block a tap held to the
# tree's own aim of 40 ps found no lead for a vertical table.
set lead_slew_room             3
# write registers of a macro, worst first, that may move up their
# clock chains; in the four-lane block more than one took a vertical
# table's write half far past what its lead could share with the read
# half
set write_register_turns       1
# The macro's other write registers on the same clock net move with the
# worst one: a vertical table's 32 data registers sit on one gated leaf,
# and one of them alone leaves the write half to its neighbours.
set write_register_groups      1
# ps of hold slack at FF at the macro pins after a clock cell change;
# the registers below a changed cell are repaired for hold in the same
# round and held to the ECO's hold floor
set macro_hold_floor           5
# um from its select gate beyond which a held copy of a vertical
# table's read data is placed beside the gate
set select_reach               15.0
# The vertical table stands at the store's east end, 40 um or more from
# the tree's level-two drivers, so its lead may tap three nets above its
# inverter, with a buffer of up to BUFx12f beside the tap or halfway.
set macro_lead_buffers   {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set lead_tap_levels      3
set lead_screen_near_tap 1
# A vertical table still short after its lead may take a second lead
# buffer in front of the first, on a net higher up.
set lead_chain_vertical  1
# ps that the vertical table's read half gains in the setup repairs after
# the tree (34 and 41 ps in trials l1 and g1, the write half 8 and 6 ps),
# so that the lead balances the halves as they end.
set macro_read_gain_vertical 35
set macro_clock_skew     0
set macro_clock_steps    3

# Timing repair --------------------------------------------------------

# ps; hold is held at SS and FF, setup at SS. About 1,800 shift paths
# end within 10 ps of their hold bar at FF, so hold is repaired with
# room for the routed wires, which the routed database then checks.
# Setup on global routes is repaired to 15 ps, so that the routed paths
# start the ECO near its margin.
set setup_margin         15
set hold_margin          8
# The SI pins of links inside one clock leaf are repaired to the goal
# of 5 ps at FF plus 0.8 ps, the largest drift from the flow's extracted
# reading to sign-off's of such a link within 12 ps of its bar, and
# 0.7 ps for the rerouting of the ECO's touched nets. Links between two
# leaves drift up to 5.3 ps and keep the margin of the other ends.
set scan_input_hold_margin 6.5
# After the clock tree the repair aims at zero, and the swaps and the
# repair on global routes give the margin. The repair's own sizing of
# every cell grew the area with the margin it was given and took the
# four-lane block's band and east over their budgets.
set cts_setup_margin     0

# Cells on paths under the setup margin take SLVT before the repair
# sizes or buffers them, so that the grade's timing costs the regions
# no area. The SLVT share stays under this cap, percent of cells; the
# limit is 32 %.
set swap_rounds          4
set slvt_cap             30

# Finishing ------------------------------------------------------------

# each VT's own fillers, so that a gap takes the implant of its
# neighbours
set fill_cells {
                        FILLER_ASAP7_75t_R   FILLERxp5_ASAP7_75t_R
                        FILLER_ASAP7_75t_L   FILLERxp5_ASAP7_75t_L
                        FILLER_ASAP7_75t_SL  FILLERxp5_ASAP7_75t_SL
}

# ECO ------------------------------------------------------------------

# ps on extracted wires, with the cut resistances of sign-off's own
# extraction. The setup margin is the goal of 20 ps at SS plus the
# 2.6 ps by which the path report on sign-off's parasitics read a trial
# four-lane layout's worst macro read half below the flow (19.7 against
# 22.3 ps). Hold is repaired to the margin and must then stand at the
# floor or above at SS and FF. The margin is the goal of 5 ps plus the
# drift of the ends within 10 ps of their bar from the flow's extraction
# to sign-off's, and the 1.4 ps that the rerouting of the touched nets
# took back in the last round. The drift was 5.3 ps on run 039's first
# closed layout and 0.9 and 4.1 ps on two layouts of the 1.2 GHz grade,
# where a gather crossbar scan link read 2.6 ps faster at sign-off and
# its capture, behind a gated tree's first net, 1.5 ps later. The floor
# stays under the scan inputs' own margin.
set eco_setup_margin     23
set eco_hold_margin      12
set eco_hold_floor       6
set eco_rounds           3
# Sign-off's extraction read the four-lane block's worst clock tree pin
# 7.3 ps over the flow's own (51.7 against 44.4 ps at SS), so the ECO
# holds every tree net to the 50 ps aim less that gap.
set eco_clock_slew_aim   42.5
# Sign-off read a hold cell's output 21 ps over the flow (325.3 against
# 304.2 ps at SS, HB1xp67 on a 13 fF net), over the library's 320 ps,
# so the ECO holds data pins to 295 ps.
set eco_data_slew_limit  295
# LVT and RVT cells on paths under this margin at SS take SLVT, ps,
# before each round of the ECO; the leakage recovery takes back those
# that the paths do not need.
set eco_swap_margin      25
# SLVT cells whose pins keep this much setup slack over the margin are
# tried in LVT after the last repair, in batches of this many cells
set leakage_slack_room     5
set leakage_batch          1500
set leakage_smallest_batch 12
# A region over its budget less this room, in points, gives area back
# from cells whose output keeps this setup slack, ps. No setup repair
# follows the recovery once it comes after the hold repair, and in a
# trial with 20 ps the routed paths through its cells ended 17 ps under
# the estimate that it judged them at (+3.1 ps at SS), so the margin is
# the ECO's setup margin plus that drift.
set region_recovery_room   0.1
set region_recovery_margin 40
# ps of setup slack that one size-down may cost its output after the
# hold repair. AO221x2 to x1 on a 19 fF net cost 64 ps there, and such
# cells took the routed paths of a trial ECO 20 ps under the estimate.
set region_recovery_step   10
# A region over its budget, or hold under the floor, is kept as a figure
# of the stage, which then completes, so that the views, sign-off and
# the own checks show the miss. Routing, rule, slew and load misses
# still fail the stage.
set eco_record_misses          1
# The ECO routes the nets of every resized tree cell again. In trials
# that took a trunk net about 10 ps over its finishing route, with its
# driver at the largest size, and stopped four of six runs on one clock
# pin at 50.6 to 53.2 ps. A clock pin between the tree's aim of 50 ps
# and the sign-off bar of 60 ps is kept as a figure for the clock tree
# check, as a region miss is. Every other slew or load miss fails.
set eco_record_tree_misses     1
# The hold cells of each round go mostly into the west strip's shift
# paths, so the round's excess is judged and given back after its hold
# repair, and a size-down that takes a pin's hold under the repair
# margin is undone.
set region_recovery_after_hold 1
# Each batch of the leakage recovery is judged on every endpoint's setup
# at SS and hold at SS and FF against its slack before the batch, since
# the failing paths alone miss the side loads. On the finished layout
# they let the hold at FF that was already under the floor fall from
# 3.6 to 3.5 ps.
set leakage_endpoint_check     1

# Trials ---------------------------------------------------------------

# A trial layout or drop analysis may read settings of its own after
# these, from the file that LAYOUT_TRIAL names; builds of record leave
# it unset.
if {[setting LAYOUT_TRIAL {}] ne ""} {
    source $::env(LAYOUT_TRIAL)
}
