# ----------------------------------------------------------------------
# eco.tcl  timing ECO on the finished chroma sampler
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/figures.tcl
source flow/spares.tcl
set clock_tree_built 1
open_stage 6_finish {slow fast}
set_dont_use $dont_use
routing_adjustments
set reports $layout_dir/reports
set block [ord::get_db_block]

# Routed timing --------------------------------------------------------

extract_routed

# Slew or load misses, or a clock tree pin over the ECO's own slew aim.
proc limits_short {figures} {
    return [expr {[dict get $figures slew_misses] + [dict get $figures capacitance_misses] > 0
                  || [worst_tree_slew] > $::eco_clock_slew_aim}]
}

set before [concat [limit_figures] [timing_figures]]
write_figures eco_before $before
set limits_short [limits_short $before]
set setup_short  [expr {[dict get $before setup_wns_slow] < $eco_setup_margin}]
set hold_short   [expr {min([dict get $before hold_worst_slow], [dict get $before hold_worst_fast]) < $eco_hold_floor}]
set region_report eco_region_density.txt

# Region budgets -------------------------------------------------------

# A region that the repairs took over its budget gives area back. Its
# gates with one output, outside the clock tree, the hold cells and the
# port buffers, take the next smaller cell of their function, those with
# the most setup slack first, as long as their output keeps the recovery
# margin and no pin goes over its slew or load limit.
proc region_over {} {
    global regions region_rows region_cells planned_density
    uplevel #0 {source scripts/region_density.tcl}
    set over {}
    foreach {region boxes} $regions {
        set limit [expr {($planned_density($region) - $::region_recovery_room) / 100.0 * $region_rows($region)}]
        if {$region_cells($region) > $limit} {
            lappend over $region [expr {$region_cells($region) - $limit}]
        }
    }
    return $over
}

# The widest cell of the same function and threshold voltage that is
# strictly narrower. Cells of equal width (BUFx4f and BUFx5) give no
# area back, and a narrower cell may be the stronger one of its family
# (XOR2x2 beside XOR2x1), which still counts as a size down.
proc smaller_master {master} {
    if {![regexp {^(.*)x[0-9p]+f?(_ASAP7_75t_[A-Z]+)$} $master -> function flavour]} {
        return ""
    }
    if {![info exists ::cell_family($function$flavour)]} {
        return ""
    }
    set family $::cell_family($function$flavour)
    set at [lsearch -exact -index 0 $family $master]
    if {$at < 0} {
        return ""
    }
    set width [lindex $family $at 1]
    set smaller ""
    foreach entry $family {
        if {[lindex $entry 1] < $width} {
            set smaller [lindex $entry 0]
        }
    }
    return $smaller
}

