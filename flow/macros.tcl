# ----------------------------------------------------------------------
# macros.tcl  macro clock paths, halves and leads
# ----------------------------------------------------------------------

# Nets and pins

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

proc macro_clock_pin {inverter} {
    foreach iterm [[[$inverter findITerm Y] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    fail "macro clock inverter [$inverter getName] drives no macro"
}

proc macro_inverters {} {
    set inverters {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match macro_clock_inverter_* [$inst getName]]} {
            lappend inverters $inst
        }
    }
    return $inverters
}

# A buffer whose net has lost its last load goes, and so does every
# buffer above it that is left with nothing to drive.
proc remove_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]
                || [string match spare_* [$driver getName]]} {
            return
        }
        set upper [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $upper
    }
}

# Clock nets from a clock pin up to the port, lowest first. A tree cell
# passes the clock from its A pin, a clock gate from its CLK pin.
proc clock_chain {iterm} {
    set chain {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength $chain] < 32} {
        lappend chain $net
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $chain
}

# The nets of a clock chain above its last clock gate, where a tap
# takes the clock that every register of the chain gets ungated.
proc ungated_chain {chain} {
    set ungated {}
    foreach net $chain {
        set driver [net_driver $net]
        if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
            set ungated {}
            continue
        }
        lappend ungated $net
    }
    return $ungated
}

# Database pin of a timer's pin
proc db_iterm {pin} {
    set name [get_full_name $pin]
    set at [string last / $name]
    set inst [db_inst [string range $name 0 [expr {$at - 1}]]]
    if {$inst eq "NULL"} {
        return "NULL"
    }
    return [$inst findITerm [string range $name [expr {$at + 1}] end]]
}

# Halves ---------------------------------------------------------------

# Pins of each macro: its clock, its inputs (the write half) and its
# outputs (the read half), and the clock pins of its read registers.
proc find_macro_paths {} {
    set paths [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name    [$inst getName]
        set cell    [get_cells $name]
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        set inputs  {}
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_full_name $pin] ne [get_full_name [get_pins $name/clk]]} {
                lappend inputs $pin
            }
        }
        set readers {}
        foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
            set clock [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
            if {[llength $clock] == 1} {
                lappend readers $clock
            }
        }
        if {![llength $inputs] || ![llength $readers]} {
            fail "macro $name has no write pins or no read registers"
        }
        dict set paths $name [list [get_pins $name/clk] $inputs $outputs $readers]
    }
    return $paths
}

proc macro_lead {macro} {
    lassign [dict get $::macro_paths $macro] clock inputs outputs readers
    set arrivals {}
    foreach pin $readers {
        set arrival [clock_arrival $pin slow $::scan_core_clock]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    set arrival [clock_arrival $clock slow $::scan_core_clock]
    if {![llength $arrivals] || $arrival eq ""} {
        fail "no clock arrival at $macro or its read registers"
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $arrival}]
}

# lead on the read registers, write and read half slack, ps at SS
proc macro_judge {macro} {
    lassign [dict get $::macro_paths $macro] clock inputs outputs readers
    set write [find_timing_paths -path_delay max -corner slow -to $inputs]
    set read  [find_timing_paths -path_delay max -corner slow -through $outputs]
    if {![llength $write] || ![llength $read]} {
        fail "no timed write or read path at $macro"
    }
    return [list [macro_lead $macro] [get_property [lindex $write 0] slack] [get_property [lindex $read 0] slack]]
}

