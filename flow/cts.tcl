# ----------------------------------------------------------------------
# cts.tcl  clock trees and timing repair of the chroma sampler
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/figures.tcl
source flow/spares.tcl
open_stage 3_place {slow fast}
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Macro clock inverters ------------------------------------------------

# Every macro samples on the falling edge of clk_core through its
# wrapper's inverter, and synthesis merged the wrappers' inverters into
# one cell. Each macro gets a copy of its own beside its clock pin, so
# that the tree reaches it with one short leaf, balanced with the
# registers from the same root.
set merged {}
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match INV* [[$driver getMaster] getName]]} {
        fail "the clock pin of [$inst getName] is not driven by an inverter"
    }
    lappend merged $driver
    lappend macro_pins $pin
}
set merged [lsort -unique $merged]
set clock_net [[[lindex $merged 0] findITerm A] getNet]
if {[$clock_net getName] ne $scan_core_clock} {
    fail "the macro clock inverters are fed by [$clock_net getName], not $scan_core_clock"
}

set inverter_master [[ord::get_db] findMaster $macro_clock_inverter]
set index 0
foreach pin $macro_pins {
    set macro [$pin getInst]
    set inverter [odb::dbInst_create $block $inverter_master "macro_clock_inverter_$index"]
    set net [odb::dbNet_create $block "macro_clock_$index"]
    $net setSigType CLOCK
    [$inverter findITerm A] connect $clock_net
    [$inverter findITerm Y] connect $net
    $pin disconnect
    $pin connect $net

    # beside the pin, on the channel side of the macro's pin edge
    set pin_box [$pin getBBox]
    set macro_box [$macro getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
        set x [expr {[$macro_box xMin] - round(($macro_halo + 1.0) * $dbu)}]
    } else {
        set x [expr {[$macro_box xMax] + round($macro_halo * $dbu)}]
    }
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    incr index
}
foreach inverter $merged {
    set output_net [[$inverter findITerm Y] getNet]
    odb::dbInst_destroy $inverter
    if {[llength [$output_net getITerms]] == 0} {
        odb::dbNet_destroy $output_net
    }
}
global_connect
detailed_placement
puts "macro clock inverters: $index, one for each macro"

# Clock trees ----------------------------------------------------------

# The read half of a macro path has far less room than the write half,
# so every macro is clocked ahead of the registers. The tree builder
# takes a latency set on a clock pin as skew to build, so each macro's
# clock pin first asks for a part of the lead, which every macro then
# gets wherever its branch lies.
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_clock_pins "[$inst getName]/clk"
    }
}
if {[llength $macro_clock_pins] != $macro_count} {
    fail "found [llength $macro_clock_pins] macro clock pins, expected $macro_count"
}
set_clock_latency -$macro_clock_skew [get_pins $macro_clock_pins]

estimate_parasitics -placement
clock_tree_synthesis -latency_as_skew \
    -buf_list      $clock_buffers \
    -root_buf      $clock_root_buffer \
    -max_skew      $clock_max_skew \
    -max_sink_slew $clock_slew_aim
report_cts -out_file $layout_dir/reports/cts.txt
detailed_placement

# Port budgets now count from the tree's mean arrival.
set clock_tree_built 1
read_constraints
estimate_parasitics -placement
write_figures cts_tree [concat [timing_figures] [clock_figures]]

# Macro clock lead -----------------------------------------------------

# The rest of the lead comes from moving each macro's inverter up the
# tree, a buffer at a time, until its clock pin leads the registers'
# mean arrival by the set amount, or until the move would take the slew
# of the net over the tree's aim even with the net's driver sized up,
# one size past the tree's largest buffer at most. A buffer left
# without loads is removed.
proc macro_clock_pin {inverter} {
    foreach iterm [[[$inverter findITerm Y] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    fail "macro clock inverter [$inverter getName] drives no macro"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# worst slew, ps, at the pins of a net
proc net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
        if {[string is double -strict $slew]} {
            set worst [expr {max($worst, $slew)}]
        }
    }
    return $worst
}

set register_mean [dict get [clock_figures] ${scan_core_clock}_latency_mean]
set inverters {}
foreach inst [$block getInsts] {
    if {[string match macro_clock_inverter_* [$inst getName]]} {
        lappend inverters $inst
    }
}
set moves 0
foreach inverter $inverters {
    set pin [macro_clock_pin $inverter]
    for {set step 0} {$step < $macro_clock_steps} {incr step} {
        set arrival [clock_arrival [get_pins $pin] slow $scan_core_clock]
        if {$arrival eq ""} {
            fail "no clock arrival at $pin"
        }
        if {$register_mean - $arrival >= $macro_clock_lead} {
            break
        }
        set net    [[$inverter findITerm A] getNet]
        set buffer [net_driver $net]
        if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
            break
        }
        set upper [[$buffer findITerm A] getNet]
        [$inverter findITerm A] disconnect
        [$inverter findITerm A] connect $upper
        estimate_parasitics -placement
        # a driver of the upper net too weak for the added wire is sized up
        set upper_driver [net_driver $upper]
        set upper_master [$upper_driver getMaster]
        foreach size [list $clock_root_buffer $clock_buffer_largest] {
            if {[net_slew $upper] <= $clock_slew_aim} { break }
            $upper_driver swapMaster [[ord::get_db] findMaster $size]
            estimate_parasitics -placement
        }
        if {[net_slew $upper] > $clock_slew_aim} {
            $upper_driver swapMaster $upper_master
            [$inverter findITerm A] disconnect
            [$inverter findITerm A] connect $net
            estimate_parasitics -placement
            break
        }
        if {[llength [$net getITerms]] == 1} {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
        }
        incr moves
    }
}
# A whole step up the tree moves a clock pin by a leaf stage, about
# 50 ps at SS, which is more than a vertical table's write half can
# give. A macro still short of its aim hangs its inverter on one of the
# two nets above its driver instead, through a buffer of its own, of
# the net, spot and size that bring its lead nearest the aim without
# taking either net over the slew aim.
proc macro_lead_aim {pin} {
    if {[macro_role [[$pin getInst] getName]] eq "vertical"} {
        return $::macro_clock_lead_vertical
    }
    return $::macro_clock_lead
}

