# ----------------------------------------------------------------------
# eco1.tcl  functional ECO 1, the clip flag, on the routed layout
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/figures.tcl
set clock_tree_built 1

# Settings -------------------------------------------------------------

# The start is the routed release 1.2 database of LAYOUT_DIR; the ECO
# writes its own folder.
set eco_dir        [setting ECO_LAYOUT_DIR build/eco1/layout]
set taps_file      [setting ECO_TAPS       build/eco1/taps/taps.tsv]
set lanes          4
# cells of the flag logic
set flag_flop      SDFHx1_ASAP7_75t_L
set flag_nand3     NAND3x1_ASAP7_75t_L
set flag_nand2     NAND2x1_ASAP7_75t_L
set flag_or2       OR2x2_ASAP7_75t_L
set flag_inverter  INVx1_ASAP7_75t_L
set flag_and2      AND2x2_ASAP7_75t_L
# free sites are searched this far from a cell's aim, um
set site_search    12.0
# new paths must keep these slacks at SS (setup) and at SS and FF
# (hold) on extracted wires, ps; a hold miss takes one delay cell
set new_setup_margin 10
set new_hold_margin  8
set hold_delay_cell  HB1xp67_ASAP7_75t_R

open_stage 7_eco {slow fast}
set_dont_use $dont_use
routing_adjustments
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set layout_dir $eco_dir
set reports $layout_dir/reports
file delete -force $reports
file mkdir $reports

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name in the start database"
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        fail "no net $name in the start database"
    }
    return $net
}

# Start ----------------------------------------------------------------

