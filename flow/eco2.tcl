# ----------------------------------------------------------------------
# eco2.tcl  metal-only ECO 2, the clip flag mask, from spares
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/figures.tcl
source flow/spares.tcl
set clock_tree_built 1

# Settings -------------------------------------------------------------

# The start is the routed release 1.4 database of LAYOUT_DIR; the ECO
# writes its own folder and its record of the spares that it uses.
set eco_dir          [setting ECO_LAYOUT_DIR build/eco2/layout]
set lanes            4
# new paths keep these slacks at SS (setup) and at SS and FF (hold), ps
set new_setup_margin 10
set new_hold_margin  8
# rounds of spare delay on new paths short of the hold margin
set hold_rounds      3

open_stage final {slow fast}
set_dont_use $dont_use
routing_adjustments
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The spares keep release 1.4's places, so the base record stays the
# reference of the spare check; the ECO's own record lists their uses.
set spare_record     $layout_dir/spares.txt
set layout_dir       $eco_dir
set use_record_file  $layout_dir/spares_used.txt
set reports          $layout_dir/reports
file delete -force $reports $use_record_file
file mkdir $reports

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc microns {value} {
    return [format %.1f [expr {double($value) / $::dbu}]]
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance [plain $name] in the start database"
    }
    return $inst
}

proc output_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        fail "[plain [$inst getName]]/$pin drives no net"
    }
    return $net
}

# Start ----------------------------------------------------------------

# the spares as release 1.4 left them, with no use recorded
set spare_use_record ""
check_spares {spare_gates spare_flops}
set spare_use_record $use_record_file

array set start {}
foreach inst [$block getInsts] {
    set start([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

extract_routed
set before [concat [limit_figures] [timing_figures]]
write_figures eco2_before $before
write_timing_reports eco2_before

# Taps -----------------------------------------------------------------

# The S8 payload register holds the target in bits 0 to 2 and request
# bit 5 in bit 3 while its packet is in S9; packet_valid[8] marks a
# packet there. Each register drives only QN, the complement.
set decoder     u_request_decoder
set packet_flop [find_inst "$decoder.packet_valid\\\[8\\\]\$_DFF_P_"]
set packet_n    [output_net $packet_flop QN]
foreach bit {0 1 2 3} {
    set payload_flop($bit) [find_inst "$decoder.g_stage\\\[8\\\].held\\\[$bit\\\]\$_DFF_P_"]
    set payload_n($bit)    [output_net $payload_flop($bit) QN]
}

# The core reset leaves its synchronizer on QN as rst_core, active high,
# and reaches the registers through buffers and inverters. Every net of
# that tree with the low-active polarity, as {net place of its nearest
# load}, to pick the one nearest a cluster.
proc reset_low_nets {} {
    set sync [find_inst "u_reset_core.u_sync.q\$_DFF_P_"]
    set found {}
    set queue [list [list [output_net $sync QN] 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net low
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB)} $master] && [[$iterm getMTerm] getName] eq "A"} {
                lappend queue [list [output_net $inst Y] [expr {$low ^ [string match INV* $master]}]]
            } elseif {$low} {
                lappend found [list $net [centre $inst]]
            }
        }
    }
    return $found
}

proc nearest_reset_low {point} {
    set best ""
    foreach entry [reset_low_nets] {
        lassign $entry net place
        set gap [distance $place $point]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $net]
        }
    }
    if {$best eq ""} {
        fail "the core reset tree has no low-active net"
    }
    return [lindex $best 1]
}

# A clock net is ungated when the clk_core port reaches its driver
# through buffers alone.
proc ungated_core_leaf {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq $::scan_core_clock}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# nearest ungated clk_core leaf that clocks flip-flops alone
proc nearest_core_leaf {point} {
    set best ""
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet_leaf_* [$net getName]]} {
            continue
        }
        set sinks {}
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                lappend sinks [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || ![llength $sinks]} {
            continue
        }
        if {[llength [lsearch -all -inline -not -glob [lmap sink $sinks {[$sink getMaster] getName}] SDFH*]]} {
            continue
        }
        set gap [distance [centre $driver] $point]
        if {($best eq "" || $gap < [lindex $best 0]) && [ungated_core_leaf $net]} {
            set best [list $gap $net]
        }
    }
    if {$best eq ""} {
        fail "no ungated clk_core leaf clocks flip-flops alone"
    }
    return [lindex $best 1]
}

