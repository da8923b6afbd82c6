# ----------------------------------------------------------------------
# scan_trace.tcl  scan flops, their clocks and their sources
# ----------------------------------------------------------------------

proc passes_clock {master_name} {
    return [regexp {^(BUF|INV|HB|ICG|CKINV)} $master_name]
}

# Spare flip-flops are in no chain and on no clock or scan enable until
# an ECO uses them, as its spare use record lists.
proc is_scan_flop {inst} {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        return 0
    }
    set name [$inst getName]
    return [expr {![string match spare_* $name] || [dict exists [spare_uses] $name]}]
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "no port $name"
    }
    return $bterm
}

# Follow a net back through buffers and inverters to its driver.
proc source_of {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list none ""]
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
            return [list inst $inst]
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return [list none ""]
        }
    }
    return [list none ""]
}

# Clock name of every scan flop that a clock port reaches
# through buffers, inverters and clock gates.
proc clock_domains {clocks} {
    set block [ord::get_db_block]
    array set domain_of {}
    foreach clock $clocks {
        set queue [list [[port_net $clock] getNet]]
        set seen  {}
        while {[llength $queue] > 0} {
            set net   [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[is_scan_flop $inst]} {
                    if {[[$iterm getMTerm] getName] eq "CLK"} {
                        if {[info exists domain_of($inst)] && $domain_of($inst) ne $clock} {
                            fail "[$inst getName] is clocked by $domain_of($inst) and $clock"
                        }
                        set domain_of($inst) $clock
                    }
                    continue
                }
                if {![passes_clock [[$inst getMaster] getName]]} {
                    continue
                }
                foreach output [$inst getITerms] {
                    set next [$output getNet]
                    if {[$output isOutputSignal] && $next ne "NULL" && [lsearch -exact $seen $next] < 0} {
                        lappend seen  $next
                        lappend queue $next
                    }
                }
            }
        }
    }
    return [array get domain_of]
}

# First stage and second stage of every synchronizer among the flops.
proc synchronizer_stages {flops domains} {
    array set domain_of $domains
    array set origin_of {}
    foreach inst $flops {
        set d_net [[$inst findITerm D] getNet]
        if {$d_net eq "NULL"} {
            fail "scan flop [$inst getName] has no D input"
        }
        set origin_of($inst) [source_of $d_net]
    }
    array set second_stage {}
    foreach inst $flops {
        lassign $origin_of($inst) kind origin
        if {($kind eq "port" && [lsearch -exact $::scan_async_ports $origin] >= 0)
            || ($kind eq "inst" && [is_scan_flop $origin] && $domain_of($origin) ne $domain_of($inst))} {
            set second_stage($inst) {}
        }
    }
    foreach inst $flops {
        lassign $origin_of($inst) kind origin
        if {$kind eq "inst" && [info exists second_stage($origin)]} {
            lappend second_stage($origin) $inst
        }
    }
    foreach inst [array names second_stage] {
        if {[llength $second_stage($inst)] != 1} {
            fail "synchronizer [$inst getName] feeds [llength $second_stage($inst)] flops, expected its second stage alone"
        }
    }
    return [array get second_stage]
}

# Loads of a net reached through buffers and inverters, each with the
# number of inversions on the way (0 or 1), and the output ports found.
proc loads_through_buffers {net} {
    set loads {}
    set ports {}
    set queue [list [list $net 0]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [list [$bterm getName] $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$inverted ^ [regexp {^(INV|CKINV)} $master_name]}]]
                }
            } else {
                lappend loads [list $iterm $inverted]
            }
        }
    }
    return [list $loads $ports]
}