set lead_buffers 0
foreach inverter $inverters {
    set pin  [macro_clock_pin $inverter]
    set aim  [macro_lead_aim [[$block findInst [lindex [split $pin /] 0]] findITerm clk]]
    set lead [expr {$register_mean - [clock_arrival [get_pins $pin] slow $scan_core_clock]}]
    set net  [[$inverter findITerm A] getNet]
    if {$lead >= $aim} {
        continue
    }

    # the nets above, each with the spot where its branch leaves it
    set taps {}
    set driver [net_driver $net]
    for {set level 0} {$level < 2} {incr level} {
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set upper [[$driver findITerm A] getNet]
        lappend taps [list $upper [$driver getLocation]]
        set driver [net_driver $upper]
    }
    if {![llength $taps]} {
        continue
    }

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $macro_lead_buffers 0]] \
        "macro_clock_lead_buffer_$lead_buffers"]
    set branch [odb::dbNet_create $block "macro_clock_lead_$lead_buffers"]
    $branch setSigType CLOCK
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $branch
    [$inverter findITerm A] disconnect
    [$inverter findITerm A] connect $branch

    # the buffer stands at the tap, halfway to the inverter or beside it
    lassign [$inverter getLocation] inverter_x inverter_y
    set best ""
    foreach tap $taps {
        lassign $tap upper location
        lassign $location tap_x tap_y
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $upper
        foreach share {0.0 0.5 1.0} {
            set spot [list [expr {round($tap_x + $share * ($inverter_x - $tap_x))}] \
                           [expr {round($tap_y + $share * ($inverter_y - $tap_y))}]]
            $buffer setLocation {*}$spot
            foreach size $macro_lead_buffers {
                $buffer swapMaster [[ord::get_db] findMaster $size]
                estimate_parasitics -placement
                if {[net_slew $upper] > $clock_slew_aim || [net_slew $branch] > $clock_slew_aim} {
                    continue
                }
                set trial [expr {$register_mean - [clock_arrival [get_pins $pin] slow $scan_core_clock]}]
                if {$best eq "" || abs($trial - $aim) < abs([lindex $best 3] - $aim)} {
                    set best [list $upper $spot $size $trial]
                }
            }
        }
    }
    if {$best eq "" || abs([lindex $best 3] - $aim) >= abs($lead - $aim)} {
        [$inverter findITerm A] disconnect
        [$inverter findITerm A] connect $net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $branch
        estimate_parasitics -placement
        continue
    }
    lassign $best upper spot size trial
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $upper
    $buffer setLocation {*}$spot
    $buffer swapMaster [[ord::get_db] findMaster $size]
    if {[llength [$net getITerms]] == 1} {
        set unused [net_driver $net]
        odb::dbInst_destroy $unused
        odb::dbNet_destroy $net
    }
    estimate_parasitics -placement
    puts [format "macro clock lead: %s from %.1f to %.1f ps by %s on %s" [string map {\\ {}} $pin] \
        $lead $trial $size [$upper getName]]
    incr lead_buffers
}
puts "macro clock lead: $lead_buffers lead buffers"

detailed_placement
estimate_parasitics -placement
puts "macro clock lead: $moves moves, register mean [format %.1f $register_mean] ps"
foreach pin $macro_clock_pins {
    set lead [expr {$register_mean - [clock_arrival [get_pins $pin] slow $scan_core_clock]}]
    puts [format "macro clock lead: %-52s %6.1f ps" [string map {\\ {}} $pin] $lead]
}

# Spare flip-flops -----------------------------------------------------

check_spares spare_gates
puts "spare flip-flops: [create_spares $spare_flops] in [llength [spare_grid $block]] clusters"
write_spare_record

# Timing repair --------------------------------------------------------

# The failing paths take SLVT first, and the repair then changes only
# the cells of paths still short. The repair is told to keep threshold
# voltages: with swaps allowed, its sizing pass traded slack on paths
# that met for leakage and left the filter sums 40 ps short. It still
# sizes the macro clock inverters into SLVT cells of other sizes. The
# timer keeps the SI checks with scan_en held low, so the hold repair
# also covers the shift paths.
repair_limits
swap_to_margin cts $cts_setup_margin
repair_timing -setup -setup_margin $cts_setup_margin -skip_vt_swap {*}$router_setup_args
repair_hold $hold_margin
detailed_placement
check_placement

# Stage checks ---------------------------------------------------------

check_macros
check_supplies
estimate_parasitics -placement

set figures [concat [limit_figures] [timing_figures] [clock_figures]]
write_figures cts $figures
report_clock_skew > $layout_dir/reports/cts_skew.txt
write_timing_reports cts

check_clock_figures $figures
report_spare_ties
check_spares {spare_gates spare_flops}

save_stage 4_cts
