# ----------------------------------------------------------------------
# spares.tcl  spare cell clusters, their record and check
# ----------------------------------------------------------------------

set spare_record $layout_dir/spares.txt

# Grid -----------------------------------------------------------------

# Clusters as {name x y}, the grid point in database units. A name
# gives the region (its letter in the settings, such as b for the
# middle band, and c for the channels), the row from the south and the
# column from the west, such as spare_b1_03; a channel's set is row 1
# and its bank's column.
# A point on a macro or its halo moves to the nearest edge outside
# them, so that its cluster is not split around the macro.
proc spare_grid {block} {
    set dbu  [$block getDbUnitsPerMicron]
    set step [expr {$::spare_grid_step * $dbu}]
    set halo [expr {round($::macro_halo * $dbu)}]
    set keepouts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                   [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    set grid {}
    foreach {region letter} $::spare_regions {
        lassign [lindex [dict get [floorplan_regions $block] $region] 0] x1 y1 x2 y2
        set columns [expr {max(1, round(($x2 - $x1) / $step))}]
        set rows    $::spare_rows($region)
        for {set row 0} {$row < $rows} {incr row} {
            for {set column 0} {$column < $columns} {incr column} {
                set x [expr {round($x1 + ($column + 0.5) * ($x2 - $x1) / $columns)}]
                set y [expr {round($y1 + ($row + 0.5) * ($y2 - $y1) / $rows)}]
                lappend grid [list [format "spare_%s%d_%02d" $letter [expr {$row + 1}] [expr {$column + 1}]] \
                    {*}[spare_outside $keepouts $x $y]]
            }
        }
    }

    # channel sets at the die-edge end
    set core  [$block getCoreArea]
    set inset [expr {round($::spare_channel_inset * $dbu)}]
    set bank 0
    foreach channel [texel_channels $block] {
        lassign $channel x1 y1 x2 y2
        set x [expr {($x1 + $x2) / 2}]
        if {$y1 + $y2 > [$core yMin] + [$core yMax]} {
            set y [expr {$y2 - $inset}]
        } else {
            set y [expr {$y1 + $inset}]
        }
        incr bank
        lappend grid [list [format "spare_c1_%02d" $bank] $x $y]
    }
    return $grid
}

# The cells of a cluster's kind of table (spare_gates or spare_flops):
# a channel set has its own gates and no flip-flop.
proc spare_table {cluster kind} {
    if {[string match spare_c* $cluster]} {
        return [expr {$kind eq "spare_gates" ? $::spare_channel_gates : {}}]
    }
    return [set ::$kind]
}

proc spare_inside {keepouts x y} {
    foreach box $keepouts {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            return 1
        }
    }
    return 0
}

proc spare_outside {keepouts x y} {
    if {![spare_inside $keepouts $x $y]} {
        return [list $x $y]
    }
    set best ""
    foreach box $keepouts {
        lassign $box x1 y1 x2 y2
        if {!($x > $x1 && $x < $x2 && $y > $y1 && $y < $y2)} {
            continue
        }
        foreach spot [list [list $x1 $y] [list $x2 $y] [list $x $y1] [list $x $y2]] {
            lassign $spot spot_x spot_y
            set distance [expr {abs($spot_x - $x) + abs($spot_y - $y)}]
            if {![spare_inside $keepouts $spot_x $spot_y] && ($best eq "" || $distance < [lindex $best 0])} {
                set best [list $distance $spot_x $spot_y]
            }
        }
    }
    if {$best eq ""} {
        fail "no place outside the macros for the spare grid point at $x $y"
    }
    return [lrange $best 1 2]
}

# cells of one cluster as {name master}, gates or flops
proc spare_members {cluster table} {
    set members {}
    foreach {master count kind} $table {
        for {set index 0} {$index < $count} {incr index} {
            lappend members [list ${cluster}_${kind}_$index $master]
        }
    }
    return $members
}

# cluster of a spare's name, with the letters of the grid's regions
# and of the channel sets
proc spare_cluster_pattern {} {
    set letters [join [concat [dict values $::spare_regions] c] {}]
    return "^(spare_\[$letters\]\[0-9\]+_\[0-9\]+)_"
}

proc spare_tie_net_name {cluster} {
    return ${cluster}_tie_low
}

