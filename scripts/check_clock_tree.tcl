# ----------------------------------------------------------------------
# check_clock_tree.tcl  clock slew and arrival at one corner
# ----------------------------------------------------------------------

set platform   $::env(PLATFORM_DIR)
set kit        $::env(KIT_DIR)
set def_file   $::env(CHECK_DEF)
set sdc_file   $::env(CHECK_SDC)
set spef_file  $::env(CHECK_SPEF)
set corner     $::env(CHECK_CORNER)
set mode       $::env(CHECK_MODE)
set out        $::env(CHECK_OUT)

# Port registers stay within 5 % of the functional core period of the
# grade, in both modes and for both clocks.
set slew_limit_ps        60.0
# At SS every pin of the tree, and every sink, is held to the aim that
# the layout is built to.
set slew_aim_ps          50.0
set port_offset_limit_ps [expr {0.05 * $::env(CORE_PERIOD_PS)}]
set clocks               {clk_core clk_fill}
set port_inputs          {req_* fill_valid fill_addr* fill_data*}
set port_outputs         {res_* fill_ready}

proc fail {message} {
    puts "clock_tree $::mode $::corner: FAIL, $message"
    exit 1
}

# Libraries and layout -------------------------------------------------

source [file join [file dirname [info script]] corner_layout.tcl]
read_corner_layout $platform $kit $corner $def_file
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $sdc_file

# The timer passes no clock edge through an ICG whose test enable is
# held at 1, which leaves the gated flops without arrival in shift mode.
# The tree's delays do not depend on scan_en, so it is set free there.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

# Parasitics -----------------------------------------------------------

if {$spef_file ne ""} {
    # Parasitics of another layout read with warnings for the nets that
    # differ; any warning fails the check.
    tee -variable spef_log [list read_spef $spef_file]
    set spef_warnings [regexp -all -line {^\[?WARNING} $spef_log]
    if {$spef_warnings > 0} {
        fail "$spef_warnings warnings when the parasitics were read, so they do not belong to $::env(CHECK_DEF)"
    }
    set parasitics "extracted ([file tail $spef_file])"
} else {
    source $platform/setRC.tcl
    # the platform takes clock wires at M2's resistance; the trunks run on M5
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Clock network --------------------------------------------------------

# Walk each clock from its port through buffers, inverters and clock
# gates to the clock pins of flops and macros. Every cell on the way
# must be one of these, so that an odd cell in a clock path fails here.
# The kit's clock inverters (CKINVDC) count as inverters: the repair may
# size a macro's clock inverter to one.
proc cell_role {master} {
    set name [$master getName]
    if {[$master isBlock]} { return sink }
    if {[string match ICG* $name]} { return gate }
    if {[$master isSequential]} { return sink }
    if {[regexp {^(BUF|HB)} $name]} { return buffer }
    if {[regexp {^(INV|CKINV)} $name]} { return inverter }
    return other
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set tree_pins {}
set sinks     {}
set sink_pin  {}
set problems  {}
foreach clock $clocks {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no net on the clock port $clock"
    }
    set queue [list [list [$bterm getNet] 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set role [cell_role [$inst getMaster]]
            if {$role eq "sink"} {
                if {[string tolower [[$iterm getMTerm] getName]] ne "clk"} {
                    lappend problems "$clock reaches the data pin [pin_name $iterm]"
                    continue
                }
                dict set sinks [pin_name $iterm] [list $clock $inverted [[$inst getMaster] isBlock]]
                dict set sink_pin [string map {\\ {}} [$inst getName]] [pin_name $iterm]
                continue
            }
            if {$role eq "other"} {
                lappend problems "$clock passes [[$inst getMaster] getName] [$inst getName]"
                continue
            }
            if {$role eq "gate" && [[$iterm getMTerm] getName] ne "CLK"} {
                lappend problems "$clock reaches the enable [pin_name $iterm]"
                continue
            }
            lappend tree_pins [pin_name $iterm]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend tree_pins [pin_name $output]
                    set flip [expr {$role eq "inverter"}]
                    lappend queue [list [$output getNet] [expr {$inverted ^ $flip}]]
                }
            }
        }
    }
}
if {[llength $problems]} {
    fail "[llength $problems] faults in the clock network, such as [lindex $problems 0]"
}

