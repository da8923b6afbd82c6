# ----------------------------------------------------------------------
# floorplan.tcl  die, macros, pins and taps of the two-lane sampler
# ----------------------------------------------------------------------

source flow/common.tcl

read_libraries slow
read_verilog $netlist
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc grid_up {value step origin} {
    return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

proc grid_down {value step origin} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# Macros by query ------------------------------------------------------

set netlist_area 0.0
set macro_area   0.0
array set texel {}
array set coeff {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [string map {\\ {}} [$inst getName]]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$master isBlock]} {
        set netlist_area [expr {$netlist_area + $area}]
        continue
    }
    set macro_area [expr {$macro_area + $area}]
    switch -- [$master getName] {
        fakeram_256x64 {
            if {![regexp {u_texel_store[./]g_bank\[([0-7])\][./]u_(lo|hi)[./]u_ram$} $name -> bank half]} {
                fail "texel macro $name is not one of the store's bank halves"
            }
            set texel($bank,$half) $inst
        }
        fakeram7_256x32 {
            if {[regexp {u_coefficient_store[./]g_pair\[0\][./]u_vertical[./]u_ram$} $name]} {
                set coeff(vertical) $inst
            } elseif {[regexp {u_coefficient_store[./]g_lane\[([01])\][./]u_horizontal[./]u_ram$} $name -> lane]} {
                set coeff(lane$lane) $inst
            } else {
                fail "coefficient macro $name is not the vertical or a horizontal table"
            }
        }
        default {
            fail "macro $name of [$master getName] is not in the design's macro set"
        }
    }
}
if {[array size texel] != 16 || [array size coeff] != 3} {
    fail "found [array size texel] texel and [array size coeff] coefficient macros, expected 16 and 3"
}

# Cell area of the netlist ---------------------------------------------

set file [open $synth_area]
set found [regexp -line {^std_cell_area_um2\s+([0-9.]+)} [read $file] -> cell_area]
close $file
if {!$found} {
    fail "$synth_area gives no std_cell_area_um2"
}
if {abs($cell_area - $netlist_area) > 0.005 * $cell_area} {
    fail [format "synthesis reports %.1f um2 of cells, the netlist holds %.1f" $cell_area $netlist_area]
}

# The outline was fixed at RTL freeze and is what the texture unit
# reserves, so it is set, not derived. A netlist that no longer fits it
# at the target utilisation stops here.
set core_height [expr {$core_rows * $row_height}]
set core_width  [expr {$die_width - 2.0 * $core_margin}]
if {abs($die_height - ($core_height + 2.0 * $core_margin)) > 1e-6 || abs($die_width - 2.0 * $die_height) > 1e-6} {
    fail "the outline $die_width x $die_height um does not hold $core_rows rows with 2:1 sides"
}
set core_lx     $core_margin
set core_ly     $core_margin
set core_ux     [expr {$core_lx + $core_width}]
set core_uy     [expr {$core_ly + $core_height}]
set utilisation [expr {$cell_area / ($core_width * $core_height - $macro_area)}]

puts [format "standard cells   %10.1f um2" $cell_area]
puts [format "macros           %10.1f um2" $macro_area]
puts [format "die              %6.2f x %6.2f um" $die_width $die_height]
puts [format "core             %6.2f x %6.2f um, %d rows" $core_width $core_height $core_rows]
puts [format "utilisation      %6.1f %%" [expr {100.0 * $utilisation}]]
if {abs(100.0 * ($utilisation - $target_utilisation)) > $utilisation_tolerance} {
    fail [format "utilisation %.1f %% on the fixed outline, target %.0f +- %.1f %%" \
        [expr {100.0 * $utilisation}] [expr {100.0 * $target_utilisation}] $utilisation_tolerance]
}

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy] \
    -site      asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Texel store ----------------------------------------------------------

