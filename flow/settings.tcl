# ----------------------------------------------------------------------
# settings.tcl  layout settings of the chroma sampler, by stage
# ----------------------------------------------------------------------

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Design, kit and folders ----------------------------------------------

set design        chroma_sampler
set platform_dir  [setting PLATFORM_DIR   $::env(FLOW_HOME)/platforms/asap7]
set netlist       [setting LAYOUT_NETLIST build/synth/chroma_sampler.v]
set synth_area    [setting LAYOUT_AREA    build/synth/area.txt]
set func_sdc      [setting LAYOUT_SDC     constraints/func.sdc]
set kit_dir       [setting KIT_DIR        build/kit]
set layout_dir    [setting LAYOUT_DIR     build/layout]
set threads       [setting THREADS        4]

set tech_lef      $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_flavours   {R L SL}
set texel_master  fakeram_256x64
set coeff_master  fakeram7_256x32
set macro_masters [list $texel_master $coeff_master]
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Floorplan ------------------------------------------------------------

# utilisation = standard-cell area / (core area - macro area)
set target_utilisation     0.46
set utilisation_tolerance  2.0
set width_over_height      2.0
set core_margin            2.16
set row_height             0.270
set site_width             0.054
set macro_halo             1.0
set macro_count            19
# macro pins sit on M4 tracks of this pitch
set macro_track_step       0.048
set channel_width          8.0
set store_rows             {north south}
set pairs_per_row          4

# pin edges face the channel of each pair and the lane logic
set macro_orientation(lo)       MY
set macro_orientation(hi)       R0
set macro_orientation(vertical) MY
set macro_orientation(lane)     R0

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
# The macros draw about 80 mW and the logic 40 to 60 mW on 0.02 mm2, so
# the straps are dense on every layer: M5 at half the stock pitch, and
# M8 and M9, which carry no signals, nearly solid.
#                       layer width  spacing pitch  offset
set grid_straps {
                        M5    0.120  0.072   2.700  1.200
                        M6    0.288  0.096   5.400  1.500
                        M7    0.288  0.160   5.400  2.700
                        M8    1.600  1.000   5.400  1.350
                        M9    1.600  1.000   5.400  1.350
}
set supply_pin_layer    M9
# via arrays at the default spacing break the cut rules above M6
set cut_pitch(M6_M7)    0.078
set cut_pitch(M7_M8)    0.078
set cut_pitch(M8_M9)    0.114

# Routing layers -------------------------------------------------------

set signal_layers       M2-M7
set clock_layers        M4-M7
set routing_adjustment  0.25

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

# Placement ------------------------------------------------------------

# The rows left free by the channel limits hold the scan netlist at
# about 0.73, so no lower target can be met.
set place_density       0.76
set channel_max_density 30
set place_seed          1

# planned density of each region, percent
set planned_density(channels)     20
set planned_density(middle_band)  48
set planned_density(east)         51

# units whose worst path into each register group is reported
set data_path_units     {u_texel_store|u_gather_crossbar|u_vertical_filter|u_horizontal_filter|u_color_matrix}