array set start {}
foreach inst [$block getInsts] {
    set start([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Taps -----------------------------------------------------------------

# Proved nets of each lane, as the tap proof wrote them: each strict
# compare, or the clip of a channel (either compare of it), equal or
# complement. A channel's clip register taps the net of its clip where
# one exists, else the nets of both compares. Of several nets for one
# compare the one with the fewest loads is taken.
set taps_channel [open $taps_file]
set header [split [gets $taps_channel] \t]
foreach column {lane compare net polarity fanout} {
    if {[lsearch -exact $header $column] < 0} {
        fail "$taps_file has no column $column"
    }
}
array set tap {}
while {[gets $taps_channel line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set row {}
    foreach column $header value [split $line \t] {
        dict set row $column $value
    }
    set key [dict get $row lane],[dict get $row compare]
    if {[info exists tap($key)] && [lindex $tap($key) 2] <= [dict get $row fanout]} {
        continue
    }
    set tap($key) [list [find_net [dict get $row net]] [expr {[dict get $row polarity] eq "complement"}] \
        [dict get $row fanout]]
}
close $taps_channel

array set channel_taps {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    foreach channel {0 1 2} {
        if {[info exists tap($lane,clipped\[$channel\])]} {
            set channel_taps($lane,$channel) [list clipped\[$channel\]]
        } elseif {[info exists tap($lane,below\[$channel\])] && [info exists tap($lane,above\[$channel\])]} {
            set channel_taps($lane,$channel) [list below\[$channel\] above\[$channel\]]
        } else {
            fail "lane $lane channel $channel has no proved net for its clip nor for both compares in $taps_file"
        }
    }
}

# Timing before --------------------------------------------------------

extract_routed

proc lane_taps {lane} {
    set taps {}
    foreach channel {0 1 2} {
        lappend taps {*}$::channel_taps($lane,$channel)
    }
    return $taps
}

# worst setup path through each tap, the matrix class's critical selects
proc tap_report {stage} {
    set text ""
    set worst {}
    for {set lane 0} {$lane < $::lanes} {incr lane} {
        foreach compare [lane_taps $lane] {
            set net [lindex $::tap($lane,$compare) 0]
            set path [find_timing_paths -path_delay max -corner slow -through [get_nets [$net getName]]]
            set slack [expr {[get_property $path slack]}]
            lappend worst $slack
            append text [format "%-6s %-9s %-40s %8.1f  %s\n" $lane $compare [plain [$net getName]] $slack \
                [plain [get_full_name [get_property $path endpoint]]]]
        }
    }
    set file [open $::reports/${stage}_taps.txt w]
    puts $file [format "%-6s %-9s %-40s %8s  %s" lane compare net slack endpoint]
    puts -nonewline $file $text
    close $file
    return [tcl::mathfunc::min {*}$worst]
}

set taps_before [tap_report eco1_before]
puts [format "eco1: worst setup through the taps before the ECO %.1f ps at SS" $taps_before]
write_timing_reports eco1_before

# Free sites -----------------------------------------------------------

# Fillers of the rows near the east edge, by row, west to east. A new
# cell takes the run of abutting fillers nearest its aim; only the
# fillers under it are removed, and the rows are filled again after
# routing.
set search_west [expr {round([[$block getDieArea] xMax] - 40.0 * $dbu)}]
array set row_fillers {}
array set row_orient {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set row_orient($y) [$row getOrient]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller] && ![string match FILLER* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $search_west} {
        continue
    }
    lappend row_fillers([$box yMin]) [list [$box xMin] [$box xMax] $inst]
}
foreach y [array names row_fillers] {
    set row_fillers($y) [lsort -integer -index 0 $row_fillers($y)]
}

set removed_fillers {}

proc place_near {inst aim_x aim_y} {
    global row_fillers row_orient removed_fillers
    set master [$inst getMaster]
    set width  [$master getWidth]
    set site   [expr {round($::site_width * $::dbu)}]
    set reach  [expr {round($::site_search * $::dbu)}]
    set best {}
    foreach y [array names row_fillers] {
        set height [expr {abs($y + [$master getHeight] / 2 - $aim_y)}]
        if {$height > $reach} {
            continue
        }
        # runs of abutting fillers
        set runs {}
        set run_start ""
        set run_end ""
        foreach filler $row_fillers($y) {
            lassign $filler west east
            if {$run_start ne "" && $west == $run_end} {
                set run_end $east
                continue
            }
            if {$run_start ne ""} {
                lappend runs [list $run_start $run_end]
            }
            set run_start $west
            set run_end $east
        }
        if {$run_start ne ""} {
            lappend runs [list $run_start $run_end]
        }
        foreach run $runs {
            lassign $run west east
            if {$east - $west < $width} {
                continue
            }
            set x [expr {$aim_x - $width / 2}]
            set x [expr {max($west, min($east - $width, $x))}]
            set x [expr {$west + (($x - $west) / $site) * $site}]
            set distance [expr {abs($x + $width / 2 - $aim_x) + $height}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $x $y]
            }
        }
    }
    if {$best eq ""} {
        fail "no free run of sites for [plain [$inst getName]] within $::site_search um of its aim"
    }
    lassign $best distance x y
    set kept {}
    foreach filler $row_fillers($y) {
        lassign $filler west east filler_inst
        if {$west < $x + $width && $east > $x} {
            lappend removed_fillers [$filler_inst getName]
            odb::dbInst_destroy $filler_inst
        } else {
            lappend kept $filler
        }
    }
    set row_fillers($y) $kept
    $inst setOrient $row_orient($y)
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return [expr {double($distance) / $::dbu}]
}

# Netlist edits --------------------------------------------------------

set added {}
set touched {}
set moves {}

proc add_cell {master name aim} {
    set master_object [$::db findMaster $master]
    if {$master_object eq "NULL"} {
        fail "no cell $master in the libraries"
    }
    set inst [odb::dbInst_create $::block $master_object $name]
    lappend ::added $inst
    lassign $aim x y
    lappend ::moves [format "%-52s %-22s %6.2f um from its aim" [plain $name] $master [place_near $inst $x $y]]
    return $inst
}

# Nets take a suffix, since a netlist cannot hold a net and an instance
# of one name.
proc add_net {name} {
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType SIGNAL
    return $net
}

proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "[plain [$inst getName]] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] $net
}

# the driver instance of a net
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    fail "net [plain [$net getName]] has no driver"
}

# Chains of the start, for the stitch
set chains [trace_chains $scan_chains]
array set chain_length {}
foreach chain $chains {
    set chain_length([lindex $chain 0]) [llength [lindex $chain 1]]
}
set core_domains [clock_domains $scan_clocks]
array set domain_of $core_domains

global_route -start_incremental

set stitches {}
set stitched {}
set removed_ties {}
set flags {}