# Each bank is a pair: lo turned MY and hi at R0, so that both pin edges
# face the channel between them. Row banks 0 and 1 fill the north row,
# 2 and 3 the south row, west to east in bank order, set back from the
# west edge by the strip of the fill FIFO and the decode.
set texel_width   [um [[$texel(0,lo) getMaster] getWidth]]
set texel_height  [um [[$texel(0,lo) getMaster] getHeight]]
set coeff_width   [um [[$coeff(vertical) getMaster] getWidth]]
set coeff_height  [um [[$coeff(vertical) getMaster] getHeight]]

set north_y [grid_down [expr {$core_uy - $texel_height}] $macro_track_step 0.0]
set south_y $core_ly
set store_west [grid_up [expr {$core_lx + $store_setback}] $site_width $core_lx]

proc put_macro {inst x y orient} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

set macro_plan {}
foreach row $store_rows {
    set y [expr {$row eq "north" ? $north_y : $south_y}]
    set x $store_west
    for {set pair 0} {$pair < $pairs_per_row} {incr pair} {
        set bank [expr {($row eq "north" ? 0 : 4) + $pair}]
        set lo_x $x
        set hi_x [grid_up [expr {$lo_x + $texel_width + $channel_width}] $site_width $core_lx]
        put_macro $texel($bank,lo) $lo_x $y $macro_orientation(lo)
        put_macro $texel($bank,hi) $hi_x $y $macro_orientation(hi)
        lappend macro_plan $texel($bank,lo) $texel($bank,hi)
        set x [grid_up [expr {$hi_x + $texel_width + $macro_gap}] $site_width $core_lx]
    }
}
set store_east [expr {$hi_x + $texel_width}]

# Coefficient store ----------------------------------------------------

# The vertical table closes the north row across a channel of its own,
# into which its pins face. Lane 0's table stands back to back with it
# and faces the north-east; lane 1's closes the south row back to back
# with the store and faces the south-east. The free rows of each half
# of the east then lie in one piece east of its tables.
set vertical_x [grid_up [expr {$store_east + $channel_width}] $site_width $core_lx]
set lane0_x    [grid_up [expr {$vertical_x + $coeff_width + $macro_gap}] $site_width $core_lx]
set lane1_x    [grid_up [expr {$store_east + $macro_gap}] $site_width $core_lx]
set coeff_north_y [grid_down [expr {$core_uy - $coeff_height}] $macro_track_step 0.0]
put_macro $coeff(vertical) $vertical_x $coeff_north_y $macro_orientation(vertical)
put_macro $coeff(lane0)    $lane0_x    $coeff_north_y $macro_orientation(lane0)
put_macro $coeff(lane1)    $lane1_x    $south_y       $macro_orientation(lane1)
lappend macro_plan $coeff(vertical) $coeff(lane0) $coeff(lane1)
set east_x [expr {max($lane0_x, $lane1_x) + $coeff_width}]

check_macros

# Pins -----------------------------------------------------------------

# West edge, south to north: fill port, clk_fill at the middle, then
# clk_core and the request port. East edge: lane 0 north of res_valid,
# lane 1 south. Each scan_in and scan_out sits at the height of the
# band of flops that its chain is stitched through.
proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

set west_south [concat clk_fill rst_fill_n fill_valid fill_ready [bus fill_addr 11] [bus fill_data 128]]
set west_north [concat clk_core rst_core_n req_valid [bus req_data 96] $scan_enable_port]
set east_north [concat res_valid [bus res_data 32]]
set east_south [lrange [bus res_data 64] 32 end]

set pin_low   $pin_edge_keepout
set pin_high  [expr {$die_height - $pin_edge_keepout}]
set pin_mid   [expr {$die_height / 2.0}]
set band      [expr {($pin_high - $pin_low) / ($scan_chains - $scan_fill_chains)}]

