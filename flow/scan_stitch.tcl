# ----------------------------------------------------------------------
# scan_stitch.tcl  scan chains stitched by placed location
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Clock domains --------------------------------------------------------

array set domain_of [clock_domains $scan_clocks]

set flops {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        if {![info exists domain_of($inst)]} {
            fail "scan flop [$inst getName] is reached by no clock"
        }
        lappend flops $inst
    }
}

# Synchronizers --------------------------------------------------------

# A first stage samples another domain or an asynchronous port. Its
# second stage follows it in the chain, so that it drives no other flop
# and never ends a chain.
array set second_stage [synchronizer_stages $flops [array get domain_of]]
array set is_second {}
foreach inst [array names second_stage] {
    set is_second($second_stage($inst)) 1
}
puts "scan stitch: [array size second_stage] synchronizer first stages"

# Chains by location ---------------------------------------------------

# Each domain is cut into bands of equal count by height, and each band
# runs west to east in columns walked up and down in turn.
array set units_of {}
foreach inst $flops {
    if {[info exists is_second($inst)]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend units_of($domain_of($inst)) [list $x $y $inst]
}

set chain_plan {}
set next_chain 0
foreach {clock chains} [list $scan_fill_clock $scan_fill_chains $scan_core_clock \
                             [expr {$scan_chains - $scan_fill_chains}]] {
    set units [lsort -real -index 1 $units_of($clock)]
    set total [llength $units]
    for {set band 0} {$band < $chains} {incr band} {
        set first_unit [expr {$band * $total / $chains}]
        set last_unit  [expr {($band + 1) * $total / $chains - 1}]
        set walk {}
        foreach unit [lrange $units $first_unit $last_unit] {
            lassign $unit x y inst
            set column [expr {int(floor($x / $scan_column_width))}]
            set key [expr {$column % 2 == 0 ? $y : -$y}]
            lappend walk [list $column $key $inst]
        }
        set order {}
        foreach unit [lsort -integer -index 0 [lsort -real -index 1 $walk]] {
            set inst [lindex $unit 2]
            lappend order $inst
            if {[info exists second_stage($inst)]} {
                lappend order $second_stage($inst)
            }
        }
        if {[llength $order] > $scan_max_length} {
            fail "chain $next_chain on $clock holds [llength $order] flops, over $scan_max_length"
        }
        lappend chain_plan $next_chain $clock $order
        incr next_chain
    }
}

# Stitching ------------------------------------------------------------

# The scan outputs are tied low in the netlist: their drivers go first,
# with the tie cells that fed nothing else.
proc remove_dead_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        $iterm disconnect
        set inputs {}
        set used 0
        foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net eq "NULL" || [[$other getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$other isOutputSignal]} {
                set used 1
            } else {
                lappend inputs $other_net
            }
        }
        if {$used} {
            continue
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
                remove_dead_driver $input
                odb::dbNet_destroy $input
            }
        }
    }
}

foreach {chain clock order} $chain_plan {
    set net [[port_net "scan_in\[$chain\]"] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        [port_net "scan_in\[$chain\]"] connect $net
    }
    set position 0
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_link_${chain}_$position"]
            $output connect $net
        }
        incr position
    }
    set port [port_net "scan_out\[$chain\]"]
    set old_net [$port getNet]
    if {$old_net ne "NULL"} {
        remove_dead_driver $old_net
        $port disconnect
        if {[llength [$old_net getITerms]] == 0} {
            odb::dbNet_destroy $old_net
        }
    }
    $port connect $net
}
puts "scan stitch: [llength $flops] flops in $next_chain chains"
