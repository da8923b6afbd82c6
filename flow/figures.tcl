# ----------------------------------------------------------------------
# figures.tcl  timing, clock and area figures of a stage
# ----------------------------------------------------------------------

# Database instance of a timer's instance or pin name, whose brackets
# the database keeps escaped.
proc db_inst {name} {
    return [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
}

# Arrival of a clock pin's active edge at one corner, midway between
# early and late; a macro pin's active edge is the fall.
proc clock_arrival {pin corner clock} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    set pattern "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)"
    if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
        return ""
    }
    foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
        if {[string is double -strict $early] && [string is double -strict $late]} {
            return [expr {($early + $late) / 2.0}]
        }
    }
    return ""
}

# Clock gate on the way from a clock pin back to its port, or "".
proc clock_gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master_name [[$driver getMaster] getName]
        if {[string match ICG* $master_name]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Registers on port paths: those that inputs reach and those that
# reach outputs, clock and scan enable ports aside.
proc port_registers {} {
    set block [ord::get_db_block]
    set names {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] eq $::scan_enable_port} {
            continue
        }
        foreach pin [get_fanout -from $port -endpoints_only -flat] {
            lappend names [get_full_name [$pin instance]]
        }
    }
    foreach port [all_outputs] {
        foreach pin [get_fanin -to $port -startpoints_only -flat] {
            if {[get_full_name $pin] ne [get_full_name $port]} {
                lappend names [get_full_name [$pin instance]]
            }
        }
    }
    set registers {}
    foreach name [lsort -unique $names] {
        set inst [db_inst $name]
        if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
            lappend registers $inst
        }
    }
    return $registers
}

# Nets of a clock from its port down to the register pins, through
# buffers, inverters and clock gates.
proc clock_network {clock} {
    set queue [list [[[ord::get_db_block] findBTerm $clock] getNet]]
    set nets {}
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[passes_clock [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $nets
}

# Latency, skew, port register offsets and slew of each clock at the
# slow corner. Returns the figures as name value pairs.
proc clock_figures {} {
    set block [ord::get_db_block]
    set corner slow
    set figures {}
    set port_names {}
    set gated_ports 0
    foreach inst [port_registers] {
        lappend port_names [$inst getName]
        if {[clock_gate_of $inst] ne ""} {
            incr gated_ports
        }
    }
    lappend figures port_registers_gated $gated_ports
    foreach clock [list $::scan_core_clock $::scan_fill_clock] {
        set latency {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set inst [db_inst [get_full_name [$pin instance]]]
            if {$inst eq "NULL"} {
                fail "register [get_full_name [$pin instance]] is not in the database"
            }
            if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
                continue
            }
            set arrival [clock_arrival $pin $corner $clock]
            if {$arrival ne ""} {
                dict set latency [$inst getName] $arrival
            }
        }
        if {[dict size $latency] == 0} {
            fail "no register of $clock has a clock arrival"
        }
        set values [dict values $latency]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set port_offset 0.0
        set port_worst ""
        foreach name $port_names {
            if {[dict exists $latency $name]} {
                set offset [expr {abs([dict get $latency $name] - $mean)}]
                if {$offset > $port_offset} {
                    set port_offset $offset
                    set port_worst $name
                }
            }
        }
        lappend figures ${clock}_registers [llength $values] \
            ${clock}_latency_min [tcl::mathfunc::min {*}$values] \
            ${clock}_latency_mean $mean \
            ${clock}_latency_max [tcl::mathfunc::max {*}$values] \
            ${clock}_skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] \
            ${clock}_port_offset $port_offset \
            ${clock}_port_worst [string map {\\ {}} $port_worst]

        set macro_arrivals {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set arrival [clock_arrival [get_pins [$inst getName]/clk] $corner $clock]
                if {$arrival ne ""} {
                    lappend macro_arrivals $arrival
                }
            }
        }
        if {[llength $macro_arrivals] > 0} {
            lappend figures ${clock}_macro_latency_min [tcl::mathfunc::min {*}$macro_arrivals] \
                ${clock}_macro_latency_max [tcl::mathfunc::max {*}$macro_arrivals]
        }

        set slew_max 0.0
        set slew_pin ""
        foreach net [clock_network $clock] {
            foreach iterm [$net getITerms] {
                set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                set slew [get_property [get_pins $name] slew_max]
                if {[string is double -strict $slew] && $slew > $slew_max} {
                    set slew_max $slew
                    set slew_pin $name
                }
            }
        }
        lappend figures ${clock}_slew_max $slew_max ${clock}_slew_pin [string map {\\ {}} $slew_pin]
    }
    return $figures
}