# Spares ---------------------------------------------------------------

# Cluster grid points and the spares of each kind still free there
array set cluster_at {}
foreach point [spare_grid $block] {
    lassign $point cluster x y
    if {![string match spare_c* $cluster]} {
        set cluster_at($cluster) [list $x $y]
    }
}
set used {}

proc nearest_cluster {point kind} {
    set best ""
    foreach cluster [array names ::cluster_at] {
        if {[free_spare $cluster $kind] eq ""} {
            continue
        }
        set gap [distance $::cluster_at($cluster) $point]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $cluster]
        }
    }
    if {$best eq ""} {
        fail "no spare $kind is left"
    }
    return [lindex $best 1]
}

proc free_spare {cluster kind} {
    for {set index 0} {$index < 4} {incr index} {
        set name ${cluster}_${kind}_$index
        set inst [$::block findInst $name]
        if {$inst ne "NULL" && ![dict exists $::used $name]} {
            return $inst
        }
    }
    return ""
}

set touched {}

# Spares and their tie nets are dont_touch, which the database enforces
# on every connection, so the mark is lifted for each edit alone.
proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set held [$inst isDoNotTouch]
    set old_held [expr {$old ne "NULL" && [$old isDoNotTouch]}]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
        touch $old
    }
    $iterm connect $net
    touch $net
    if {$old_held} {
        $old setDoNotTouch 1
    }
    $inst setDoNotTouch $held
}

proc touch {net} {
    dict set ::touched [$net getName] $net
}

proc new_net {name} {
    set name eco2_$name
    if {[$::block findNet $name] ne "NULL" || [$::block findInst $name] ne "NULL"} {
        fail "$name exists in the start database"
    }
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    touch $net
    return $net
}

# Take the next free spare of a kind in a cluster for a use: every input
# leaves the tie net for the net given, and the output drives its own.
# Pins are given as {pin net ...}.
proc use_spare {cluster kind use pins} {
    set inst [free_spare $cluster $kind]
    if {$inst eq ""} {
        fail "$cluster has no free spare $kind for $use"
    }
    set tie [$::block findNet [spare_tie_net_name $cluster]]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$mterm getName]
        if {![dict exists $pins $pin]} {
            fail "$use leaves [$inst getName]/$pin without a net"
        }
        connect_pin $inst $pin [dict get $pins $pin]
    }
    touch $tie
    dict set ::used [$inst getName] [list $use $inst]
    puts "eco2: [$inst getName] as $use"
    return $inst
}

# Chains of the start, for the stitch
set chains [trace_chains $scan_chains]
array set domain_of [clock_domains $scan_clocks]

# Edits ----------------------------------------------------------------

global_route -start_incremental

# S9: clip_write = packet_valid[8] and target 5. The hold mux loads
# request bit 5 on a clip control packet, keeps the mask otherwise, and
# the reset clears it. Names of nets give the sense of the signal.
set decode [nearest_cluster [centre $packet_flop] sdfh]
set rst_n  [nearest_reset_low $cluster_at($decode)]
set mask_leaf [[$packet_flop findITerm CLK] getNet]
if {![ungated_core_leaf $mask_leaf]} {
    fail "the clock of packet_valid\[8\] is gated"
}

set valid_odd       [new_net valid_odd]
set clip_write_high [new_net clip_write_high_n]
set clip_write      [new_net clip_write]
set clip_write_n    [new_net clip_write_n]
set mask_hold       [new_net clip_mask_hold]
set mask_next_n     [new_net clip_mask_next_n]
set mask_next       [new_net clip_mask_next]
set mask_n          [new_net clip_mask_n]
set mask            [new_net clip_mask]
set copy_n          [new_net clip_mask_s11_n]
set copy_east       [new_net clip_mask_s11_east_n]