# scan ports by wanted height; the fill chains start beside the fill port
set scan_west {}
set scan_east {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain < $scan_fill_chains} {
        set y [expr {$pin_mid - 6.0 * ($chain + 1)}]
    } else {
        set y [expr {$pin_low + ($chain - $scan_fill_chains + 0.5) * $band}]
    }
    lappend scan_west "scan_in\[$chain\]" $y
    lappend scan_east "scan_out\[$chain\]" $y
}

set m6_pitch  0.064
set m6_offset 0.016
set placed_tracks {}

proc pin_at {name x y} {
    set track [expr {round(($y - $::m6_offset) / $::m6_pitch)}]
    while {[lsearch -exact $::placed_tracks $track] >= 0} {
        incr track
    }
    lappend ::placed_tracks $track
    place_pin -pin_name $name -layer $::pin_layer \
        -location [list $x [expr {$::m6_offset + $track * $::m6_pitch}]] -force_to_die_boundary
}

# Spread the names from the middle outwards, the scan ports taking the
# gaps nearest their wanted height.
proc spread_pins {names x from to scan} {
    set step [expr {($to - $from) / [llength $names]}]
    set i 0
    foreach name $names {
        pin_at $name $x [expr {$from + ($i + 0.5) * $step}]
        incr i
    }
    foreach {name y} $scan {
        if {$y < min($from, $to) || $y > max($from, $to)} {
            continue
        }
        set gap [expr {floor(($y - $from) / $step)}]
        pin_at $name $x [expr {$from + ($gap + 1.0) * $step}]
    }
}

spread_pins $west_north 0.0         $pin_mid $pin_high $scan_west
spread_pins $west_south 0.0         $pin_mid $pin_low  $scan_west
spread_pins $east_north $die_width  $pin_mid $pin_high $scan_east
spread_pins $east_south $die_width  $pin_mid $pin_low  $scan_east

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    fail "ports left without a pin: [lrange $unplaced 0 9]"
}

# Tap cells ------------------------------------------------------------

tapcell \
    -distance        $tap_distance \
    -tapcell_master  $tap_master \
    -endcap_master   $tap_master \
    -halo_width_x    $macro_halo \
    -halo_width_y    $macro_halo

# Every row piece needs a tap, the short ones in the channels too.
array set taps_at {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        set box [$inst getBBox]
        lappend taps_at([$box yMin]) [$box xMin]
    }
}
set tap_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    if {[info exists taps_at([$box yMin])]} {
        foreach x $taps_at([$box yMin]) {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set found 1
                break
            }
        }
    }
    if {!$found} {
        incr tap_rows
    }
}
if {$tap_rows > 0} {
    fail "$tap_rows rows have no tap cell"
}

# Floorplan figures ----------------------------------------------------

set report [open $layout_dir/reports/floorplan.txt w]
puts $report [format "%-18s %10.1f um2" standard_cells $cell_area]
puts $report [format "%-18s %10.1f um2" macros $macro_area]
puts $report [format "%-18s %10.2f um" die_width $die_width]
puts $report [format "%-18s %10.2f um" die_height $die_height]
puts $report [format "%-18s %10.2f um" core_width $core_width]
puts $report [format "%-18s %10.2f um" core_height $core_height]
puts $report [format "%-18s %10.1f %%" utilisation [expr {100.0 * $utilisation}]]
puts $report [format "%-18s %10.2f um" store_west $store_west]
puts $report [format "%-18s %10.2f um" store_east $store_east]
puts $report [format "%-18s %10.2f um" east_x $east_x]
foreach {region boxes} [floorplan_regions $block] {
    foreach box $boxes {
        puts $report [format "%-18s %8.3f %8.3f %8.3f %8.3f" $region {*}[lmap value $box {um $value}]]
    }
}
foreach inst $macro_plan {
    set box [$inst getBBox]
    puts $report [format "%-56s %-3s %8.3f %8.3f" [string map {\\ {}} [$inst getName]] \
        [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}
close $report

save_stage 1_floorplan
