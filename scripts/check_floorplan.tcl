# ----------------------------------------------------------------------
# check_floorplan.tcl  floorplan and scan targets of the placed layout
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/spares.tcl

# Count every miss and go on, so that one run shows all of them.
set misses 0
proc fail {message} {
    puts "FAIL: $message"
    incr ::misses
}

proc pass {message} {
    puts "ok:   $message"
}

set def_file [setting DEF $layout_dir/3_place.def]
set floorplan_stage [setting FLOORPLAN_STAGE placed]
if {$floorplan_stage ni {placed final}} {
    fail "FLOORPLAN_STAGE is $floorplan_stage, not placed or final"
}
read_libraries slow
read_def $def_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# Utilisation ----------------------------------------------------------

set file [open $synth_area]
set found [regexp -line {^std_cell_area_um2\s+([0-9.]+)} [read $file] -> cell_area]
close $file
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
if {!$found} {
    fail "$synth_area gives no std_cell_area_um2"
} else {
    set utilisation [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]] - $macro_area)}]
    set limit [expr {100.0 * $target_utilisation}]
    if {abs($utilisation - $limit) > $utilisation_tolerance} {
        fail [format "utilisation at the floorplan %.1f %%, target %.0f +- %.0f" \
            $utilisation $limit $utilisation_tolerance]
    } else {
        pass [format "utilisation at the floorplan %.1f %%" $utilisation]
    }
}

set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - $width_over_height) > 0.01} {
    fail [format "die is %.3f times as wide as it is tall, planned %.1f" $aspect $width_over_height]
} elseif {abs([um [$die dx]] - $die_width) > 0.001 || abs([um [$die dy]] - $die_height) > 0.001} {
    fail [format "die %.2f x %.2f um, the fixed outline is %.2f x %.2f" \
        [um [$die dx]] [um [$die dy]] $die_width $die_height]
} else {
    pass [format "die %.2f x %.2f um, the fixed outline" [um [$die dx]] [um [$die dy]]]
}

# Macros ---------------------------------------------------------------

set before $misses
check_macros
if {$misses == $before} {
    pass "$macro_count macros fixed, on grid, apart, inside the core and turned as planned"
}

# Keep-outs ------------------------------------------------------------

set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                               [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

proc inside_keepout {box} {
    foreach keepout $::keepouts {
        lassign $keepout name x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            return $name
        }
    }
    return ""
}

set intruders 0
foreach row [$block getRows] {
    set name [inside_keepout [$row getBBox]]
    if {$name ne ""} {
        fail "row [$row getName] reaches into the keep-out of $name"
        incr intruders
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set name [inside_keepout [$inst getBBox]]
    if {$name ne ""} {
        fail "cell [$inst getName] lies in the keep-out of $name"
        incr intruders
    }
}
if {$intruders == 0} {
    pass [format "no row or cell within %.1f um of a macro" $macro_halo]
}

set before $misses
foreach channel [texel_channels $block] {
    lassign $channel x1 y1 x2 y2
    set width [um [expr {$x2 - $x1}]]
    if {abs($width - $channel_width) > $site_width} {
        fail [format "channel at x %.2f um is %.3f um wide, planned %.1f" [um $x1] $width $channel_width]
    }
}
if {$misses == $before} {
    pass [format "8 bank channels %.1f um wide" $channel_width]
}
if {"west_strip" in $region_names} {
    lassign [lindex [dict get [floorplan_regions $block] west_strip] 0] x1 y1 x2 y2
    set setback [um [expr {$x2 - $x1}]]
    if {abs($setback - $store_setback) > $site_width} {
        fail [format "store set back %.3f um from the core's west edge, planned %.1f" $setback $store_setback]
    } else {
        pass [format "store set back %.2f um for the west strip" $setback]
    }
}

# Pins -----------------------------------------------------------------

set before $misses
lassign [split $signal_layers -] low_layer high_layer
set tech [$block getTech]
set lowest  [[$tech findLayer $low_layer] getRoutingLevel]
set highest [[$tech findLayer $high_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box  [$bterm getBBox]
    set side [expr {[$box xMin] == [$die xMin] ? "west" : ([$box xMax] == [$die xMax] ? "east" : "inside")}]
    set want [expr {[regexp {^(res_|scan_out)} $name] ? "east" : "west"}]
    if {$side ne $want} {
        fail "pin $name is on the $side edge, planned $want"
    }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set level [[$shape getTechLayer] getRoutingLevel]
            if {$level < $lowest || $level > $highest} {
                fail "pin $name is on [[$shape getTechLayer] getName], outside $signal_layers"
            }
        }
    }
    if {$name in $scan_clocks} {
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {abs($y - [um [$die dy]] / 2.0) > $clock_pin_reach} {
            fail [format "clock pin %s at y %.1f um is over %.0f um from the middle of the west edge" \
                $name $y $clock_pin_reach]
        }
    }
}
if {$misses == $before} {
    pass "inputs and fill_ready west, results and scan outputs east, clocks mid-edge, pins on $signal_layers"
}

