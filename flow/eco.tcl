# ----------------------------------------------------------------------
# eco.tcl  timing ECO on the finished chroma sampler
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/figures.tcl
source flow/spares.tcl
source flow/macros.tcl
set clock_tree_built 1
open_stage 6_finish {slow fast}
set_dont_use $dont_use
routing_adjustments
set reports $layout_dir/reports
set block [ord::get_db_block]

# Routed timing --------------------------------------------------------

# A level may hold data pins under a slew limit of its own, under the
# library's, where sign-off's extraction reads slow nets well over the
# flow's (eco_data_slew_limit, ps).
if {[info exists eco_data_slew_limit]} {
    set_max_transition $eco_data_slew_limit [current_design]
}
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
# margin and no pin goes over its slew or load limit. Where the recovery
# follows the hold repair, a size-down that takes the hold of its output
# or of its inputs' drivers under the repair margin is undone as well,
# and so is one that costs its output more than a step of setup slack:
# such a cell drives a long net, whose routed delay moves far from the
# estimate once the net is routed again.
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

# Pins whose hold a size-down can take: the cell's output, and the
# drivers of its inputs, which see less load.
proc hold_watch_pins {inst} {
    set pins [list [get_pins [$inst getName]/Y]]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isOutputSignal]} {
                lappend pins [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
            }
        }
    }
    return $pins
}

proc hold_slacks {pins} {
    return [lmap pin $pins {get_property $pin slack_min}]
}

