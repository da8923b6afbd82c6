# ----------------------------------------------------------------------
# eco.tcl  timing ECO on the finished chroma sampler
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/figures.tcl
set clock_tree_built 1
open_stage 6_finish {slow fast}
set_dont_use $dont_use
routing_adjustments
set reports $layout_dir/reports
set block [ord::get_db_block]

# Routed timing --------------------------------------------------------

extract_routed
set before [concat [limit_figures] [timing_figures]]
write_figures eco_before $before
set limits_short [expr {[dict get $before slew_misses] + [dict get $before capacitance_misses] > 0}]
set setup_short  [expr {[dict get $before setup_wns_slow] < $eco_setup_margin}]
set hold_short   [expr {min([dict get $before hold_worst_slow], [dict get $before hold_worst_fast]) < $eco_hold_floor}]

if {!$limits_short && !$setup_short && !$hold_short} {
    puts "eco: limits, setup and hold met, nothing to change"
    save_stage 7_eco
    write_final_views
    set figures [concat [list cells_changed 0] $before [clock_figures]]
    write_figures eco $figures
    check_clock_figures $figures
    exit
}

# Repair on the routed database ----------------------------------------

# Each round repairs to the margins on the present extraction, routes
# the touched nets again and extracts anew. Rerouting takes a little of
# the hold margin back, so a round that leaves hold under its floor is
# followed by another.
# repair_design leaves clock nets alone. A tree net whose slew passes
# the aim gets its driver one size up in the clock buffer list, and the
# largest buffer takes the next size of the library.
proc repair_clock_slews {} {
    set sizes [concat $::clock_buffers $::clock_buffer_largest]
    set resized 0
    foreach inst [$::block getInsts] {
        set at [lsearch -exact $sizes [[$inst getMaster] getName]]
        if {![string match clkbuf_* [$inst getName]] || $at < 0 || $at == [llength $sizes] - 1} {
            continue
        }
        set worst 0.0
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
            if {[string is double -strict $slew]} {
                set worst [expr {max($worst, $slew)}]
            }
        }
        if {$worst > $::clock_slew_aim} {
            $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$at + 1}]]]
            incr resized
        }
    }
    puts "eco: $resized clock buffers one size up for slew"
}

proc eco_round {round limits_short setup_short hold_short} {
    global block reports
    array set was {}
    foreach inst [$block getInsts] {
        set was([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }

    remove_fillers
    global_route -start_incremental
    if {$limits_short} {
        repair_clock_slews
        repair_limits
    }
    if {$setup_short} {
        repair_timing -setup -setup_margin $::eco_setup_margin -skip_vt_swap
    }
    if {$hold_short} {
        repair_timing -hold -hold_margin $::eco_hold_margin {*}$::router_hold_args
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
    set limits_short [expr {[dict get $figures slew_misses] + [dict get $figures capacitance_misses] > 0}]
    set setup_short  [expr {[dict get $figures setup_wns_slow] < $eco_setup_margin}]
    set hold_short   [expr {min([dict get $figures hold_worst_slow], [dict get $figures hold_worst_fast]) < $eco_hold_floor}]
    if {!$limits_short && !$setup_short && !$hold_short} {
        break
    }
}
set violations [detailed_route_num_drvs]

check_placement
check_macros
check_supplies
set markers [drc_markers $reports/eco_check_drc.rpt]

save_stage 7_eco
write_final_views

# Timing after the ECO -------------------------------------------------

extract_routed
set figures [concat [list router_violations $violations drc_markers $markers cells_changed $changed] \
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
check_clock_figures $figures