# Free sites -----------------------------------------------------------

# Free intervals of the rows outside placed cells, hard blockages and
# the macros with their halos, each as {y orientation x1 x2 origin
# site_width} of its row in database units.
proc spare_free_rows {block} {
    set halo [expr {round($::macro_halo * [$block getDbUnitsPerMicron])}]
    array set taken {}
    set rows {}
    set base ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] \
            [[$row getSite] getWidth]]
        set taken([$box yMin]) {}
        set base [expr {$base eq "" ? [$box yMin] : min($base, [$box yMin])}]
    }
    set height [[[lindex [$block getRows] 0] getSite] getHeight]

    set boxes {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
        lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set first [expr {$y1 - ((($y1 - $base) % $height) + $height) % $height}]
        for {set y $first} {$y < $y2} {incr y $height} {
            if {[info exists taken($y)]} {
                lappend taken($y) [list $x1 $x2]
            }
        }
    }

    set free {}
    foreach row $rows {
        lassign $row y1 y2 x1 x2 orient site
        set x $x1
        foreach span [lsort -integer -index 0 $taken($y1)] {
            lassign $span start end
            if {$end <= $x || $start >= $x2} {
                continue
            }
            if {$start > $x} {
                lappend free [list $y1 $orient $x [expr {min($start, $x2)}] $x1 $site]
            }
            set x [expr {max($x, $end)}]
        }
        if {$x < $x2} {
            lappend free [list $y1 $orient $x $x2 $x1 $site]
        }
    }
    return $free
}

# Each cell goes, widest first, to the free site nearest the grid point
# (Manhattan distance of its centre), and the interval it takes is
# split. Returns the free intervals left.
proc spare_pack {block free cells x y} {
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set cells [lsort -integer -decreasing -index 2 [lmap cell $cells {
        lassign $cell inst master
        list $inst $master [$master getWidth]
    }]]
    foreach cell $cells {
        lassign $cell inst master width
        set best ""
        set at 0
        foreach gap $free {
            lassign $gap row_y orient start end origin site
            if {$end - $start >= $width} {
                # on the row's site grid, as near the point as the interval allows
                set left [expr {$x - $width / 2}]
                set left [expr {max($start, min($end - $width, $left))}]
                set left [expr {$origin + (($left - $origin + $site - 1) / $site) * $site}]
                if {$left + $width <= $end} {
                    set distance [expr {abs($left + $width / 2 - $x) + abs($row_y + $height / 2 - $y)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $at $left]
                    }
                }
            }
            incr at
        }
        if {$best eq ""} {
            fail "no free sites for [$inst getName]"
        }
        lassign $best distance at left
        lassign [lindex $free $at] row_y orient start end origin site
        $inst setOrient $orient
        $inst setLocation $left $row_y
        $inst setPlacementStatus FIRM
        set rest {}
        if {$left > $start} {
            lappend rest [list $row_y $orient $start $left $origin $site]
        }
        if {$left + $width < $end} {
            lappend rest [list $row_y $orient [expr {$left + $width}] $end $origin $site]
        }
        set free [lreplace $free $at $at {*}$rest]
    }
    return $free
}

# free intervals in the rows within reach of a point
proc spare_nearby {free y reach} {
    set nearby {}
    foreach gap $free {
        if {abs([lindex $gap 0] - $y) <= $reach} {
            lappend nearby $gap
        }
    }
    return $nearby
}

# Creation -------------------------------------------------------------