# worst hold slack, ps at FF, of both halves
proc macro_hold {macro} {
    lassign [dict get $::macro_paths $macro] clock inputs outputs readers
    set worst 1e9
    foreach path [concat [find_timing_paths -path_delay min -corner fast -to $inputs] \
                      [find_timing_paths -path_delay min -corner fast -through $outputs]] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# The register whose path into the macro is the worst, as the clock
# pin of its CLK, and the lowest clock net that it shares with every
# read register.
proc macro_write_register {macro} {
    lassign [dict get $::macro_paths $macro] clock inputs outputs readers
    set path [lindex [find_timing_paths -path_delay max -corner slow -to $inputs] 0]
    set start [get_property $path startpoint]
    set pin [get_pins -quiet [get_full_name [get_cells -of_objects $start]]/CLK]
    if {[llength $pin] != 1} {
        fail "the worst write path of $macro starts at no register"
    }
    return $pin
}

proc common_clock_net {pins} {
    set common ""
    set first 1
    foreach pin $pins {
        set chain [lmap net [clock_chain [db_iterm $pin]] {$net getName}]
        if {$first} {
            set common $chain
            set first 0
            continue
        }
        set kept {}
        foreach net $common {
            if {$net in $chain} {
                lappend kept $net
            }
        }
        set common $kept
    }
    return [lindex $common 0]
}

proc macro_aim {macro} {
    if {[macro_role $macro] eq "vertical"} {
        return [list $::macro_clock_lead_vertical $::macro_write_floor_vertical]
    }
    return [list $::macro_clock_lead $::macro_write_floor]
}

# Drivers of macro inputs
#
# Cell masters of one family and threshold voltage that the repairs may
# use, smallest first.
proc drive_strengths {master} {
    if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} $master -> family vt]} {
        return {}
    }
    set sizes {}
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set name [$candidate getName]
            if {![regexp "^${family}x\\d\\S*_ASAP7_75t_${vt}\$" $name]} {
                continue
            }
            set cell [get_lib_cells -quiet */$name]
            if {$cell eq "" || [get_property [lindex $cell 0] dont_use]} {
                continue
            }
            lappend sizes [list [expr {[$candidate getWidth] * [$candidate getHeight]}] $name]
        }
    }
    return [lmap size [lsort -real -index 0 $sizes] {lindex $size 1}]
}

# Every driver of an input pin of the named masters takes the next
# drive strength of its cell until the slew at the pin is within the
# limit, ps, or its cell has no larger size.
proc size_macro_drivers {masters limit} {
    set block [ord::get_db_block]
    set sized {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $masters} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} {
                continue
            }
            set driver [net_driver $net]
            if {$driver eq "" || [[$driver getMaster] isBlock]} {
                continue
            }
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            while {[get_property $pin slew_max] > $limit} {
                set sizes [drive_strengths [[$driver getMaster] getName]]
                set at [lsearch -exact $sizes [[$driver getMaster] getName]]
                if {$at < 0 || $at + 1 >= [llength $sizes]} {
                    break
                }
                $driver swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$at + 1}]]]
                dict set sized [$driver getName] 1
            }
        }
    }
    return [dict size $sized]
}

# Choice of lead
#
# A choice is accepted when both halves keep the floor plus the routing
# allowance. Among accepted choices a vertical table prefers a write
# half at its aim, and then the larger read half; every other macro
# takes the lead nearest its aim. With no accepted choice the worse
# half decides.
proc lead_rank {judged macro} {
    lassign $judged lead write read
    lassign [macro_aim $macro] aim floor
    # A level may count the gain that a vertical table's read half takes
    # from the setup repairs after the tree, which its write half,
    # launched from registers beside the macro, does not share.
    if {[macro_role $macro] eq "vertical" && [info exists ::macro_read_gain_vertical]} {
        set read [expr {$read + $::macro_read_gain_vertical}]
    }
    set accept [expr {$::macro_half_floor + $::macro_half_allowance}]
    if {$write < $accept || $read < $accept} {
        return [list 2 [expr {-min($write, $read)}]]
    }
    if {[macro_role $macro] ne "vertical"} {
        return [list 0 [expr {abs($lead - $aim)}]]
    }
    if {$write >= $floor} {
        return [list 0 [expr {-$read}]]
    }
    return [list 1 [expr {-min($write, $read)}]]
}

# 1 if the judged figures a are a better choice than b
proc lead_better {a b macro} {
    set first  [lead_rank $a $macro]
    set second [lead_rank $b $macro]
    if {[lindex $first 0] != [lindex $second 0]} {
        return [expr {[lindex $first 0] < [lindex $second 0]}]
    }
    return [expr {[lindex $first 1] < [lindex $second 1] - 0.1}]
}

proc lead_line {macro judged} {
    lassign $judged lead write read
    return [format "lead %.1f ps, write %.1f ps, read %.1f ps" $lead $write $read]
}

# Clock cells behind a macro
#
# The tree drivers on the clock paths of a macro, of its worst write
# register and of its read registers, by instance name.
proc macro_clock_cells {macro} {
    lassign [dict get $::macro_paths $macro] clock inputs outputs readers
    set cells [dict create]
    foreach pin [concat [list $clock [macro_write_register $macro]] $readers] {
        foreach net [clock_chain [db_iterm $pin]] {
            set driver [net_driver $net]
            if {$driver ne ""} {
                dict set cells [$driver getName] 1
            }
        }
    }
    return [dict keys $cells]
}