proc sta_pin {name} {
    set pins [get_pins -quiet $name]
    if {[llength $pins] != 1} {
        fail "the timer finds no pin $name"
    }
    return [lindex $pins 0]
}

# Slew -----------------------------------------------------------------

set report [open $out w]
puts $report "# $mode $corner, parasitics $parasitics"
puts $report [format "%-6s %-9s %10s %10s  %s" kind clock slew_ps offset_ps pin]

set worst_slew     0.0
set worst_slew_pin ""
set slew_misses    0
set aim_misses     0
foreach name [concat $tree_pins [dict keys $sinks]] {
    set slew [get_property [sta_pin $name] slew_max]
    if {$slew eq "" || ![string is double $slew]} {
        fail "no slew at $name"
    }
    if {$slew > $worst_slew} {
        set worst_slew     $slew
        set worst_slew_pin $name
    }
    if {$slew > $slew_limit_ps} {
        incr slew_misses
        puts $report [format "%-6s %-9s %10.1f %10s  %s" slew - $slew - $name]
    } elseif {$corner eq "SS" && $slew > $slew_aim_ps} {
        incr aim_misses
        puts $report [format "%-6s %-9s %10.1f %10s  %s" aim - $slew - $name]
    }
}

# Arrival --------------------------------------------------------------

# Latency is taken midway between the early and late arrival of the
# active edge, and counts from the falling source edge where the tree
# inverts, as it does for the macros.
foreach clock $clocks {
    set period($clock) [get_property [get_clocks $clock] period]
    set latencies($clock) {}
    set macro_latencies($clock) {}
}
set latency {}
dict for {name record} $sinks {
    lassign $record clock inverted is_macro
    set pin   [sta_pin $name]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e9 || abs($late) > 1e9} {
        fail "no arrival of $clock at $name in mode $mode"
    }
    set value [expr {($early + $late) / 2.0 - ($inverted ? $period($clock) / 2.0 : 0.0)}]
    dict set latency $name $value
    if {$is_macro} {
        lappend macro_latencies($clock) $value
    } else {
        lappend latencies($clock) $value
    }
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set figures [dict create tree_pins [llength $tree_pins] sinks [dict size $sinks] \
    worst_slew_ps [format %.1f $worst_slew] slew_misses $slew_misses]
foreach clock $clocks {
    if {![llength $latencies($clock)]} {
        fail "$clock reaches no flop"
    }
    set mean_arrival($clock) [mean $latencies($clock)]
    set lowest  [tcl::mathfunc::min {*}$latencies($clock)]
    set highest [tcl::mathfunc::max {*}$latencies($clock)]
    dict set figures ${clock}_flops          [llength $latencies($clock)]
    dict set figures ${clock}_latency_ps     [format %.1f $mean_arrival($clock)]
    dict set figures ${clock}_latency_max_ps [format %.1f $highest]
    dict set figures ${clock}_skew_ps        [format %.1f [expr {$highest - $lowest}]]
    if {[llength $macro_latencies($clock)]} {
        dict set figures ${clock}_macros         [llength $macro_latencies($clock)]
        dict set figures ${clock}_macro_early_ps [format %.1f [expr {[mean $latencies($clock)] - [mean $macro_latencies($clock)]}]]
    }
}

# Duty-cycle distortion ------------------------------------------------

# The tree's own distortion at a clk_core sink is the latency of the
# source's falling edge less that of its rising edge, each taken midway
# between early and late. Behind an inverting tree the rising pin edge
# comes from the falling source edge. Each sink and the spread are
# written for the derivation of the duty-cycle allowance.
proc mid_arrival {pin edge} {
    set early [get_property $pin arrival_min_$edge]
    set late  [get_property $pin arrival_max_$edge]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e9 || abs($late) > 1e9} {
        fail "no $edge arrival at [get_full_name $pin] in mode $::mode"
    }
    return [expr {($early + $late) / 2.0}]
}