# Markers of the router's rule check on the whole layout.
proc drc_markers {report} {
    drt::check_drc -output_file $report
    set file [open $report]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    return $markers
}

# Pins over their slew or load limit, the scan enable tree included.
proc limit_figures {} {
    set port [get_ports $::scan_enable_port]
    unset_case_analysis $port
    set figures [list slew_misses [sta::max_slew_violation_count] \
                      capacitance_misses [sta::max_capacitance_violation_count]]
    set_case_analysis 0 $port
    return $figures
}

# Setup at SS, hold at SS and FF, standard cells and their area.
proc timing_figures {} {
    set cells 0
    set area 0.0
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return [list \
        setup_wns_slow [worst_slack -max -corner slow] \
        setup_tns_slow [total_negative_slack -max -corner slow] \
        hold_worst_slow [worst_slack -min -corner slow] \
        hold_worst_fast [worst_slack -min -corner fast] \
        cells $cells \
        cell_area_um2 $area]
}

# Print the figures and keep them in the stage's report.
proc write_figures {stage figures} {
    set file [open $::layout_dir/reports/${stage}_figures.txt w]
    foreach {name value} $figures {
        if {[string is double -strict $value] && ![string is integer -strict $value]} {
            set value [format %.1f $value]
        }
        set line [format "%-28s %s" $name $value]
        puts "figure $line"
        puts $file $line
    }
    close $file
}

# Overflow at the end of a verbose global route: tracks over the
# derated capacity, from the final congestion table, and gcell edges
# that need more tracks than they have at all. A log without these
# figures fails the stage.
proc route_overflow {log} {
    set table [regexp -all -line -inline {^Total\s+[0-9]+\s+[0-9]+\s+[0-9.]+%\s+[0-9]+ / +[0-9]+ / +([0-9]+)} $log]
    if {[llength $table] == 0} {
        fail "the global route log gives no congestion table"
    }
    set derated [lindex $table end]
    set short [regexp -all -inline {Overflow: [0-9]+ tracks on [0-9]+ gcell edges, ([0-9]+) edges short of tracks} $log]
    if {$derated == 0 || [regexp {exceed the adjusted capacity by [0-9]+ tracks; all have free tracks} $log]} {
        set short_edges 0
    } elseif {[llength $short] > 0} {
        set short_edges [lindex $short end]
    } else {
        fail "the global route log gives no count of edges short of tracks"
    }
    return [list overflow $derated edges_short $short_edges]
}

# Clock slew and port register limits on a stage's figures.
proc check_clock_figures {figures} {
    foreach clock [list $::scan_core_clock $::scan_fill_clock] {
        set slew [dict get $figures ${clock}_slew_max]
        if {$slew > $::clock_max_slew} {
            fail [format "%s slew reaches %.1f ps at %s, over %d ps" $clock $slew \
                [dict get $figures ${clock}_slew_pin] $::clock_max_slew]
        }
        set offset [dict get $figures ${clock}_port_offset]
        if {$offset > $::port_register_window} {
            fail [format "port register %s is %.1f ps from the mean arrival of %s" \
                [dict get $figures ${clock}_port_worst] $offset $clock]
        }
    }
}

# Worst paths of a stage at the slow and the fast corner.
proc write_timing_reports {stage} {
    with_output_to_variable text {
        report_checks -path_delay max -corner slow -group_path_count 5 -format end
        report_checks -path_delay min -corner slow -group_path_count 5 -format end
        report_checks -path_delay min -corner fast -group_path_count 5 -format end
        report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
        report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    set file [open $::layout_dir/reports/${stage}_timing.txt w]
    puts $file $text
    close $file
}