use_spare $decode nor2  packet_odd       [list A $packet_n B $payload_n(0) Y $valid_odd]
use_spare $decode nand2 target_five_n    [list A $valid_odd B $payload_n(1) Y $clip_write_high]
use_spare $decode nor2  clip_write       [list A $clip_write_high B $payload_n(2) Y $clip_write]
use_spare $decode inv   clip_write_n     [list A $clip_write Y $clip_write_n]
use_spare $decode aoi22 clip_mask_hold   [list A1 $clip_write A2 $payload_n(3) B1 $clip_write_n B2 $mask_n Y $mask_hold]
use_spare $decode nand2 clip_mask_reset  [list A $mask_hold B $rst_n Y $mask_next_n]
use_spare $decode inv   clip_mask_next   [list A $mask_next_n Y $mask_next]
set mask_flop [use_spare $decode sdfh clip_mask_register \
    [list CLK $mask_leaf D $mask_next QN $mask_n SE [[$packet_flop findITerm SE] getNet] SI $mask_n]]
touch $mask_leaf
touch $rst_n
touch $packet_n
foreach bit {0 1 2 3} {
    touch $payload_n($bit)
}

# S10: the copy loads the mask every cycle, beside the lanes' result
# registers, whose centre picks its cluster.
set results {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend results [find_inst "g_lane\\\[$lane\\\].u_color_matrix.result\\\[31\\\]\$_DFF_P_"]
}
set east_x [expr {round([tcl::mathop::+ {*}[lmap inst $results {lindex [centre $inst] 0}]] / double($lanes))}]
set east_y [expr {round([tcl::mathop::+ {*}[lmap inst $results {lindex [centre $inst] 1}]] / double($lanes))}]
set copy_cluster [nearest_cluster [list $east_x $east_y] sdfh]
set copy_leaf [nearest_core_leaf $cluster_at($copy_cluster)]
use_spare $copy_cluster inv clip_mask [list A $mask_n Y $mask]
set copy_flop [use_spare $copy_cluster sdfh clip_mask_copy \
    [list CLK $copy_leaf D $mask QN $copy_n SE [[$packet_flop findITerm SE] getNet] SI $copy_n]]
use_spare $copy_cluster buf clip_mask_copy_east [list A $copy_n Y $copy_east]
touch $copy_leaf

# S11: result bit 31 of each lane takes its old D and the copy's
# complement through a NAND2 and an inverter.
set lane_flags {}
foreach result $results lane {0 1 2 3} {
    set old_d [[$result findITerm D] getNet]
    set cluster [nearest_cluster [centre $result] nand2]
    set flag_n [new_net lane${lane}_flag_n]
    set flag   [new_net lane${lane}_flag]
    use_spare $cluster nand2 lane${lane}_flag_n [list A $old_d B $copy_east Y $flag_n]
    use_spare $cluster inv   lane${lane}_flag   [list A $flag_n Y $flag]
    connect_pin $result D $flag
    lappend lane_flags [list $lane $result $cluster]
}

# Scan -----------------------------------------------------------------

# Each new register joins the clk_core chain hop that it lengthens
# least, preferring a hop whose next flop shares its clock leaf, so that
# the new hop into that flop has no clock skew to hold against. The
# flop after it takes its scan input from the new register, which takes
# what that flop had.
set stitches {}
set stitched {}