# Layers ---------------------------------------------------------------

set before $misses
if {$signal_layers ne "M2-M7"} {
    fail "signal layers are $signal_layers, planned M2-M7"
}
lassign [split $clock_layers -] clock_low clock_high
if {[[$tech findLayer $clock_low] getRoutingLevel] < $lowest
    || [[$tech findLayer $clock_high] getRoutingLevel] > $highest} {
    fail "clock layers $clock_layers leave $signal_layers"
}
set strap_layers {}
foreach {layer width spacing pitch offset} $grid_straps {
    lappend strap_layers $layer
}
if {"M8" ni $strap_layers || "M9" ni $strap_layers || $supply_pin_layer ne "M9"} {
    fail "the grid does not carry M8 and M9 straps with its pins on M9"
}
# Signal wires of a routed layout, read from the DEF's NETS section. A
# via from a pin is written on M1 with one point, so only segments of
# two points count there, and any cut above M7.
set file [open $def_file]
set text [read $file]
close $file
set nets_start [string first "\nNETS " $text]
set nets_end   [string first "\nEND NETS" $text]
if {$nets_start >= 0 && $nets_end > $nets_start} {
    set nets [string range $text $nets_start $nets_end]
    set wrong [regexp -all {(ROUTED|NEW)\s+(M1|M8|M9)\s+\(\s*\S+\s+\S+\s*\)\s+\(} $nets]
    incr wrong [regexp -all {\sVIA(78|89)\M} $nets]
    if {$wrong > 0} {
        fail "$wrong signal wire segments or cuts lie on M1, M8 or M9"
    }
    unset nets
}
unset text
if {$misses == $before} {
    pass "signals on $signal_layers, supply straps on M8 and M9, supply pins on $supply_pin_layer"
}

# Scan chains ----------------------------------------------------------

set before $misses
array set domain_of [clock_domains $scan_clocks]
set flops {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        lappend flops $inst
    }
}
array set second_stage [synchronizer_stages $flops [array get domain_of]]
set chains [trace_chains $scan_chains]
array set chain_of {}
set fill_count 0
foreach chain $chains {
    lassign $chain index members states out_polarity
    set length [llength $members]
    if {$length == 0 || $length > $scan_max_length} {
        fail "chain $index holds $length flops, allowed 1 to $scan_max_length"
        continue
    }
    set clock $domain_of([lindex $members 0])
    if {$clock eq $scan_fill_clock} {
        incr fill_count
    }
    foreach inst $members {
        if {$domain_of($inst) ne $clock} {
            fail "chain $index crosses from $clock to $domain_of($inst) at [$inst getName]"
            break
        }
    }
    foreach inst $members {
        if {[info exists chain_of($inst)]} {
            fail "[$inst getName] sits in chains $chain_of($inst) and $index"
        }
        set chain_of($inst) $index
    }
    if {[info exists second_stage([lindex $members end])]} {
        fail "chain $index ends on the synchronizer first stage [[lindex $members end] getName]"
    }
}
if {[array size chain_of] != [llength $flops]} {
    fail "[llength $flops] scan flops, [array size chain_of] of them in a chain"
}
if {$fill_count != $scan_fill_chains} {
    fail "$fill_count chains on $scan_fill_clock, planned $scan_fill_chains"
}