set duty(macro) {}
set duty(flop)  {}
set duty_lines  {}
dict for {name record} $sinks {
    lassign $record clock inverted is_macro
    if {$clock ne "clk_core"} {
        continue
    }
    set pin  [sta_pin $name]
    set rise [mid_arrival $pin rise]
    set fall [mid_arrival $pin fall]
    if {$inverted} {
        lassign [list $fall $rise] rise fall
    }
    set distortion [expr {$fall - $period(clk_core) / 2.0 - $rise}]
    set kind [expr {$is_macro ? "macro" : "flop"}]
    lappend duty($kind) $distortion

    # A macro's own clock inverter is the one odd stage of its tree, so
    # its share is reported apart: the distortion at the macro less that
    # at the inverter's input.
    set own -
    if {$is_macro} {
        set driver [[[$block findInst [lindex [split $name /] 0]] findITerm clk] getNet]
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^(INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
                set input [sta_pin "[[$iterm getInst] getName]/A"]
                set own [format %.1f [expr {$distortion - ([mid_arrival $input fall] - $period(clk_core) / 2.0 - [mid_arrival $input rise])}]]
                lappend duty(inverter) $own
            }
        }
        if {$own eq "-"} {
            fail "no clock inverter drives $name"
        }
    }
    lappend duty_lines [format "%-6s %8.1f %8.1f %8.1f %8s  %s" $kind $rise [expr {$fall - $period(clk_core) / 2.0}] $distortion $own $name]
}
foreach kind {macro flop inverter} {
    if {![llength $duty($kind)]} {
        fail "no clk_core $kind for the duty-cycle distortion"
    }
    dict set figures clk_core_duty_${kind}_min_ps  [format %.1f [tcl::mathfunc::min {*}$duty($kind)]]
    dict set figures clk_core_duty_${kind}_max_ps  [format %.1f [tcl::mathfunc::max {*}$duty($kind)]]
    dict set figures clk_core_duty_${kind}_mean_ps [format %.1f [mean $duty($kind)]]
}
set duty_file [open "[file rootname $out]_duty.txt" w]
puts $duty_file "# $mode $corner, clk_core latency of the rising and falling source edge and their difference, ps"
puts $duty_file [format "%-6s %8s %8s %8s %8s  %s" kind rise fall fall-rise inverter pin]
foreach line [lsort -real -index 3 $duty_lines] {
    puts $duty_file $line
}
close $duty_file

# Port registers -------------------------------------------------------

# Clock gate enables are endpoints too, but no port register.
set port_registers {}
foreach pin [get_fanout -from [get_ports $port_inputs] -endpoints_only -flat -trace_arcs enabled] {
    set instance [$pin instance]
    if {![string match ICG* [get_property $instance ref_name]]} {
        dict set port_registers [get_full_name $instance] 1
    }
}
foreach pin [get_fanin -to [get_ports $port_outputs] -startpoints_only -flat -trace_arcs enabled] {
    if {[$pin is_top_level_port]} {
        continue
    }
    dict set port_registers [get_full_name [$pin instance]] 1
}
if {![dict size $port_registers]} {
    fail "no register found on a port path"
}

set worst_offset     0.0
set worst_offset_pin ""
set offset_misses    0
foreach instance [dict keys $port_registers] {
    if {![dict exists $sink_pin $instance]} {
        fail "port register $instance has no clock pin on the tree"
    }
    set name   [dict get $sink_pin $instance]
    set clock  [lindex [dict get $sinks $name] 0]
    set offset [expr {[dict get $latency $name] - $mean_arrival($clock)}]
    if {abs($offset) > $worst_offset} {
        set worst_offset     [expr {abs($offset)}]
        set worst_offset_pin $name
    }
    if {abs($offset) > $port_offset_limit_ps} {
        incr offset_misses
        puts $report [format "%-6s %-9s %10s %10.1f  %s" port $clock - $offset $name]
    }
}
close $report
dict set figures port_registers       [dict size $port_registers]
dict set figures worst_port_offset_ps [format %.1f $worst_offset]
dict set figures port_misses          $offset_misses

# Verdict --------------------------------------------------------------

puts "figures [join [lmap {key value} $figures { string cat $key = $value }]]"
puts "parasitics $parasitics"
puts "worst slew at $worst_slew_pin, worst port register $worst_offset_pin"
if {$slew_misses || $offset_misses || $aim_misses} {
    fail "$slew_misses pins over $slew_limit_ps ps of slew, $aim_misses more over the aim of $slew_aim_ps ps at SS,\
        $offset_misses port registers over $port_offset_limit_ps ps from the mean"
}
puts [format "clock_tree %s %s: pass, worst slew %.1f ps, port registers within %.1f ps" $mode $corner $worst_slew $worst_offset]