# Scan: a flag joins the clk_core chain whose hop it lengthens least,
# between flops A and B of that hop; B takes its scan input from the
# flag, and the flag takes what B had.
proc stitch {flag} {
    global chains chain_length domain_of
    set flag_at [centre $flag]
    set best ""
    foreach chain $chains {
        lassign $chain index flops
        if {$domain_of([lindex $flops 0]) ne $::scan_core_clock || $chain_length($index) >= $::scan_max_length} {
            continue
        }
        for {set position 1} {$position < [llength $flops]} {incr position} {
            set a [centre [lindex $flops [expr {$position - 1}]]]
            set b [centre [lindex $flops $position]]
            set detour [expr {abs([lindex $a 0] - [lindex $flag_at 0]) + abs([lindex $a 1] - [lindex $flag_at 1]) \
                + abs([lindex $b 0] - [lindex $flag_at 0]) + abs([lindex $b 1] - [lindex $flag_at 1]) \
                - abs([lindex $a 0] - [lindex $b 0]) - abs([lindex $a 1] - [lindex $b 1])}]
            if {$best eq "" || $detour < [lindex $best 0]} {
                set best [list $detour $index $position]
            }
        }
    }
    lassign $best detour index position
    set at [lsearch -exact -index 0 $chains $index]
    set flops [lindex $chains $at 1]
    set previous [lindex $flops [expr {$position - 1}]]
    set next_flop [lindex $flops $position]
    join_pin $flag SI [[$next_flop findITerm SI] getNet]
    join_pin $flag SE [[$next_flop findITerm SE] getNet]
    join_pin $next_flop SI [[$flag findITerm QN] getNet]
    lset chains $at 1 [linsert $flops $position $flag]
    lappend ::stitched $next_flop
    incr chain_length($index)
    lappend ::stitches [format "%-6d %8d  %-44s %-44s %s" $index $position [plain [$flag getName]] \
        [plain [$previous getName]] [plain [$next_flop getName]]]
    puts [format "eco1: %s joins chain %d before flop %d (%s), %.1f um longer, %d flops" [plain [$flag getName]] \
        $index $position [plain [$next_flop getName]] [expr {double($detour) / $::dbu}] $chain_length($index)]
}

for {set lane 0} {$lane < $lanes} {incr lane} {
    set prefix    "g_lane\\\[$lane\\\].u_color_matrix"
    set result_31 [find_inst "$prefix.result\\\[31\\\]\$_DFF_P_"]
    set result_30 [find_inst "$prefix.result\\\[30\\\]\$_DFF_P_"]
    set enable    [[$result_30 findITerm D] getNet]

    # the tie on D of result[31] goes
    set tie_net [[$result_31 findITerm D] getNet]
    set tie [driver_of $tie_net]
    if {![string match TIELO* [[$tie getMaster] getName]] || [llength [$tie_net getITerms]] != 2} {
        fail "D of [plain [$result_31 getName]] is not tied low alone"
    }
    lappend removed_ties [$tie getName]
    [$result_31 findITerm D] disconnect
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net

    # S10: each channel's clip register stands beside the driver of its
    # tap, on the leaf clock net of that channel's registers nearest to
    # it. A complement tap takes an inverter; two compare nets take an
    # OR2, or a NAND2 where both are complements.
    set flag_outputs {}
    foreach channel {0 1 2} {
        set taps $channel_taps($lane,$channel)
        set aim [centre [driver_of [lindex $tap($lane,[lindex $taps 0]) 0]]]
        if {[llength $taps] == 1} {
            lassign $tap($lane,[lindex $taps 0]) net complement
            if {$complement} {
                set inverter [add_cell $flag_inverter eco1_lane${lane}_clip${channel} $aim]
                join_pin $inverter A $net
                set net [add_net eco1_lane${lane}_clip${channel}]
                join_pin $inverter Y $net
            }
        } else {
            set nets {}
            set polarities {}
            foreach compare $taps {
                lassign $tap($lane,$compare) net complement
                lappend nets $net
                lappend polarities $complement
            }
            if {[lsort -unique $polarities] eq "1"} {
                set gate [add_cell $flag_nand2 eco1_lane${lane}_clip${channel} $aim]
            } else {
                foreach index {0 1} {
                    if {[lindex $polarities $index]} {
                        set inverter [add_cell $flag_inverter eco1_lane${lane}_clip${channel}_inverter$index $aim]
                        join_pin $inverter A [lindex $nets $index]
                        lset nets $index [add_net eco1_lane${lane}_clip${channel}_inverted$index]
                        join_pin $inverter Y [lindex $nets $index]
                    }
                }
                set gate [add_cell $flag_or2 eco1_lane${lane}_clip${channel} $aim]
            }
            join_pin $gate A [lindex $nets 0]
            join_pin $gate B [lindex $nets 1]
            set net [add_net eco1_lane${lane}_clip${channel}]
            join_pin $gate Y $net
        }

        set flag [add_cell $flag_flop "$prefix.clip_flag\\\[$channel\\\]\$_DFF_P_" $aim]
        join_pin $flag D $net
        set flag_at [centre $flag]
        set leaf ""
        for {set bit [expr {10 * $channel}]} {$bit < 10 * $channel + 10} {incr bit} {
            set register [find_inst "$prefix.channel\\\[$bit\\\]\$_DFF_P_"]
            set at [centre $register]
            set distance [expr {abs([lindex $at 0] - [lindex $flag_at 0]) + abs([lindex $at 1] - [lindex $flag_at 1])}]
            if {$leaf eq "" || $distance < [lindex $leaf 0]} {
                set leaf [list $distance [[$register findITerm CLK] getNet]]
            }
        }
        join_pin $flag CLK [lindex $leaf 1]
        set flag_qn [add_net eco1_lane${lane}_clip${channel}_n]
        join_pin $flag QN $flag_qn
        lappend flag_outputs $flag_qn
        lappend flags $flag
        puts "eco1: [plain [$flag getName]] on [plain [[lindex $leaf 1] getName]]"
    }

    # S11: result[31] loads the OR of the three clips, a NAND3 of the
    # registers' QN, ANDed with the enable of result[30]
    set any [add_cell $flag_nand3 eco1_lane${lane}_clip [centre $result_31]]
    foreach pin {A B C} net $flag_outputs {
        join_pin $any $pin $net
    }
    set clip [add_net eco1_lane${lane}_clip]
    join_pin $any Y $clip
    set and [add_cell $flag_and2 eco1_lane${lane}_result31 [centre $result_31]]
    join_pin $and A $clip
    join_pin $and B $enable
    set d31 [add_net eco1_lane${lane}_result31]
    join_pin $and Y $d31
    join_pin $result_31 D $d31
}