proc stitch {flop} {
    global chains domain_of
    set at_flop [centre $flop]
    set leaf [[$flop findITerm CLK] getNet]
    set best ""
    foreach chain $chains {
        lassign $chain index flops
        if {$domain_of([lindex $flops 0]) ne $::scan_core_clock || [llength $flops] >= $::scan_max_length} {
            continue
        }
        for {set position 1} {$position < [llength $flops]} {incr position} {
            set previous [lindex $flops [expr {$position - 1}]]
            set next     [lindex $flops $position]
            set detour [expr {[distance [centre $previous] $at_flop] + [distance [centre $next] $at_flop] \
                - [distance [centre $previous] [centre $next]]}]
            set other_leaf [expr {[[$next findITerm CLK] getNet] ne $leaf}]
            set score [list $other_leaf $detour]
            if {$best eq "" || [lindex $score 0] < [lindex $best 0 0]
                    || ([lindex $score 0] == [lindex $best 0 0] && $detour < [lindex $best 0 1])} {
                set best [list $score $index $position]
            }
        }
    }
    lassign $best score index position
    set at [lsearch -exact -index 0 $chains $index]
    set flops [lindex $chains $at 1]
    set previous [lindex $flops [expr {$position - 1}]]
    set next [lindex $flops $position]
    set scan_in [[$next findITerm SI] getNet]
    set enable  [[$next findITerm SE] getNet]
    set output  [[$flop findITerm QN] getNet]
    connect_pin $flop SI $scan_in
    connect_pin $flop SE $enable
    connect_pin $next SI $output
    lset chains $at 1 [linsert $flops $position $flop]
    lappend ::stitched $next
    lappend ::stitches [list $index $position [$flop getName] [$previous getName] [$next getName] \
        [lindex $score 0] [lindex $score 1]]
    puts [format "eco2: %s joins chain %d before flop %d (%s)%s, %s um longer, %d flops" [$flop getName] $index \
        $position [plain [$next getName]] [expr {[lindex $score 0] ? " on another leaf" : ""}] \
        [microns [lindex $score 1]] [llength [lindex $chains $at 1]]]
}

# The spares' scan pins were placeholders until the stitch.
foreach flop [list $mask_flop $copy_flop] {
    stitch $flop
}

# Record ---------------------------------------------------------------

# Each used spare with its use and the net of every pin, sorted as the
# base record sorts them
proc write_use_record {} {
    set file [open $::use_record_file w]
    puts $file "# $::design spares used by ECO 2. Written by the ECO stage."
    puts $file "# instance use pin=net"
    foreach name [lsort [dict keys $::used]] {
        lassign [dict get $::used $name] use inst
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
        }
        puts $file [format "%-24s %-20s %s" $name $use [join [lsort $pins] " "]]
    }
    close $file
}
write_use_record
check_spares {spare_gates spare_flops}

global_connect
check_placement

# Routing --------------------------------------------------------------

# Only the nets that the edits touched are routed: the router extends
# or mends their wires, and every other net keeps its own unless the
# router has to move it.
puts "eco2: [dict size $used] spares used, [dict size $touched] nets touched"

proc route_touched {round} {
    global_route -end_incremental -congestion_report_file $::reports/eco2_congestion_$round.rpt
    set_thread_count $::route_threads
    detailed_route \
        -output_drc           $::reports/eco2_drc_$round.rpt \
        -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
        -top_routing_layer    [lindex [split $::signal_layers -] 1] \
        -verbose              1
    set_thread_count $::threads
}
route_touched 0

# New paths ------------------------------------------------------------