# Create the cells of a kind in every cluster, with each input on the
# cluster's tie net, and place them FIRM on free sites near its grid
# point. The gates bring the TIELO and its net; the flip-flops join it.
proc create_spares {kind} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set dbu   [$block getDbUnitsPerMicron]
    set reach [expr {round(10.0 * $dbu)}]
    set free  [spare_free_rows $block]
    set created 0
    foreach point [spare_grid $block] {
        lassign $point cluster x y
        set net_name [spare_tie_net_name $cluster]
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
        }
        $net setDoNotTouch 0

        set cells {}
        foreach member [spare_members $cluster [spare_table $cluster $kind]] {
            lassign $member name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                fail "no spare cell $master_name in the libraries"
            }
            if {[$block findInst $name] ne "NULL"} {
                fail "spare $name exists already"
            }
            set inst [odb::dbInst_create $block $master $name]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[$mterm getIoType] eq "INPUT" || ([string match *_tielo_* $name] && [$mterm getIoType] eq "OUTPUT")} {
                    $iterm connect $net
                }
            }
            lappend cells [list $inst $master]
        }
        if {![llength $cells]} {
            $net setDoNotTouch 1
            continue
        }

        set nearby [spare_nearby $free $y $reach]
        set rest [spare_pack $block $nearby $cells $x $y]
        set kept {}
        foreach gap $free {
            if {abs([lindex $gap 0] - $y) > $reach} {
                lappend kept $gap
            }
        }
        set free [concat $kept $rest]

        foreach cell $cells {
            [lindex $cell 0] setDoNotTouch 1
            incr created
        }
        $net setDoNotTouch 1
    }
    global_connect
    return $created
}

# Record ---------------------------------------------------------------

# One line for each spare: name, master, place, orientation, status and
# the net of every pin, '-' where none.
proc spare_lines {block} {
    set dbu [$block getDbUnitsPerMicron]
    set lines {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} {
            continue
        }
        lassign [$inst getLocation] x y
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
        }
        lappend lines [format "%-24s %-22s %9.3f %9.3f %-3s %-6s %s" $name [[$inst getMaster] getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] \
            [$inst getPlacementStatus] [join [lsort $pins] " "]]
    }
    return [lsort $lines]
}

# A spare that no ECO has used is wired as placed: its inputs, and a
# tie cell's output, on its cluster's tie net, and every other output
# open. The pins that are not, as pin=net.
proc spare_wiring_misses {inst} {
    if {![regexp [spare_cluster_pattern] [$inst getName] -> cluster]} {
        return [list "[$inst getName] belongs to no cluster"]
    }
    set tie [spare_tie_net_name $cluster]
    set misses {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
        set wanted [expr {[$mterm getIoType] eq "INPUT" || [string match *_tielo_* [$inst getName]] ? $tie : "-"}]
        if {$net_name ne $wanted} {
            lappend misses "[$mterm getName]=$net_name"
        }
    }
    return $misses
}