# Follow each chain from scan_in through the SI pins to scan_out. Each
# chain comes back as its flops, the state each one takes from a scan_in
# bit (0 as sent, 1 inverted) and the polarity at scan_out.
proc trace_chains {count} {
    set block [ord::get_db_block]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set net [[port_net "scan_in\[$chain\]"] getNet]
        if {$net eq "NULL"} {
            fail "scan_in\[$chain\] drives nothing"
        }
        # the value on the net, relative to the scan_in bit
        set polarity 0
        set flops  {}
        set states {}
        set seen   {}
        while 1 {
            lassign [loads_through_buffers $net] loads ports
            set next {}
            foreach load $loads {
                lassign $load iterm inverted
                if {[is_scan_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "SI"} {
                    lappend next [list [$iterm getInst] $inverted]
                }
            }
            if {[llength $next] > 1} {
                fail "chain $chain forks after [llength $flops] flops"
            }
            if {[llength $next] == 0} {
                set out_polarity ""
                foreach port $ports {
                    if {[lindex $port 0] eq "scan_out\[$chain\]"} {
                        set out_polarity [expr {$polarity ^ [lindex $port 1]}]
                    }
                }
                if {$out_polarity eq ""} {
                    fail "chain $chain ends after [llength $flops] flops without reaching scan_out\[$chain\]"
                }
                break
            }
            lassign [lindex $next 0] inst inverted
            if {[lsearch -exact $seen $inst] >= 0} {
                fail "chain $chain loops back to [$inst getName]"
            }
            lappend seen $inst
            set state [expr {$polarity ^ $inverted}]
            lappend flops  $inst
            lappend states $state
            # QN gives the complement of the state
            set polarity [expr {$state ^ 1}]
            set net [[$inst findITerm QN] getNet]
        }
        lappend chains [list $chain $flops $states $out_polarity]
    }
    return $chains
}

# Chain description for the shift simulation, from the traced netlist.
proc write_chain_files {chains domains summary_file order_file} {
    array set domain_of $domains
    set summary [open $summary_file w]
    set order   [open $order_file w]
    puts $summary [format "%-6s %-9s %7s %-9s  %-56s %s" chain clock length scan_out first_flop last_flop]
    puts $order   [format "%-6s %8s %-9s  %s" chain position state flop]
    foreach chain $chains {
        lassign $chain index flops states out_polarity
        set position 0
        foreach inst $flops state $states {
            puts $order [format "%-6d %8d %-9s  %s" $index $position \
                [expr {$state ? "inverted" : "true"}] [string map {\\ {}} [$inst getName]]]
            incr position
        }
        puts $summary [format "%-6d %-9s %7d %-9s  %-56s %s" $index $domain_of([lindex $flops 0]) \
            [llength $flops] [expr {$out_polarity ? "inverted" : "true"}] \
            [string map {\\ {}} [[lindex $flops 0] getName]] [string map {\\ {}} [[lindex $flops end] getName]]]
    }
    close $summary
    close $order
}

# scan_en reaches the SE pin of every scan flop through its buffer tree,
# with no odd number of inverters on the way.
proc check_scan_enable {} {
    set block [ord::get_db_block]
    set queue [list [list [[port_net $::scan_enable_port] getNet] 0 0]]
    set reached 0
    set inverted_pins {}
    set depth_max 0
    set fanout_max 0
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net inverted depth
        set queue [lrange $queue 1 end]
        set depth_max  [expr {max($depth_max, $depth)}]
        set fanout_max [expr {max($fanout_max, [llength [$net getITerms]])}]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
                set flip [regexp {^(INV|CKINV)} $master_name]
                lappend queue [list [[$inst findITerm Y] getNet] [expr {$inverted ^ $flip}] [expr {$depth + 1}]]
            } elseif {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SE"} {
                incr reached
                if {$inverted} {
                    lappend inverted_pins [$inst getName]
                }
            }
        }
    }
    set flops 0
    foreach inst [$block getInsts] {
        if {[is_scan_flop $inst]} {
            incr flops
        }
    }
    if {$reached != $flops || [llength $inverted_pins] > 0} {
        fail "scan enable reaches $reached of $flops scan flops, [llength $inverted_pins] of them inverted"
    }
    return "scan enable tree: $reached of $flops scan flops, $depth_max levels, largest fanout $fanout_max"
}