# the description for the shift simulation, beside the layout, must
# match the netlist
set file [open [file join [file dirname $def_file] scan_chains.txt]]
set listed [lrange [split [string trim [read $file]] \n] 1 end]
close $file
foreach line $listed chain $chains {
    lassign $line index clock length polarity
    if {$index ne [lindex $chain 0] || $length != [llength [lindex $chain 1]]
        || $polarity ne [expr {[lindex $chain 3] ? "inverted" : "true"}]} {
        fail "scan_chains.txt line '$index $clock $length $polarity' differs from the netlist"
    }
}
set tree [check_scan_enable]
if {$misses == $before} {
    pass [string map {"scan enable tree:" "scan_en reaches"} $tree]
    pass "$scan_chains chains of at most $scan_max_length flops, $scan_fill_chains on $scan_fill_clock, none crossing, none ending on a first stage"
}

# Spare cells ----------------------------------------------------------

# A cluster stands at the centre of its cells' bounding box. The reach
# of a register is the Manhattan distance to the nearest cluster, a
# channel's small set counting only for the channels' own reach. After
# an ECO only the spares left count: a cluster stands at the centre of
# the cells it has left and counts while it has one that an ECO may use,
# so its tie cell alone does not keep it, and the reach to the nearest
# flip-flop left is given beside it, without a limit.
set before $misses
set uses [spare_uses]
set spare_names {}
array set cluster_found {}
array set cluster_cells {}
array set left_box {}
set left_flops {}
foreach inst [$block getInsts] {
    if {![regexp [spare_cluster_pattern] [$inst getName] -> cluster]} {
        continue
    }
    lappend spare_names [$inst getName]
    incr cluster_cells($cluster)
    set cluster_found($cluster) {}
    if {[dict exists $uses [$inst getName]]} {
        continue
    }
    # a spare that the use record leaves out must still be wired as placed
    set wiring [spare_wiring_misses $inst]
    if {[llength $wiring]} {
        fail "[$inst getName] has [join $wiring {, }], though no use of it is recorded"
    }
    if {[dict size $uses] > 0 && [string match *_tielo_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    if {[info exists left_box($cluster)]} {
        lassign $left_box($cluster) x1 y1 x2 y2
        set left_box($cluster) [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                                     [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    } else {
        set left_box($cluster) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend left_flops [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
}
foreach name [dict keys $uses] {
    if {$name ni $spare_names} {
        fail "the spare use record lists $name, which $def_file lacks"
    }
}
foreach cluster [array names cluster_found] {
    foreach miss [spare_tie_misses $block $cluster] {
        fail $miss
    }
}
set planned [lmap point [spare_grid $block] {lindex $point 0}]
if {[lsort [array names cluster_found]] ne [lsort $planned]} {
    fail "[array size cluster_found] spare clusters, the grid plans [llength $planned]"
}
array set kind_sizes {}
foreach {kind letters} [list cluster [dict values $spare_regions] channel_set c] {
    set clusters [lsearch -all -inline -regexp [array names cluster_cells] "^spare_\[[join $letters {}]\]"]
    set sizes [lsort -unique [lmap cluster $clusters {set cluster_cells($cluster)}]]
    set kind_sizes($kind) [list [llength $clusters] [join $sizes /]]
    set probe [lindex $clusters 0]
    set gates [llength [spare_members $probe [spare_table $probe spare_gates]]]
    set whole [expr {$gates + [llength [spare_members $probe [spare_table $probe spare_flops]]]}]
    set planned_cells [expr {$floorplan_stage eq "final" ? $whole : $gates}]
    if {$sizes ne $planned_cells} {
        fail "spare ${kind}s hold {$sizes} cells, planned $planned_cells on the $floorplan_stage layout"
    }
}
set centres {}
set set_centres {}
foreach cluster [array names left_box] {
    lassign $left_box($cluster) x1 y1 x2 y2
    set centre [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
    if {[string match spare_c* $cluster]} {
        lappend set_centres $centre
    } else {
        lappend centres $centre
    }
}

proc inside_boxes {x y boxes} {
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            return 1
        }
    }
    return 0
}

# regions of the spare grid, each with the name the figures give it
set grid_regions [dict keys $spare_regions]
set region_words {middle_band band east east west_strip {west strip} north_east north-east south_east south-east}

proc region_list {values} {
    set words [lmap region $::grid_regions value $values {
        format "%.1f um in the %s" $value [dict get $::region_words $region]
    }]
    if {[llength $words] < 2} {
        return [join $words]
    }
    return "[join [lrange $words 0 end-1] {, }] and [lindex $words end]"
}

set regions [floorplan_regions $block]
array set reach {}
array set farthest {}
foreach region [concat $grid_regions channels] {
    set reach($region) 0.0
    set farthest($region) ""
    set flop_reach($region) 0.0
    set flop_farthest($region) ""
}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst] || ![llength $centres]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    foreach region [concat $grid_regions channels] {
        if {![inside_boxes $x $y [dict get $regions $region]]} {
            continue
        }
        set nearest ""
        foreach centre [expr {$region eq "channels" ? [concat $centres $set_centres] : $centres}] {
            set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $reach($region)} {
            set reach($region) $nearest
            set farthest($region) [$inst getName]
        }
        if {$spare_use_record ne "" && $region ne "channels"} {
            set nearest ""
            foreach centre $left_flops {
                set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                }
            }
            if {$nearest ne "" && $nearest > $flop_reach($region)} {
                set flop_reach($region) $nearest
                set flop_farthest($region) [$inst getName]
            }
        }
        break
    }
}
foreach region [concat $grid_regions channels] {
    set reach($region) [expr {$reach($region) / $dbu}]
    puts [format "spares: reach %-11s %6.1f um, farthest register %s" $region $reach($region) \
        [string map {\\ {}} $farthest($region)]]
}
foreach region $grid_regions {
    if {$reach($region) > $spare_reach_limit} {
        fail [format "a register of the %s lies %.1f um from the nearest spare cluster, over %.1f um" \
            [string map {_ " "} $region] $reach($region) $spare_reach_limit]
    }
}
set spare_figure [format "%d spare clusters of %s cells and %d channel sets of %s, reach %s (limit %.1f),\
    %.1f um in the channels with their sets" {*}$kind_sizes(cluster) {*}$kind_sizes(channel_set) \
    [region_list [lmap region $grid_regions {set reach($region)}]] $spare_reach_limit $reach(channels)]
if {$spare_use_record ne ""} {
    foreach region $grid_regions {
        set flop_reach($region) [expr {$flop_reach($region) / $dbu}]
        puts [format "spares: flip-flop reach %-11s %6.1f um, farthest register %s" $region $flop_reach($region) \
            [string map {\\ {}} $flop_farthest($region)]]
    }
    set used_flops [llength [lsearch -all -regexp [dict keys $uses] {_sdfh_[0-9]+$}]]
    set left_cells [expr {[llength $spare_names] - [dict size $uses]}]
    puts [format "spares: %d used and %d left, %d of the %d flip-flops used, %d of %d clusters and sets with a cell left" \
        [dict size $uses] $left_cells $used_flops [expr {$used_flops + [llength $left_flops]}] \
        [array size left_box] [array size cluster_found]]
    set spare_figure [format "%s; the reach counts the %d spares left of %d, and a flip-flop left lies within\
        %s" $spare_figure $left_cells [llength $spare_names] \
        [region_list [lmap region $grid_regions {set flop_reach($region)}]]]
}
if {$misses == $before} {
    pass $spare_figure
}

# Regions --------------------------------------------------------------

set region_report check_floorplan_[file rootname [file tail $def_file]]_regions.txt
source scripts/region_density.tcl

# Verdict --------------------------------------------------------------

if {$misses > 0} {
    puts "floorplan: FAIL, $misses misses in $def_file; $spare_figure"
    exit 1
}
puts "floorplan: pass, $def_file meets the floorplan and scan targets; $spare_figure"