foreach flag $flags {
    stitch $flag
}

foreach line $moves {
    puts "eco1: placed $line"
}
global_connect
check_placement

# Routing --------------------------------------------------------------

# Only the nets that the edits touched are routed: the router extends
# their routed wires to the new pins, and every other net keeps its
# wires.
puts "eco1: [llength $added] cells added, [llength $removed_ties] ties and [llength $removed_fillers] fillers removed,\
    [dict size $touched] nets touched"

proc route_touched {} {
    global_route -end_incremental -congestion_report_file $::reports/eco1_congestion.rpt
    set_thread_count $::route_threads
    detailed_route \
        -output_drc           $::reports/eco1_drc.rpt \
        -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
        -top_routing_layer    [lindex [split $::signal_layers -] 1] \
        -verbose              1
    set_thread_count $::threads
}
route_touched

# New paths ------------------------------------------------------------

# Setup into the flag registers and result[31], hold there and at the
# scan inputs of the flags and of the flops after them, on extracted
# wires at SS and FF.
proc new_endpoints {} {
    set pins {}
    foreach flag $::flags {
        lappend pins "[$flag getName]/D" "[$flag getName]/SI"
    }
    for {set lane 0} {$lane < $::lanes} {incr lane} {
        lappend pins "g_lane\\\[$lane\\\].u_color_matrix.result\\\[31\\\]\$_DFF_P_/D"
    }
    foreach inst $::stitched {
        lappend pins "[$inst getName]/SI"
    }
    return $pins
}

proc pin_slack {pin kind corner} {
    set paths [find_timing_paths -path_delay $kind -corner $corner -to [get_pins $pin]]
    if {[llength $paths] == 0} {
        fail "no $kind path ends at [plain $pin] at $corner"
    }
    return [get_property [lindex $paths 0] slack]
}

proc new_path_report {stage} {
    set file [open $::reports/${stage}_new_paths.txt w]
    puts $file [format "%-64s %9s %9s %9s" endpoint setup_ss hold_ss hold_ff]
    set short {}
    set setup_misses {}
    foreach pin [new_endpoints] {
        set setup [expr {[string match */SI $pin] ? "" : [pin_slack $pin max slow]}]
        set hold_slow [pin_slack $pin min slow]
        set hold_fast [pin_slack $pin min fast]
        puts $file [format "%-64s %9s %9.1f %9.1f" [plain $pin] \
            [expr {$setup eq "" ? "-" : [format %.1f $setup]}] $hold_slow $hold_fast]
        if {min($hold_slow, $hold_fast) < $::new_hold_margin} {
            lappend short $pin
        }
        if {$setup ne "" && $setup < $::new_setup_margin} {
            lappend setup_misses [format "setup into %s is %.1f ps at SS, under the margin of %d ps" [plain $pin] \
                $setup $::new_setup_margin]
        }
    }
    close $file
    with_output_to_variable text {
        foreach pin [new_endpoints] {
            foreach corner {slow fast} kind {max min} {
                report_checks -path_delay $kind -corner $corner -to [get_pins $pin] -fields {slew cap fanout} \
                    -digits 1
            }
        }
    }
    set file [open $::reports/${stage}_new_paths_full.txt w]
    puts $file $text
    close $file
    foreach miss $setup_misses {
        puts "eco1: $miss"
    }
    if {[llength $setup_misses]} {
        fail "[llength $setup_misses] new paths miss the setup margin, see $::reports/${stage}_new_paths_full.txt"
    }
    return $short
}