proc dont_use_master {name} {
    foreach pattern $::dont_use {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# cells by function and flavour, smallest first
array set cell_family {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {[regexp {^(.*)x[0-9p]+f?(_ASAP7_75t_[A-Z]+)$} $name -> function flavour] && ![dont_use_master $name]} {
            lappend cell_family($function$flavour) [list $name [$master getWidth]]
        }
    }
}
foreach key [array names cell_family] {
    set cell_family($key) [lsort -integer -index 1 $cell_family($key)]
}

proc recover_region_area {over} {
    global regions
    set dbu [$::block getDbUnitsPerMicron]
    set resized 0
    foreach {region excess} $over {
        set boxes [dict get $regions $region]
        set candidates {}
        foreach inst [$::block getInsts] {
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            if {[regexp {^(clkbuf|macro_clock|hold|input|output|spare_)} $name] || [regexp {^(SDF|DFF|ICG)} $master]
                    || [smaller_master $master] eq "" || [llength [get_pins $name/Y]] != 1} {
                continue
            }
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach area $boxes {
                if {$x >= [lindex $area 0] && $x < [lindex $area 2] && $y >= [lindex $area 1] && $y < [lindex $area 3]} {
                    set slack [get_property [get_pins $name/Y] slack_max]
                    # constant nets, such as the scan enable tree in this mode, have no slack
                    if {[string is double -strict $slack] && $slack > $::region_recovery_margin && $slack < 1e4} {
                        lappend candidates [list $inst $slack]
                    }
                    break
                }
            }
        }
        set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
        foreach candidate [lsort -real -decreasing -index 1 $candidates] {
            if {$excess <= 0} {
                break
            }
            set inst [lindex $candidate 0]
            set master [$inst getMaster]
            set smaller [[ord::get_db] findMaster [smaller_master [$master getName]]]
            $inst swapMaster $smaller
            set slack [get_property [get_pins [$inst getName]/Y] slack_max]
            if {$slack < $::region_recovery_margin \
                    || [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > $misses} {
                $inst swapMaster $master
                continue
            }
            set excess [expr {$excess - double([$master getWidth] - [$smaller getWidth]) * [$master getHeight]}]
            incr resized
        }
        puts [format "eco: %s %s, %.1f um2 over its budget after the recovery" $region \
            [expr {$excess > 0 ? "stays" : "is back"}] [expr {max(0.0, $excess) / $dbu / $dbu}]]
    }
    puts "eco: $resized cells one size down for region area"
}

# Threshold swaps ------------------------------------------------------

set swaps 0
if {$setup_short || [dict get $before setup_wns_slow] < $eco_swap_margin} {
    set swaps [swap_to_margin eco $eco_swap_margin]
    set before [concat [limit_figures] [timing_figures]]
    write_figures eco_swapped [concat [list slvt_swaps $swaps slvt_pct [slvt_share]] $before]
    set limits_short [limits_short $before]
    set setup_short  [expr {[dict get $before setup_wns_slow] < $eco_setup_margin}]
    set hold_short   [expr {min([dict get $before hold_worst_slow], [dict get $before hold_worst_fast]) < $eco_hold_floor}]
}

set region_short [llength [region_over]]
if {!$limits_short && !$setup_short && !$hold_short && !$region_short} {
    puts "eco: limits, setup, hold and region budgets met, nothing to change"
    check_spares {spare_gates spare_flops}
    save_stage 7_eco
    write_final_views
    set figures [concat [list cells_changed 0 slvt_swaps $swaps slvt_pct [slvt_share]] $before [clock_figures]]
    write_figures eco $figures
    write_timing_reports eco
    check_clock_figures $figures
    exit
}

# Repair on the routed database ----------------------------------------

# Each round repairs to the margins on the present extraction, routes
# the touched nets again and extracts anew. Rerouting takes a little of
# the hold margin back, so a round that leaves hold under its floor is
# followed by another.
proc eco_round {round limits_short setup_short hold_short} {
    global block reports
    array set was {}
    foreach inst [$block getInsts] {
        set was([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }

    remove_fillers
    global_route -start_incremental
    set over [region_over]
    if {[llength $over]} {
        recover_region_area $over
    }
    # A resized clock cell moves the arrivals of its branch, so setup and
    # hold are repaired again in the same round.
    set clock_cells 0
    if {$limits_short} {
        set clock_cells [repair_clock_slews $::eco_clock_slew_aim \
            [concat $::clock_buffers $::clock_buffer_largest $::clock_buffer_routed]]
        puts "eco: $clock_cells clock buffers, lead buffers and clock gates one size up for slew"
        repair_limits
    }
    if {$setup_short || $clock_cells} {
        repair_timing -setup -setup_margin $::eco_setup_margin -skip_vt_swap {*}$::router_setup_args
    }
    if {$hold_short || $clock_cells} {
        repair_hold $::eco_hold_margin
    }
    detailed_placement
    check_placement

    # Every net on a new, resized or moved cell loses its wires and is
    # routed again.
    set touched {}
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[info exists was($name)] && $was($name) eq $now} {
            continue
        }
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: round $round, $changed cells new, resized or moved, [dict size $touched] nets routed again"
    global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

    set_thread_count $::route_threads
    detailed_route \
        -output_drc           $reports/eco_drc.rpt \
        -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
        -top_routing_layer    [lindex [split $::signal_layers -] 1] \
        -verbose              1
    set_thread_count $::threads

    filler_placement $::fill_cells
    global_connect
    extract_routed
    return $changed
}

set changed 0
set figures $before
for {set round 1} {$round <= $eco_rounds} {incr round} {
    incr changed [eco_round $round $limits_short $setup_short $hold_short]
    set figures [concat [limit_figures] [timing_figures]]
    write_figures eco_round$round $figures
    set limits_short [limits_short $figures]
    set setup_short  [expr {[dict get $figures setup_wns_slow] < $eco_setup_margin}]
    set hold_short   [expr {min([dict get $figures hold_worst_slow], [dict get $figures hold_worst_fast]) < $eco_hold_floor}]
    set region_short [llength [region_over]]
    if {!$limits_short && !$setup_short && !$hold_short && !$region_short} {
        break
    }
}
set violations [detailed_route_num_drvs]

check_placement
check_macros
check_supplies
set markers [drc_markers $reports/eco_check_drc.rpt]

check_spares {spare_gates spare_flops}
save_stage 7_eco
write_final_views

# Timing after the ECO -------------------------------------------------

extract_routed
set figures [concat [list router_violations $violations drc_markers $markers cells_changed $changed \
    slvt_swaps $swaps slvt_pct [slvt_share]] \
    [limit_figures] [timing_figures] [clock_figures]]
write_figures eco $figures
write_timing_reports eco

if {$violations > 0 || $markers > 0} {
    fail "the ECO leaves $violations routing violations and $markers rule markers,\
        see $reports/eco_drc.rpt and $reports/eco_check_drc.rpt"
}
if {[dict get $figures slew_misses] + [dict get $figures capacitance_misses] > 0} {
    fail "pins stay over their slew or load limits after the ECO"
}
if {min([dict get $figures hold_worst_slow], [dict get $figures hold_worst_fast]) < $eco_hold_floor} {
    fail "hold stays under the floor of $eco_hold_floor ps after $eco_rounds rounds"
}

# The last round's hold cells and clock sizes come after its size-down,
# so the budgets are judged again here.
source scripts/region_density.tcl
foreach {region boxes} $regions {
    set density [expr {100.0 * $region_cells($region) / $region_rows($region)}]
    if {$density > $planned_density($region)} {
        fail [format "the %s ends at %.2f %%, over its budget of %s %%" $region $density $planned_density($region)]
    }
}
set tree_slew [worst_tree_slew]
if {$tree_slew > $eco_clock_slew_aim} {
    puts [format "eco: worst clock tree pin %.1f ps at SS, over the ECO's aim of %s ps" $tree_slew $eco_clock_slew_aim]
}
check_clock_figures $figures