# Loads of a cluster's tie net outside its spares, which a change of
# the netlist could have put there.
proc spare_tie_misses {block cluster} {
    set net [$block findNet [spare_tie_net_name $cluster]]
    if {$net eq "NULL"} {
        return [list "no tie net [spare_tie_net_name $cluster]"]
    }
    set misses {}
    foreach iterm [$net getITerms] {
        if {![string match ${cluster}_* [[$iterm getInst] getName]]} {
            lappend misses "[$net getName] reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {[llength [$net getBTerms]] > 0} {
        lappend misses "[$net getName] reaches a port"
    }
    return $misses
}

proc write_spare_record {} {
    set file [open $::spare_record w]
    puts $file "# $::design spare cells, written by the layout when it places them."
    puts $file "# name master x_um y_um orientation status pin=net"
    foreach line [spare_lines [ord::get_db_block]] {
        puts $file $line
    }
    close $file
}

# Use record -----------------------------------------------------------

# Spares that a metal-only ECO has used, from its record: a dict of
# instance -> {use pins}, with pins as the record's pin=net words. An
# empty path gives an empty dict.
proc read_spare_uses {path} {
    set uses {}
    if {$path eq ""} {
        return $uses
    }
    if {![file isfile $path]} {
        fail "no spare use record $path"
        return $uses
    }
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set number 0
    foreach line $lines {
        incr number
        if {[string trim $line] eq "" || [string match #* $line]} {
            continue
        }
        set words [regexp -all -inline {\S+} $line]
        set name  [lindex $words 0]
        set use   [lindex $words 1]
        set pins  [lrange $words 2 end]
        set malformed [lsearch -all -inline -not -regexp $pins {^[^=]+=[^=]+$}]
        if {![regexp {^[a-z0-9_]+$} $use] || $use eq "left" || ![llength $pins] || [llength $malformed]} {
            fail "$path line $number is not 'instance use pin=net ...': $line"
            continue
        }
        if {$pins ne [lsort $pins]} {
            fail "$path line $number lists the pins of $name out of order"
            continue
        }
        if {[dict exists $uses $name]} {
            fail "$path lists $name twice"
            continue
        }
        dict set uses $name [list $use $pins]
    }
    return $uses
}

# The record that SPARE_USE_RECORD names. The ECO writes it while it
# runs, so a file that has changed is read again.
proc spare_uses {} {
    set path  $::spare_use_record
    set stamp [list $path]
    if {$path ne "" && [file isfile $path]} {
        lappend stamp [file mtime $path] [file size $path]
    }
    if {![info exists ::spare_uses_read] || [lindex $::spare_uses_read 0] ne $stamp} {
        set ::spare_uses_read [list $stamp [read_spare_uses $path]]
    }
    return [lindex $::spare_uses_read 1]
}

# Check ----------------------------------------------------------------

# The spares must stand exactly as recorded, the flip-flops included
# from the clock tree on (tables: spare_gates, or spare_gates and
# spare_flops), dont_touch, each input on its cluster's tie net alone,
# every output open but the TIELO's, and nothing else on the tie nets.
# A spare that the use record lists keeps its recorded cell, place and
# status, and has exactly the record's connections and no tie net.
proc check_spares {tables} {
    set block [ord::get_db_block]
    set misses {}

    if {![file isfile $::spare_record]} {
        fail "no spare record $::spare_record"
    }
    set file [open $::spare_record]
    set recorded {}
    foreach line [split [read $file] \n] {
        if {$line ne "" && ![string match #* $line]} {
            dict set recorded [lindex $line 0] $line
        }
    }
    close $file
    # Before the flip-flops are placed, a record left by a later stage
    # that failed still lists them; only the gates are compared then.
    if {"spare_flops" ni $tables} {
        set flop_masters [lmap {master count kind} $::spare_flops {set master}]
        dict for {name line} $recorded {
            if {[lindex $line 1] in $flop_masters} {
                dict unset recorded $name
            }
        }
    }
    set present {}
    foreach line [spare_lines $block] {
        dict set present [lindex $line 0] $line
    }
    set uses [read_spare_uses $::spare_use_record]

    # expected cells, from the grid
    set expected {}
    set tie_nets {}
    foreach point [spare_grid $block] {
        set cluster [lindex $point 0]
        lappend tie_nets [spare_tie_net_name $cluster]
        foreach table $tables {
            foreach member [spare_members $cluster [spare_table $cluster $table]] {
                dict set expected [lindex $member 0] [list $cluster [lindex $member 1]]
            }
        }
    }
    if {[dict size $recorded] != [dict size $expected] || [dict size $present] != [dict size $expected]} {
        lappend misses "[dict size $present] spares in the layout and [dict size $recorded] recorded,\
            planned [dict size $expected]"
    }
    dict for {name use} $uses {
        if {![dict exists $expected $name]} {
            lappend misses "the use record lists $name, which is no planned spare"
        }
    }

    dict for {name plan} $expected {
        lassign $plan cluster master
        if {![dict exists $present $name]} {
            lappend misses "$name is missing"
            continue
        }
        set line [dict get $present $name]
        set used [dict exists $uses $name]
        set was [expr {[dict exists $recorded $name] ? [dict get $recorded $name] : "no record"}]
        if {$used} {
            # cell, place, orientation and status from the record, pins from the use record
            lassign [dict get $uses $name] use pins
            set fields [regexp -all -inline {\S+} $line]
            set base   [regexp -all -inline {\S+} $was]
            if {[lrange $fields 1 5] ne [lrange $base 1 5]} {
                lappend misses "$name, used as $use, stands as '[lrange $fields 1 5]' where the record has\
                    '[lrange $base 1 5]'"
            }
            if {[lrange $fields 6 end] ne $pins} {
                lappend misses "$name, used as $use, has '[lrange $fields 6 end]' where the use record has '$pins'"
            }
            if {[string match *_tielo_* $name]} {
                lappend misses "$name is the tie cell of its cluster, which no ECO may use"
            }
        } elseif {![dict exists $recorded $name] || $was ne $line} {
            lappend misses "$name differs from its record: '$line' where the record has '$was'"
        }
        set inst [$block findInst $name]
        if {[[$inst getMaster] getName] ne $master} {
            lappend misses "$name is a [[$inst getMaster] getName], planned $master"
        }
        if {[$inst getPlacementStatus] ne "FIRM"} {
            lappend misses "$name is [$inst getPlacementStatus], not FIRM"
        }
        if {![$inst isDoNotTouch]} {
            lappend misses "$name is not dont_touch"
        }
        set tie [spare_tie_net_name $cluster]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set net [$iterm getNet]
            set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {$used} {
                if {$net_name in $tie_nets} {
                    lappend misses "$name/[$mterm getName] is on the tie net $net_name, though $name is used"
                }
                # an open input of a used cell floats
                if {$net_name eq "-" && [$mterm getIoType] eq "INPUT"} {
                    lappend misses "$name/[$mterm getName] is an open input, though $name is used"
                }
                continue
            }
            set wanted [expr {[$mterm getIoType] eq "INPUT" || [string match *_tielo_* $name] ? $tie : "-"}]
            if {$net_name ne $wanted} {
                lappend misses "$name/[$mterm getName] is on $net_name, planned $wanted"
            }
        }
    }
    dict for {name line} $present {
        if {![dict exists $expected $name]} {
            lappend misses "$name is no planned spare"
        }
    }

    # tie nets hold their cluster's unused inputs and TIELO alone
    foreach point [spare_grid $block] {
        set cluster [lindex $point 0]
        set net [$block findNet [spare_tie_net_name $cluster]]
        if {$net eq "NULL"} {
            lappend misses "no tie net [spare_tie_net_name $cluster]"
            continue
        }
        if {![$net isDoNotTouch]} {
            lappend misses "[$net getName] is not dont_touch"
        }
        if {[llength [$net getBTerms]] > 0} {
            lappend misses "[$net getName] reaches a port"
        }
        foreach iterm [$net getITerms] {
            set load [[$iterm getInst] getName]
            if {![string match ${cluster}_* $load]} {
                lappend misses "[$net getName] reaches $load, outside its cluster"
            } elseif {[dict exists $uses $load]} {
                lappend misses "[$net getName] reaches $load/[[$iterm getMTerm] getName], though the use record lists $load"
            }
        }
    }

    foreach miss $misses {
        puts "spares: $miss"
    }
    if {[llength $misses] > 0} {
        fail "[llength $misses] differences between the spares and their record"
    }
    if {$::spare_use_record eq ""} {
        puts "spares: [dict size $present] spares in [llength [spare_grid $block]] clusters as recorded"
        return
    }
    set kinds {}
    foreach name [dict keys $uses] {
        regexp {_([a-z0-9]+)_[0-9]+$} $name -> kind
        dict incr kinds $kind
    }
    set counts [join [lmap {kind count} [lsort -stride 2 -index 0 $kinds] {format "%d %s" $count $kind}] ", "]
    puts "spares: [dict size $present] spares in [llength [spare_grid $block]] clusters as recorded,\
        [dict size $uses] used as [file tail $::spare_use_record] lists ([expr {$counts eq "" ? "none" : $counts}])\
        and [expr {[dict size $present] - [dict size $uses]}] left"
}

# Tie net loads --------------------------------------------------------

# The TIELO's Liberty states no capacitance limit and no arc, so the
# heaviest tie net is reported for the record with its load and pins.
proc report_spare_ties {} {
    set block [ord::get_db_block]
    set heaviest ""
    foreach point [spare_grid $block] {
        set name [spare_tie_net_name [lindex $point 0]]
        with_output_to_variable text {report_net -digits 2 $name}
        if {![regexp -line {Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $text -> low high]
                || ![regexp -line {Number of loads:\s*([0-9]+)} $text -> loads]} {
            puts $text
            fail "no load figures for $name"
        }
        set load [expr {$high eq "" ? $low : max($low, $high)}]
        if {$heaviest eq "" || $load > [lindex $heaviest 1]} {
            set heaviest [list $name $load $loads]
        }
    }
    lassign $heaviest name load loads
    set slew [get_property [lindex [get_pins -of_objects [get_nets $name] -filter "direction == input"] 0] slew_max]
    set slew [expr {[string is double -strict $slew] ? [format %.1f $slew] : "none"}]
    puts [format "spare tie nets: heaviest %s, %s fF on %d inputs, slew %s ps" $name $load $loads $slew]
}
