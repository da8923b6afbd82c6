# ----------------------------------------------------------------------
# scan_reorder.tcl  scan chains regrouped by clock leaf after the tree
# ----------------------------------------------------------------------

# A shift link between flip-flops of two leaf nets carries the skew
# between them into its hold check, while a link inside one leaf has
# none. Each chain keeps its flip-flops, its domain, its ends and its
# synchronizer pairs, and is walked again leaf by leaf: the leaves in
# the order of their flip-flops' mean place in the chain as stitched,
# the flip-flops of a leaf in their order as stitched.

set block [ord::get_db_block]

proc leaf_net {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        fail "scan flop [$inst getName] has no clock net"
    }
    return [$net getName]
}

# Net between a chain's head and its first SI, and the pin that the
# last QN drives towards scan_out, through the port buffers. The pin
# stays below the first net that also feeds logic: a slew buffer there
# may serve the flip-flop's function as well as the chain, and moving
# it took the fill FIFO's synchronized flush away from its logic in a
# trial.
proc chain_tail_sink {chain last} {
    set net [[port_net "scan_out\[$chain\]"] getNet]
    set qn_net [[$last findITerm QN] getNet]
    set sink ""
    set shared 0
    while {$net ne $qn_net} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
            fail "scan_out\[$chain\] is not reached from [$last getName] through buffers"
        }
        set pin [$driver findITerm A]
        if {!$shared} {
            set sink $pin
        }
        set net [$pin getNet]
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads > 1} {
            set shared 1
        }
    }
    return $sink
}

# Buffers left with no load once their SI moved, and their nets.
proc remove_unloaded {net} {
    set removed 0
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
            break
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
    return $removed
}

set reorder_flops {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        lappend reorder_flops $inst
    }
}
array set reorder_second [synchronizer_stages $reorder_flops [clock_domains $scan_clocks]]

set crossings_before 0
set crossings_after  0
set buffers_removed  0
foreach entry [trace_chains $scan_chains] {
    lassign $entry chain flops
    set head_net [[[lindex $flops 0] findITerm SI] getNet]
    set sink [chain_tail_sink $chain [lindex $flops end]]

    # units: a synchronizer's first stage carries its second stage
    set seconds {}
    foreach inst $flops {
        if {[info exists reorder_second($inst)]} {
            lappend seconds $reorder_second($inst)
        }
    }
    set leaves [dict create]
    set position 0
    set last_leaf ""
    foreach inst $flops {
        set leaf [leaf_net $inst]
        if {$last_leaf ne "" && $leaf ne $last_leaf} {
            incr crossings_before
        }
        set last_leaf $leaf
        if {$inst ni $seconds} {
            dict lappend leaves $leaf [list $position $inst]
        }
        incr position
    }
    set ranked {}
    dict for {leaf units} $leaves {
        set sum 0.0
        foreach unit $units {
            set sum [expr {$sum + [lindex $unit 0]}]
        }
        lappend ranked [list [expr {$sum / [llength $units]}] $leaf]
    }
    set order {}
    foreach rank [lsort -real -index 0 $ranked] {
        foreach unit [dict get $leaves [lindex $rank 1]] {
            set inst [lindex $unit 1]
            lappend order $inst
            if {[info exists reorder_second($inst)]} {
                lappend order $reorder_second($inst)
            }
        }
    }
    if {[llength $order] != [llength $flops]} {
        fail "chain $chain would hold [llength $order] flops after regrouping, not [llength $flops]"
    }
    set last_leaf ""
    foreach inst $order {
        set leaf [leaf_net $inst]
        if {$last_leaf ne "" && $leaf ne $last_leaf} {
            incr crossings_after
        }
        set last_leaf $leaf
    }

    # Restitch: the head net feeds the first SI, each QN the next SI,
    # and the last QN the scan_out side.
    set old_nets {}
    set net $head_net
    foreach inst $order {
        set si [$inst findITerm SI]
        set old [$si getNet]
        if {$old ne $net} {
            $si disconnect
            $si connect $net
            lappend old_nets $old
        }
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            fail "scan flop [$inst getName] has no QN net"
        }
    }
    if {[$sink getNet] ne $net} {
        $sink disconnect
        $sink connect $net
    }
    foreach old $old_nets {
        incr buffers_removed [remove_unloaded $old]
    }
}
puts "scan reorder: $crossings_before leaf crossings before, $crossings_after after,\
    $buffers_removed unloaded buffers removed"