extract_routed
set hold_short [new_path_report eco1_routed]

# A hold miss on a new path takes a delay cell before its pin, in free
# sites beside it, and the touched nets are routed again, for at most
# three rounds.
proc insert_delay {pin} {
    set inst [find_inst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    set iterm [$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
    set net [$iterm getNet]
    incr ::delay_cells
    set delay [add_cell $::hold_delay_cell eco1_hold$::delay_cells [centre $inst]]
    join_pin $delay A $net
    set delayed [add_net eco1_hold$::delay_cells]
    join_pin $delay Y $delayed
    join_pin $inst [[$iterm getMTerm] getName] $delayed
    puts "eco1: delay cell [$delay getName] before [plain $pin] for hold"
}

set delay_cells 0
for {set round 1} {[llength $hold_short] && $round <= 3} {incr round} {
    global_route -start_incremental
    foreach pin $hold_short {
        insert_delay $pin
    }
    global_connect
    check_placement
    route_touched
    extract_routed
    set hold_short [new_path_report eco1_hold$round]
}
if {[llength $hold_short]} {
    fail "hold stays under $new_hold_margin ps at [join [lmap pin $hold_short { plain $pin }] {, }]"
}

# Fill and checks ------------------------------------------------------

filler_placement -prefix ECO1_FILLER_ $fill_cells
global_connect
check_placement
check_macros
check_supplies
set violations [detailed_route_num_drvs]
set markers [drc_markers $reports/eco1_check_drc.rpt]

# Changes against the start --------------------------------------------

set resized 0
set moved 0
set changed_starts {}
set removed 0
set refills 0
array set now {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now($name) 1
    if {![info exists start($name)]} {
        if {[string match FILLER* [[$inst getMaster] getName]]} {
            incr refills
        }
        continue
    }
    lassign $start($name) master location orient
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
        lappend changed_starts "resized [plain $name] $master -> [[$inst getMaster] getName]"
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        incr moved
        lappend changed_starts "moved [plain $name] $location $orient -> [$inst getLocation] [$inst getOrient]"
    }
}
foreach name [array names start] {
    if {![info exists now($name)]} {
        incr removed
    }
}

set file [open $reports/eco1_cells.txt w]
puts $file "# cells added, with their distance from their aim"
foreach line $moves {
    puts $file $line
}
puts $file "# ties removed"
foreach name $removed_ties {
    puts $file [plain $name]
}
puts $file "# fillers removed at the sites used"
foreach name $removed_fillers {
    puts $file [plain $name]
}
puts $file "# start cells resized or moved"
foreach line $changed_starts {
    puts $file $line
}
puts $file "# scan stitches: chain, position, flag, flop before, flop after"
foreach line $stitches {
    puts $file $line
}
puts $file "# nets touched by the edits"
foreach name [lsort [dict keys $touched]] {
    puts $file [plain $name]
}
close $file

set taps_after [tap_report eco1_after]
write_timing_reports eco1
save_stage 8_eco1
write_final_views

set figures [concat [list cells_added [llength $added] ties_removed [llength $removed_ties] \
    fillers_removed [llength $removed_fillers] fillers_added $refills cells_removed $removed \
    cells_resized $resized cells_moved $moved nets_touched [dict size $touched] \
    taps_setup_before $taps_before taps_setup_after $taps_after \
    router_violations $violations drc_markers $markers slvt_pct [slvt_share]] \
    [limit_figures] [timing_figures] [clock_figures]]
write_figures eco1 $figures

if {$resized > 0 || $moved > 0} {
    fail "$resized start cells resized and $moved moved, where none was to change"
}
if {$removed != [llength $removed_ties] + [llength $removed_fillers]} {
    fail "$removed start cells removed, not the [llength $removed_ties] ties and [llength $removed_fillers] fillers"
}
if {$violations > 0 || $markers > 0} {
    fail "the ECO leaves $violations routing violations and $markers rule markers,\
        see $reports/eco1_drc.rpt and $reports/eco1_check_drc.rpt"
}
if {[dict get $figures slew_misses] + [dict get $figures capacitance_misses] > 0} {
    fail "pins go over their slew or load limits after the ECO"
}
check_clock_figures $figures