# Setup into the new registers and result bit 31, hold there and at the
# scan inputs of the new registers and of the flops after them, on
# extracted wires at SS and FF.
proc new_endpoints {} {
    set pins {}
    foreach flop [list $::mask_flop $::copy_flop] {
        lappend pins "[$flop getName]/D" "[$flop getName]/SI"
    }
    foreach entry $::lane_flags {
        lappend pins "[[lindex $entry 1] getName]/D"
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
    puts $file [format "%-52s %9s %9s %9s" endpoint setup_ss hold_ss hold_ff]
    set short {}
    set setup_misses {}
    foreach pin [new_endpoints] {
        set setup [expr {[string match */SI $pin] ? "" : [pin_slack $pin max slow]}]
        set hold_slow [pin_slack $pin min slow]
        set hold_fast [pin_slack $pin min fast]
        puts $file [format "%-52s %9s %9.1f %9.1f" [plain $pin] \
            [expr {$setup eq "" ? "-" : [format %.1f $setup]}] $hold_slow $hold_fast]
        if {min($hold_slow, $hold_fast) < $::new_hold_margin} {
            lappend short $pin
        }
        if {$setup ne "" && $setup < $::new_setup_margin} {
            lappend setup_misses [format "setup into %s is %.1f ps at SS, under %d ps" [plain $pin] $setup \
                $::new_setup_margin]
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
        puts "eco2: $miss"
    }
    if {[llength $setup_misses]} {
        fail "[llength $setup_misses] new paths miss the setup margin, see $::reports/${stage}_new_paths_full.txt"
    }
    return $short
}

extract_routed
set hold_short [new_path_report eco2_routed]

# A new path short of the hold margin takes a spare BUFx4f of the
# cluster nearest its pin, and the touched nets are routed again.
proc spare_delay {pin} {
    set inst [find_inst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    set iterm [$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
    set net [$iterm getNet]
    incr ::delays
    set delayed [new_net hold$::delays]
    set cluster [nearest_cluster [centre $inst] buf]
    use_spare $cluster buf hold$::delays [list A $net Y $delayed]
    connect_pin $inst [[$iterm getMTerm] getName] $delayed
    puts "eco2: spare buffer of $cluster before [plain $pin] for hold"
}

set delays 0
for {set round 1} {[llength $hold_short] && $round <= $hold_rounds} {incr round} {
    global_route -start_incremental
    foreach pin $hold_short {
        spare_delay $pin
    }
    write_use_record
    global_connect
    route_touched $round
    extract_routed
    set hold_short [new_path_report eco2_hold$round]
}
if {[llength $hold_short]} {
    fail "hold stays under $new_hold_margin ps at [join [lmap pin $hold_short { plain $pin }] {, }]"
}

# Checks ---------------------------------------------------------------

check_placement
check_macros
check_supplies
set violations [detailed_route_num_drvs]
set markers [drc_markers $reports/eco2_check_drc.rpt]
check_spares {spare_gates spare_flops}

# Changes against the start ---------------------------------------------

set changed_starts {}
set added 0
array set now {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now($name) 1
    if {![info exists start($name)]} {
        incr added
        lappend changed_starts "added [plain $name] [[$inst getMaster] getName]"
        continue
    }
    lassign $start($name) master location orient
    if {$master ne [[$inst getMaster] getName]} {
        lappend changed_starts "resized [plain $name] $master -> [[$inst getMaster] getName]"
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        lappend changed_starts "moved [plain $name] $location $orient -> [$inst getLocation] [$inst getOrient]"
    }
}
foreach name [array names start] {
    if {![info exists now($name)]} {
        lappend changed_starts "removed [plain $name]"
    }
}

# Report of the edits, for the run record and the moved-net listing
set file [open $reports/eco2_edits.txt w]
puts $file "# spares used: instance, use, cluster grid point"
foreach name [lsort [dict keys $used]] {
    regexp {^(spare_[be][0-9]+_[0-9]+)_} $name -> cluster
    lassign $cluster_at($cluster) x y
    puts $file [format "%-24s %-20s %s %s" $name [lindex [dict get $used $name] 0] [microns $x] [microns $y]]
}
puts $file "# scan stitches: chain, position, new flop, flop before, flop after, other leaf, detour um"
foreach stitch $stitches {
    lassign $stitch index position flop previous next other detour
    puts $file [format "%-6d %6d  %-22s %-48s %-48s %d %s" $index $position $flop [plain $previous] [plain $next] \
        $other [microns $detour]]
}
puts $file "# clock leaves: mask [$mask_leaf getName], copy [$copy_leaf getName]; reset tap [$rst_n getName]"
puts $file "# start cells added, removed, resized or moved"
foreach line $changed_starts {
    puts $file $line
}
puts $file "# nets touched by the edits"
foreach name [lsort [dict keys $touched]] {
    puts $file "touched [plain $name]"
}
close $file

write_timing_reports eco2
save_stage 8_eco2
write_final_views

set figures [concat [list spares_used [dict size $used] spare_delays $delays nets_touched [dict size $touched] \
    start_cells_changed [llength $changed_starts] router_violations $violations drc_markers $markers \
    slvt_pct [slvt_share]] [limit_figures] [timing_figures] [clock_figures]]
write_figures eco2 $figures

if {[llength $changed_starts]} {
    fail "[llength $changed_starts] start cells added, removed, resized or moved, where none may change"
}
if {$violations > 0 || $markers > 0} {
    fail "the ECO leaves $violations routing violations and $markers rule markers,\
        see $reports/eco2_drc_0.rpt and $reports/eco2_check_drc.rpt"
}
if {[dict get $figures slew_misses] + [dict get $figures capacitance_misses] > 0} {
    fail "pins go over their slew or load limits after the ECO"
}
check_clock_figures $figures
