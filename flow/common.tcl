# ----------------------------------------------------------------------
# common.tcl  libraries, constraints and checks of every stage
# ----------------------------------------------------------------------

# the level's layout settings; the four-lane block's by default
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
    source $::env(LAYOUT_SETTINGS)
} else {
    source flow/settings.tcl
}
source flow/scan_trace.tcl

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

# Corners --------------------------------------------------------------

# SS 0.63 V 100 C sets up; FF 0.77 V 25 C holds (clock tree onwards)
set corner_libs(slow) {}
set corner_libs(fast) {}
foreach vt $vt_flavours {
    foreach {corner tag} {slow SS fast FF} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            set found [lsort [glob -nocomplain \
                $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_2*.lib*]]
            if {[llength $found] == 0} {
                fail "no $group ${vt}VT $tag library in $platform_dir"
            }
            lappend corner_libs($corner) [lindex $found 0]
        }
    }
}

# Find one file of the run-time macro set; the withdrawn 256x128 macro is never read.
proc kit_file {name} {
    set found [concat [glob -nocomplain $::kit_dir/$name] [glob -nocomplain $::kit_dir/*/$name]]
    if {[llength $found] != 1} {
        fail "expected one $name in $::kit_dir, found [llength $found]"
    }
    return [lindex $found 0]
}

proc read_libraries {corners} {
    read_lef $::tech_lef
    foreach vt $::vt_flavours {
        read_lef $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $::macro_masters {
        read_lef [kit_file $master.lef]
    }
    if {[llength $corners] > 1} {
        # port delays of the functional constraints, by the corner that
        # sign-off reads each side at
        set ::port_corners {setup slow hold fast}
        define_corners {*}$corners
        # The FF views of the RVT XOR and XNOR cells carry a non-unate arc
        # beside the two unate ones of the SS views; the timer drops it and
        # times both unate arcs at every corner.
        suppress_message STA 1122
    }
    foreach corner $corners {
        set libs [concat $::corner_libs($corner) \
            [kit_file $::texel_master.lib] [kit_file $::coeff_master.lib]]
        foreach lib $libs {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $lib
            } else {
                read_liberty $lib
            }
        }
    }
}

# Read the function constraints; any warning fails the stage, since it
# means a name that matches nothing or a line the timer could not take.
proc read_constraints {} {
    tee -variable sdc_log [list read_sdc $::func_sdc]
    set warnings [regexp -all -line {^\[?WARNING|^Warning} $sdc_log]
    if {$warnings > 0} {
        fail "$::func_sdc gave $warnings warnings when read"
    }
    source $::platform_dir/setRC.tcl
    # The platform estimates clock wires at M2's resistance; the trunks
    # run on M5, which has about a third of it.
    set_wire_rc -clock -layer $::clock_wire_layer
    # The clock nets keep to the tree's slew aim, under the sign-off bar.
    set_max_transition $::clock_slew_aim -clock_path [all_clocks]
    # M8 and M9 carry no resistance in the platform, which stops grid analysis
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# Channel of each texel bank, between the pin edges of its lo and hi
# macros, in database units.
proc texel_channels {block} {
    array set half {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::texel_master} {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp {g_bank\[([0-7])\][./]u_(lo|hi)[./]} $name -> bank part]} {
            fail "texel macro $name is not a bank half"
        }
        set half($bank,$part) [$inst getBBox]
    }
    if {[array size half] != 16} {
        fail "found [array size half] texel macros, expected 16"
    }
    set channels {}
    for {set bank 0} {$bank < 8} {incr bank} {
        set west $half($bank,lo)
        set east $half($bank,hi)
        if {[$west xMax] > [$east xMin]} {
            set west $half($bank,hi)
            set east $half($bank,lo)
        }
        lappend channels [list [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
    }
    return $channels
}

# Boxes of the floorplan's regions, from the placed texel macros: the
# bank channels, the middle band between the macro rows west of the
# store's east edge, and the east region beyond it, in database units.
# A level whose regions name a west strip sets its store back from the
# west edge and splits the east between its lanes.
proc floorplan_regions {block} {
    set core [$block getCoreArea]
    set store_east [$core xMin]
    set north_low  [$core yMax]
    set south_high [$core yMin]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::texel_master} {
            continue
        }
        set box [$inst getBBox]
        set store_east [expr {max($store_east, [$box xMax])}]
        if {[$box yMin] > ([$core yMin] + [$core yMax]) / 2} {
            set north_low [expr {min($north_low, [$box yMin])}]
        } else {
            set south_high [expr {max($south_high, [$box yMax])}]
        }
    }
    if {"west_strip" in $::region_names} {
        return [split_regions $block $store_east $north_low $south_high]
    }
    return [list \
        channels    [texel_channels $block] \
        middle_band [list [list [$core xMin] $south_high $store_east $north_low]] \
        east        [list [list $store_east [$core yMin] [$core xMax] [$core yMax]]]]
}

# Regions of a store set back from the west edge: the full-height west
# strip, the channels, the middle band between the store's edges, and
# the east cut between the lanes at the row edge that leaves as much
# row area north as south, since the tables take more of the north.
proc split_regions {block store_east north_low south_high} {
    set core [$block getCoreArea]
    set store_west [$core xMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::texel_master} {
            set store_west [expr {min($store_west, [[$inst getBBox] xMin])}]
        }
    }

    set east_rows {}
    set total 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], $store_east)}]
        if {$width > 0} {
            lappend east_rows [list [$box yMin] [$box yMax] $width]
            set total [expr {$total + double($width) * ([$box yMax] - [$box yMin])}]
        }
    }
    array set by_height {}
    foreach row $east_rows {
        lassign $row low high width
        lappend by_height($low) [list $high $width]
    }
    set boundary [$core yMin]
    set below 0.0
    foreach low [lsort -integer [array names by_height]] {
        if {$below >= $total / 2.0} {
            break
        }
        foreach piece $by_height($low) {
            lassign $piece high width
            set below [expr {$below + double($width) * ($high - $low)}]
            set boundary $high
        }
    }

    return [list \
        west_strip  [list [list [$core xMin] [$core yMin] $store_west [$core yMax]]] \
        channels    [texel_channels $block] \
        middle_band [list [list $store_west $south_high $store_east $north_low]] \
        north_east  [list [list $store_east $boundary [$core xMax] [$core yMax]]] \
        south_east  [list [list $store_east [$core yMin] [$core xMax] $boundary]]]
}

# Role of a macro from its instance name: the lo or hi half of a texel
# bank, a row pair's vertical or a lane's horizontal coefficient table.
proc macro_role {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {u_texel_store[./]g_bank\[[0-7]\][./]u_(lo|hi)[./]u_ram$} $name -> half]} {
        return $half
    }
    if {[regexp {u_coefficient_store[./]g_pair\[[01]\][./]u_vertical[./]u_ram$} $name]} {
        return vertical
    }
    if {[regexp {u_coefficient_store[./]g_lane\[([0-3])\][./]u_horizontal[./]u_ram$} $name -> lane]} {
        return lane$lane
    }
    return unknown
}

# Every macro of the design's set, placed and fixed in its role's
# orientation, inside the core, on the row sites in x and on the M4
# tracks of its pins in y, and at least the macro gap from every other.
proc check_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set site  [expr {round($::site_width * [$block getDbUnitsPerMicron])}]
    set track [expr {round($::macro_track_step * [$block getDbUnitsPerMicron])}]
    set gap   [expr {round($::macro_gap * [$block getDbUnitsPerMicron])}]
    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set name [$inst getName]
        if {[lsearch -exact $::macro_masters [$master getName]] < 0} {
            fail "macro $name is a [$master getName], outside the design's macro set"
        }
        set role [macro_role $name]
        if {$role eq "unknown" || [$inst getOrient] ne $::macro_orientation($role)} {
            fail "macro $name is [$inst getOrient], not as planned for its role ($role)"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "macro $name is not fixed"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "macro $name reaches outside the core"
        }
        if {([$box xMin] - [$core xMin]) % $site != 0 || [$box yMin] % $track != 0} {
            fail "macro $name is off the site grid or off its pin tracks"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] + $gap && [$other_box xMin] < [$box xMax] + $gap \
                && [$box yMin] < [$other_box yMax] + $gap && [$other_box yMin] < [$box yMax] + $gap} {
                fail "macros $name and [$other getName] overlap or stand closer than $::macro_gap um"
            }
        }
        lappend macros $inst
    }
    if {[llength $macros] != $::macro_count} {
        fail "found [llength $macros] macros, planned $::macro_count"
    }
}

# Every supply pin on its own supply net, and each supply one grid.
proc check_supplies {} {
    global_connect
    set floating {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set wanted [expr {$type eq "POWER" ? $::supply_power : $::supply_ground}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $floating] > 0} {
        fail "[llength $floating] supply pins are not on their supply, such as [lindex $floating 0]"
    }
    foreach net [list $::supply_power $::supply_ground] {
        if {[catch {check_power_grid -net $net} message]} {
            fail "supply $net is not one connected grid: $message"
        }
    }
}

# Slew, load and fanout repair. The functional mode holds scan_en by
# case analysis, which hides its buffer tree from the repair, and
# sign-off reads the slews on that tree too; the case is lifted for it.
proc repair_limits {} {
    set port [get_ports $::scan_enable_port]
    unset_case_analysis $port
    repair_design
    set_case_analysis 0 $port
}

# Threshold swaps. LVT and RVT cells on the paths that end under a
# margin at SS take their SLVT twin, worst paths first, while the SLVT
# share stays under its cap. The flavours share footprint and pins, so
# placement and routed wires stay as they are; only the timing and the
# leakage change. The paths are found again after each round, since a
# swap moves the worst path.
proc slvt_counts {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
            continue
        }
        incr cells
        if {$flavour eq "SL"} {
            incr slvt
        }
    }
    return [list $slvt $cells]
}

proc slvt_share {} {
    lassign [slvt_counts] slvt cells
    return [expr {100.0 * $slvt / $cells}]
}

# the slow corner's option, where both corners are read
proc slow_corner {} {
    if {[info exists ::port_corners]} {
        return {-corner slow}
    }
    return {}
}

proc swap_failing_paths {margin cap} {
    set swapped 0
    lassign [slvt_counts] slvt cells
    set paths [find_timing_paths -path_delay max {*}[slow_corner] -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $margin]
    foreach path $paths {
        # the cells that drive the path, and the register at its end,
        # whose setup time is shorter in SLVT
        set points [get_property $path points]
        set last [get_property [lindex $points end] pin]
        foreach point $points {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" && $pin ne $last} {
                continue
            }
            if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
                continue
            }
            set inst [[ord::get_db_block] findInst [get_full_name $cell]]
            if {$inst eq "NULL"} {
                continue
            }
            # Clock gates and the cells that hold repair put in keep their
            # threshold voltage, since their delay is what they are for.
            # Spares keep theirs for a metal-only change.
            set master [[$inst getMaster] getName]
            if {[regexp {^(ICG|HB)} $master] || [regexp {^(hold|spare_)} [$inst getName]]
                    || ![regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} twin]} {
                continue
            }
            set twin_master [[ord::get_db] findMaster $twin]
            if {$twin_master eq "NULL"} {
                continue
            }
            if {100.0 * ($slvt + $swapped + 1) / $cells > $cap} {
                return $swapped
            }
            replace_cell [$inst getName] $twin
            incr swapped
        }
    }
    return $swapped
}

proc swap_to_margin {stage margin} {
    set swaps 0
    for {set round 1} {$round <= $::swap_rounds} {incr round} {
        set count [swap_failing_paths $margin $::slvt_cap]
        incr swaps $count
        puts [format "%s: swap round %d, %d cells to SLVT, setup %.1f ps at SS, SLVT %.1f %%" \
            $stage $round $count [worst_slack -max {*}[slow_corner]] [slvt_share]]
        if {$count == 0} {
            break
        }
    }
    return $swaps
}

# Drivers of the clock tree as {inst sizes output}: a tree buffer takes
# the sizes given, a lead buffer its own list and then the tree's, a
# clock gate its library's sizes, since the smallest gate can drive a
# wide gated tree's first buffer. The macro clock inverters keep the
# size that their leads were set with.
proc clock_tree_drivers {tree_sizes} {
    set lead_sizes $::macro_lead_buffers
    foreach size $tree_sizes {
        if {$size ni $lead_sizes} {
            lappend lead_sizes $size
        }
    }
    set drivers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clkbuf_* [$inst getName]]} {
            lappend drivers [list $inst $tree_sizes Y]
        } elseif {[string match macro_clock_lead_buffer_* [$inst getName]]} {
            lappend drivers [list $inst $lead_sizes Y]
        } elseif {[regexp {^ICGx[0-9]+(_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> flavour]} {
            lappend drivers [list $inst [lmap size {1 2 3 4 5} {string cat ICGx$size $flavour}] GCLK]
        }
    }
    return $drivers
}

# worst slew, ps, at the pins of a driver's output net
proc output_net_slew {inst output} {
    set worst 0.0
    foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
        set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
        if {[string is double -strict $slew]} {
            set worst [expr {max($worst, $slew)}]
        }
    }
    return $worst
}

proc worst_tree_slew {} {
    set worst 0.0
    foreach driver [clock_tree_drivers {}] {
        lassign $driver inst sizes output
        set worst [expr {max($worst, [output_net_slew $inst $output])}]
    }
    return $worst
}

# repair_design leaves clock nets alone. A tree net whose slew passes
# the aim gets its driver one size up. One pass; returns the number
# resized.
proc repair_clock_slews {aim tree_sizes} {
    set resized 0
    foreach driver [clock_tree_drivers $tree_sizes] {
        lassign $driver inst sizes output
        set at [lsearch -exact $sizes [[$inst getMaster] getName]]
        if {$at < 0 || $at == [llength $sizes] - 1} {
            continue
        }
        if {[output_net_slew $inst $output] > $aim} {
            $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$at + 1}]]]
            incr resized
        }
    }
    return $resized
}

# Hold repair may take the kit's delay cells, which the platform bars
# along with its weak cells; each gives a scan shift path about as much
# delay as two of the smallest buffers in less area.
proc repair_hold {margin} {
    unset_dont_use $::hold_cells
    if {[info exists ::scan_input_hold_margin] && $::scan_input_hold_margin < $margin} {
        # The other ends take the full margin first, with the scan
        # inputs out of the hold checks, and the scan inputs then take
        # their own margin.
        set scan_inputs [scan_input_pins]
        set_false_path -hold -to $scan_inputs
        repair_timing -hold -hold_margin $margin {*}$::router_hold_args
        unset_path_exceptions -hold -to $scan_inputs
        repair_timing -hold -hold_margin $::scan_input_hold_margin {*}$::router_hold_args
    } else {
        repair_timing -hold -hold_margin $margin {*}$::router_hold_args
    }
    set_dont_use $::hold_cells
}

# SI pins of the chains' flip-flops whose shift link starts at a
# flip-flop on the same clock leaf net, through buffers or hold cells
# alone. Links between two leaves carry the leaves' skew, which
# sign-off's extraction reads several ps apart from the flow's.
proc scan_input_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_scan_flop $inst]} {
            continue
        }
        set start [link_start_flop [[$inst findITerm SI] getNet]]
        if {$start ne "" && [[$start findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
            lappend pins [get_pins [$inst getName]/SI]
        }
    }
    return $pins
}

proc link_start_flop {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[is_scan_flop $driver]} {
            return $driver
        }
        if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Parasitics of the routed wires, with the cut resistances set first.
proc set_cut_resistances {} {
    set tech [ord::get_db_tech]
    foreach {layer ohms} $::via_resistance {
        [$tech findLayer $layer] setResistance $ohms
    }
}

proc extract_routed {} {
    set_cut_resistances
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -for_timing
}

proc routing_adjustments {} {
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    foreach {layer share} $::routing_adjustment {
        set_global_routing_layer_adjustment $layer $share
    }
}

proc open_stage {name corners} {
    read_libraries $corners
    read_db $::layout_dir/$name.odb
    read_constraints
    eval $::router_setup
}

proc save_stage {name} {
    write_db  $::layout_dir/$name.odb
    write_def $::layout_dir/$name.def
    puts "saved $::layout_dir/$name.odb"
}

# The finished layout for sign-off; the netlist leaves out the cells
# that have no logic. The chain files are traced again, since hold
# repair has put buffers into the shift paths.
proc write_final_views {} {
    write_db  $::layout_dir/final.odb
    write_def $::layout_dir/final.def
    write_verilog -remove_cells [concat $::fill_cells $::tap_master] $::layout_dir/final.v

    puts [check_scan_enable]
    write_chain_files [trace_chains $::scan_chains] [clock_domains $::scan_clocks] \
        $::layout_dir/scan_chains.txt $::layout_dir/scan_order.txt
}

set_thread_count $threads
file mkdir $layout_dir/reports