# 1 if a pin's hold ends under the repair margin and worse than before
proc hold_lost {pins before} {
    foreach pin $pins was $before now [hold_slacks $pins] {
        if {[string is double -strict $now] && [string is double -strict $was]
                && $now < $::eco_hold_margin && $now < $was - 0.01} {
            return 1
        }
    }
    return 0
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
            if {$::region_recovery_after_hold} {
                set hold_pins [hold_watch_pins $inst]
                set hold_before [hold_slacks $hold_pins]
                set setup_before [get_property [get_pins [$inst getName]/Y] slack_max]
            }
            $inst swapMaster $smaller
            set slack [get_property [get_pins [$inst getName]/Y] slack_max]
            if {$slack < $::region_recovery_margin \
                    || [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > $misses
                    || ($::region_recovery_after_hold && ([hold_lost $hold_pins $hold_before]
                                                          || $setup_before - $slack > $::region_recovery_step))} {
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

# Clock cell changes after the leads ------------------------------------

# A clock cell resized for slew moves the arrivals of the macros behind
# it. Where a half of such a macro then ends under its floor at SS, or
# its hold under the floor at FF, and worse than before, the resize is
# undone, unless its net would then be over the tree's slew aim. Every
# change goes into the record with the halves before, with the change
# and as kept.
set macro_paths [find_macro_paths]
set clock_change_record $reports/clock_cell_changes.txt
set channel [open $clock_change_record w]
puts $channel [format "%-6s %-36s %-22s %-22s %-14s %-48s %s" round cell from to result macro \
    "write / read / hold ps: before -> with the change -> kept"]
close $channel

proc macro_state {} {
    set state [dict create]
    dict for {macro pins} $::macro_paths {
        lassign [macro_judge $macro] lead write read
        dict set state $macro [list $write $read [macro_hold $macro]]
    }
    return $state
}

proc clock_masters {} {
    set masters [dict create]
    foreach driver [clock_tree_drivers {}] {
        set inst [lindex $driver 0]
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc check_clock_changes {round masters before} {
    set changes [dict create]
    dict for {name master} $masters {
        set now [[[$::block findInst $name] getMaster] getName]
        if {$now ne $master} {
            dict set changes $name [list $master $now]
        }
    }
    set behind [dict create]
    dict for {macro pins} $::macro_paths {
        set cells [macro_clock_cells $macro]
        foreach name [dict keys $changes] {
            if {$name in $cells} {
                dict lappend behind $name $macro
            }
        }
    }
    set trial [macro_state]
    set result [dict create]
    for {set pass 0} {$pass < 4} {incr pass} {
        set after [expr {$pass == 0 ? $trial : [macro_state]}]
        set failing {}
        dict for {name macros} $behind {
            if {[dict exists $result $name]} {
                continue
            }
            foreach macro $macros {
                lassign [dict get $before $macro] write read hold
                lassign [dict get $after $macro] write_now read_now hold_now
                if {($write_now < $::macro_half_floor && $write_now < $write - 0.5)
                        || ($read_now < $::macro_half_floor && $read_now < $read - 0.5)
                        || ($hold_now < $::macro_hold_floor && $hold_now < $hold - 0.5)} {
                    lappend failing $name
                    break
                }
            }
        }
        if {![llength $failing]} {
            break
        }
        # A change that keeps its net within the slew aim stays, since
        # the aim is the layout's limit; the macros then keep what the
        # repair in this round gives them.
        foreach name $failing {
            set inst [$::block findInst $name]
            lassign [dict get $changes $name] old new
            $inst swapMaster [[ord::get_db] findMaster $old]
            set output [expr {[string match ICG* $old] ? "GCLK" : "Y"}]
            if {[output_net_slew $inst $output] > $::clock_slew_aim} {
                $inst swapMaster [[ord::get_db] findMaster $new]
                dict set result $name "kept for slew"
            } else {
                dict set result $name undone
            }
        }
    }
    set final [macro_state]
    set undone 0
    set channel [open $::clock_change_record a]
    dict for {name change} $changes {
        set verdict [expr {[dict exists $result $name] ? [dict get $result $name] : "kept"}]
        if {$verdict eq "undone"} {
            incr undone
        }
        set macros [expr {[dict exists $behind $name] ? [dict get $behind $name] : {}}]
        if {![llength $macros]} {
            puts $channel [format "%-6s %-36s %-22s %-22s %-14s %s" $round $name {*}$change $verdict "no macro behind it"]
        }
        foreach macro $macros {
            puts $channel [format "%-6s %-36s %-22s %-22s %-14s %-48s %s -> %s -> %s" $round $name {*}$change $verdict \
                [string map {\\ {}} $macro] \
                [join [lmap value [dict get $before $macro] {format %.1f $value}] " / "] \
                [join [lmap value [dict get $trial $macro] {format %.1f $value}] " / "] \
                [join [lmap value [dict get $final $macro] {format %.1f $value}] " / "]]
        }
    }
    close $channel
    puts "eco: round $round, [dict size $changes] clock cells resized, $undone undone for the macros behind them"
    return [expr {[dict size $changes] - $undone}]
}

# Leakage recovery -----------------------------------------------------

# Leakage of each cell at TT, pW: the mean of its states in the
# library, which gives no figure for the cell as a whole. Each state
# stands once for each supply pin, with VSS at 0, so VDD's are taken.
proc tt_leakage_table {} {
    set table [dict create]
    foreach vt $::vt_flavours {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            set file [lindex [lsort [glob -nocomplain \
                $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_2*.lib*]] 0]
            if {$file eq ""} {
                fail "no $group ${vt}VT TT library in $::platform_dir"
            }
            set channel [open $file rb]
            set data [read $channel]
            close $channel
            if {[string match *.gz $file]} {
                set data [zlib gunzip $data]
            }
            foreach {start} [regexp -all -indices -inline {\n  cell \(} $data] {
                set begin [lindex $start 0]
                set end [string first "\n  cell (" $data [expr {$begin + 1}]]
                set cell [string range $data $begin [expr {$end < 0 ? "end" : $end}]]
                if {![regexp {cell \((\S+)\)} $cell -> name]} {
                    continue
                }
                set values [regexp -all -inline \
                    {leakage_power \(\) \{[^\}]*value : ([0-9.eE+-]+);[^\}]*related_pg_pin : VDD;} $cell]
                set sum 0.0
                set count 0
                foreach {match value} $values {
                    set sum [expr {$sum + $value}]
                    incr count
                }
                if {$count} {
                    dict set table $name [expr {$sum / $count}]
                }
            }
        }
    }
    return $table
}

# total leakage of the standard cells at TT, uW
proc tt_leakage {table} {
    set total 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[dict exists $table $name]} {
            set total [expr {$total + [dict get $table $name]}]
        }
    }
    return [expr {$total * 1e-6}]
}

# SLVT cells whose paths keep the margin take their LVT twin again. The
# flavours share footprint and pins, so no wire changes. Cells are
# swapped in batches, those with the most slack first; a swapped cell
# on a path that then ends under the setup margin at SS, or under the
# hold floor at SS or FF, takes SLVT back.
proc recover_leakage {setup_margin hold_floor} {
    set candidates {}
    foreach cell [get_cells *] {
        set inst [db_inst [get_full_name $cell]]
        if {$inst eq "NULL"} {
            continue
        }
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} twin] || [[ord::get_db] findMaster $twin] eq "NULL"
                || [regexp {^(ICG|HB|TAPCELL|FILLER|DECAP)} $master]
                || [regexp {^(clkbuf|macro_clock|hold|spare_)} $name]} {
            continue
        }
        set worst 1e9
        foreach pin [get_pins -of_objects $cell] {
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack]} {
                set worst [expr {min($worst, $slack)}]
            }
        }
        if {$worst < 1e4 && $worst > $setup_margin + $::leakage_slack_room} {
            lappend candidates [list $inst $worst $master $twin]
        }
    }
    set candidates [lsort -real -decreasing -index 1 $candidates]
    set ::leakage_returned 0
    set ::leakage_limit_misses [limit_misses]
    set kept 0
    if {$::leakage_endpoint_check} {
        set ::leakage_under [endpoints_under $setup_margin $hold_floor]
        set ::leakage_batches_undone 0
    }
    for {set first 0} {$first < [llength $candidates]} {incr first $::leakage_batch} {
        set batch [lrange $candidates $first [expr {$first + $::leakage_batch - 1}]]
        if {$::leakage_endpoint_check} {
            incr kept [try_lvt_batch_endpoints $batch $setup_margin $hold_floor]
        } else {
            incr kept [try_lvt_batch $batch $setup_margin $hold_floor]
        }
    }
    # a cell given back in a pass may be kept when its batch is retried
    if {$::leakage_endpoint_check} {
        set ::leakage_returned [expr {[llength $candidates] - $kept}]
    }
    return [list $kept $::leakage_returned]
}

# Endpoints under a goal, setup at SS under the setup margin and hold at
# SS and FF under the floor, as check/corner/pin -> {slack path}.
proc endpoints_under {setup_margin hold_floor} {
    set under [dict create]
    foreach {delay corner goal} [list max slow $setup_margin min slow $hold_floor min fast $hold_floor] {
        foreach path [find_timing_paths -path_delay $delay -corner $corner -slack_max $goal \
                -group_path_count 100000 -endpoint_path_count 1] {
            set key $delay/$corner/[get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            if {![dict exists $under $key] || $slack < [lindex [dict get $under $key] 0]} {
                dict set under $key [list $slack $path]
            }
        }
    }
    return $under
}

# Paths of the endpoints that a change took under their goal, or made
# worse where they were under it already.
proc endpoints_lost {before after} {
    set lost {}
    dict for {key entry} $after {
        lassign $entry slack path
        if {![dict exists $before $key] || $slack < [lindex [dict get $before $key] 0] - 0.01} {
            lappend lost $path
        }
    }
    return $lost
}

# Batch cells on a path or loading one of its nets through a side input
proc batch_cells_on {paths batch} {
    set found [dict create]
    foreach path $paths {
        foreach point [get_property $path points] {
            set iterm [db_iterm [get_property $point pin]]
            if {$iterm eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            set insts [expr {$net eq "NULL" ? [list [$iterm getInst]] : [lmap load [$net getITerms] {$load getInst}]}]
            foreach inst $insts {
                if {[dict exists $batch [$inst getName]]} {
                    dict set found [$inst getName] 1
                }
            }
        }
    }
    return [dict keys $found]
}

# One batch judged on every endpoint: the cells on the paths of the
# endpoints that it loses, and those that load their nets, take SLVT
# back. A batch that still loses an endpoint, or leaves a pin over its
# slew or load limit, is undone and tried again in halves, down to a few
# cells.
proc try_lvt_batch_endpoints {candidates setup_margin hold_floor} {
    set batch [dict create]
    foreach candidate $candidates {
        lassign $candidate inst slack master twin
        $inst swapMaster [[ord::get_db] findMaster $twin]
        dict set batch [$inst getName] [list $inst $master]
    }
    for {set pass 0} {$pass < 8} {incr pass} {
        set after [endpoints_under $setup_margin $hold_floor]
        set lost [endpoints_lost $::leakage_under $after]
        if {![llength $lost]} {
            break
        }
        set back 0
        foreach name [batch_cells_on $lost $batch] {
            lassign [dict get $batch $name] inst master
            $inst swapMaster [[ord::get_db] findMaster $master]
            dict unset batch $name
            incr back
        }
        incr ::leakage_returned $back
        if {$back == 0} {
            break
        }
    }
    if {[llength $lost]} {
        set after [endpoints_under $setup_margin $hold_floor]
        set lost [endpoints_lost $::leakage_under $after]
    }
    if {![llength $lost] && [limit_misses] <= $::leakage_limit_misses} {
        set ::leakage_under $after
        return [dict size $batch]
    }
    dict for {name entry} $batch {
        lassign $entry inst master
        $inst swapMaster [[ord::get_db] findMaster $master]
    }
    incr ::leakage_batches_undone
    if {[llength $candidates] <= $::leakage_smallest_batch} {
        incr ::leakage_returned [dict size $batch]
        return 0
    }
    set half [expr {[llength $candidates] / 2}]
    return [expr {[try_lvt_batch_endpoints [lrange $candidates 0 [expr {$half - 1}]] $setup_margin $hold_floor]
                  + [try_lvt_batch_endpoints [lrange $candidates $half end] $setup_margin $hold_floor]}]
}

proc limit_misses {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# One batch: a swapped cell on a path that ends under a margin takes
# SLVT back, and a batch that leaves a pin over its slew or load limit
# is undone and tried again in halves, down to a few cells.
proc try_lvt_batch {candidates setup_margin hold_floor} {
    set batch [dict create]
    foreach candidate $candidates {
        lassign $candidate inst slack master twin
        $inst swapMaster [[ord::get_db] findMaster $twin]
        dict set batch [$inst getName] [list $inst $master]
    }
    for {set pass 0} {$pass < 8} {incr pass} {
        set paths [concat \
            [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
                 -group_path_count 10000 -endpoint_path_count 1] \
            [find_timing_paths -path_delay min -corner slow -slack_max $hold_floor \
                 -group_path_count 10000 -endpoint_path_count 1] \
            [find_timing_paths -path_delay min -corner fast -slack_max $hold_floor \
                 -group_path_count 10000 -endpoint_path_count 1]]
        set back 0
        foreach path $paths {
            foreach point [get_property $path points] {
                if {[catch {get_cells -of_objects [get_property $point pin]} cell] || $cell eq ""} {
                    continue
                }
                set inst [db_inst [get_full_name $cell]]
                if {$inst eq "NULL"} {
                    continue
                }
                set key [$inst getName]
                if {[dict exists $batch $key]} {
                    lassign [dict get $batch $key] inst master
                    $inst swapMaster [[ord::get_db] findMaster $master]
                    dict unset batch $key
                    incr back
                }
            }
        }
        incr ::leakage_returned $back
        if {$back == 0} {
            break
        }
    }
    if {[limit_misses] <= $::leakage_limit_misses} {
        return [dict size $batch]
    }
    dict for {name entry} $batch {
        lassign $entry inst master
        $inst swapMaster [[ord::get_db] findMaster $master]
    }
    if {[llength $candidates] <= $::leakage_smallest_batch} {
        incr ::leakage_returned [dict size $batch]
        return 0
    }
    set half [expr {[llength $candidates] / 2}]
    return [expr {[try_lvt_batch [lrange $candidates 0 [expr {$half - 1}]] $setup_margin $hold_floor]
                  + [try_lvt_batch [lrange $candidates $half end] $setup_margin $hold_floor]}]
}

# After the last repair: the SLVT share and the leakage at TT before
# and after, as figures of the stage.
proc leakage_step {} {
    set table [tt_leakage_table]
    set share_before [slvt_share]
    set leakage_before [tt_leakage $table]
    if {$::leakage_endpoint_check} {
        set timing_before [timing_figures]
    }
    lassign [recover_leakage $::eco_setup_margin $::eco_hold_floor] kept returned
    set figures [list slvt_pct_before $share_before leakage_tt_uw_before $leakage_before \
        leakage_lvt_swaps $kept leakage_slvt_back $returned slvt_pct [slvt_share] leakage_tt_uw [tt_leakage $table]]
    if {$::leakage_endpoint_check} {
        foreach name {setup_wns_slow hold_worst_slow hold_worst_fast} {
            lappend figures ${name}_before_recovery [dict get $timing_before $name]
        }
        lappend figures leakage_batches_undone $::leakage_batches_undone
        puts [format "eco: leakage recovery, setup %.1f -> %.1f ps at SS, hold %.1f -> %.1f ps at SS, %.1f -> %.1f ps at FF, %d batches undone" \
            [dict get $timing_before setup_wns_slow] [worst_slack -max -corner slow] \
            [dict get $timing_before hold_worst_slow] [worst_slack -min -corner slow] \
            [dict get $timing_before hold_worst_fast] [worst_slack -min -corner fast] $::leakage_batches_undone]
    }
    write_figures eco_leakage [concat $figures [timing_figures]]
    puts [format "eco: %d SLVT cells back to LVT (%d returned to SLVT), SLVT %.1f -> %.1f %%, leakage at TT %.1f -> %.1f uW" \
        $kept $returned $share_before [slvt_share] $leakage_before [tt_leakage $table]]
    return $figures
}

# Misses kept as figures ------------------------------------------------

# Hold under the floor and each region's density against its budget, as
# figures of the stage and log lines, for a level that completes its ECO
# with a miss.
proc eco_misses {figures} {
    global regions region_rows region_cells planned_density
    set hold [expr {min([dict get $figures hold_worst_slow], [dict get $figures hold_worst_fast])}]
    set hold_miss [expr {$hold < $::eco_hold_floor}]
    if {$hold_miss} {
        puts [format "eco: hold floor miss, %.1f ps at SS and %.1f ps at FF, under the floor of %s ps" \
            [dict get $figures hold_worst_slow] [dict get $figures hold_worst_fast] $::eco_hold_floor]
    }
    set misses [list hold_floor_miss $hold_miss]
    uplevel #0 {source scripts/region_density.tcl}
    set dbu [$::block getDbUnitsPerMicron]
    set over 0
    foreach {region boxes} $regions {
        set density [expr {100.0 * $region_cells($region) / $region_rows($region)}]
        lappend misses ${region}_density_pct $density
        if {$density > $planned_density($region)} {
            incr over
            set excess [expr {($region_cells($region) - $planned_density($region) / 100.0 * $region_rows($region)) / $dbu / $dbu}]
            puts [format "eco: region budget miss, %s at %.2f %%, %.1f um2 over its budget of %s %%" \
                $region $density $excess $planned_density($region)]
        }
    }
    lappend misses region_budget_misses $over
    return $misses
}

# Pins over their slew or load limits with the clock paths held to the
# sign-off bar rather than to the tree's own aim
proc electrical_misses {} {
    set_max_transition $::clock_max_slew -clock_path [all_clocks]
    set figures [limit_figures]
    set_max_transition $::clock_slew_aim -clock_path [all_clocks]
    return [expr {[dict get $figures slew_misses] + [dict get $figures capacitance_misses]}]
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
    set leakage [leakage_step]
    check_spares {spare_gates spare_flops}
    save_stage 7_eco
    write_final_views
    set figures [concat [list cells_changed 0 slvt_swaps $swaps] $leakage [limit_figures] [timing_figures] [clock_figures]]
    if {$eco_record_misses} {
        set figures [concat $figures [eco_misses $figures]]
    }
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
    if {!$::region_recovery_after_hold} {
        set over [region_over]
        if {[llength $over]} {
            recover_region_area $over
        }
    }
    # A resized clock cell moves the arrivals of its branch, so setup and
    # hold are repaired again in the same round.
    set clock_cells 0
    if {$limits_short} {
        set masters [clock_masters]
        set state [macro_state]
        # a larger driver loads the net above it, which the next pass takes
        for {set pass 0} {$pass < 4} {incr pass} {
            if {[repair_clock_slews $::eco_clock_slew_aim \
                    [concat $::clock_buffers $::clock_buffer_largest $::clock_buffer_routed]] == 0} {
                break
            }
        }
        set clock_cells [check_clock_changes $round $masters $state]
        puts "eco: $clock_cells clock buffers, lead buffers and clock gates one size up for slew"
        repair_limits
    }
    if {$setup_short || $clock_cells} {
        swap_to_margin "eco: round $round" $::eco_swap_margin
        repair_timing -setup -setup_margin $::eco_setup_margin -skip_vt_swap {*}$::router_setup_args
    }
    if {$hold_short || $clock_cells} {
        repair_hold $::eco_hold_margin
    }
    if {$::region_recovery_after_hold} {
        set over [region_over]
        if {[llength $over]} {
            puts "eco: round $round, region excess judged after the hold repair"
            recover_region_area $over
        }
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
set leakage [leakage_step]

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
    slvt_swaps $swaps] $leakage \
    [limit_figures] [timing_figures] [clock_figures]]
if {$eco_record_misses} {
    set figures [concat $figures [eco_misses $figures]]
}

# Where the only misses are clock pins between the tree's aim and the
# sign-off bar, the level may keep them as a figure, which the clock
# tree check then fails on.
set limit_misses [expr {[dict get $figures slew_misses] + [dict get $figures capacitance_misses]}]
set tree_misses_only 0
if {$limit_misses > 0 && $eco_record_tree_misses && [electrical_misses] == 0} {
    set tree_misses_only 1
    set worst $scan_core_clock
    if {[dict get $figures ${scan_fill_clock}_slew_max] > [dict get $figures ${scan_core_clock}_slew_max]} {
        set worst $scan_fill_clock
    }
    puts [format "eco: clock tree miss, %d clock pins over the tree's aim of %s ps, the worst %.1f ps at %s" \
        $limit_misses $clock_slew_aim [dict get $figures ${worst}_slew_max] [dict get $figures ${worst}_slew_pin]]
    lappend figures tree_aim_misses $limit_misses
}
write_figures eco $figures
write_timing_reports eco

if {$violations > 0 || $markers > 0} {
    fail "the ECO leaves $violations routing violations and $markers rule markers,\
        see $reports/eco_drc.rpt and $reports/eco_check_drc.rpt"
}
if {$limit_misses > 0 && !$tree_misses_only} {
    fail "pins stay over their slew or load limits after the ECO"
}
if {!$eco_record_misses} {
    if {min([dict get $figures hold_worst_slow], [dict get $figures hold_worst_fast]) < $eco_hold_floor} {
        fail "hold stays under the floor of $eco_hold_floor ps after $eco_rounds rounds"
    }

    # The last round's hold cells and clock sizes come after its
    # size-down, so the budgets are judged again here.
    source scripts/region_density.tcl
    foreach {region boxes} $regions {
        set density [expr {100.0 * $region_cells($region) / $region_rows($region)}]
        if {$density > $planned_density($region)} {
            fail [format "the %s ends at %.2f %%, over its budget of %s %%" $region $density $planned_density($region)]
        }
    }
}
set tree_slew [worst_tree_slew]
if {$tree_slew > $eco_clock_slew_aim} {
    puts [format "eco: worst clock tree pin %.1f ps at SS, over the ECO's aim of %s ps" $tree_slew $eco_clock_slew_aim]
}
check_clock_figures $figures
