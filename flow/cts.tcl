# ----------------------------------------------------------------------
# cts.tcl  clock trees and timing repair of the chroma sampler
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/figures.tcl
source flow/spares.tcl
source flow/macros.tcl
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

# Inverter size from the macro pin load
#
# Each inverter takes the smallest size whose output slew at SS, for an
# input slew at the tree's aim, stays within its own aim at the macro
# pin. The size is set before the tree and the leads, and the repair
# may not change it later, since a larger inverter loads the net above
# it and moves the lead that was set on it.

proc table_values {text} {
    return [lmap row [regexp -all -inline {"[^"]*"} $text] {split [string trim $row {" }] ,}]
}

proc interpolate {x points values} {
    set last [expr {[llength $points] - 1}]
    set i 1
    while {$i < $last && $x > [lindex $points $i]} {
        incr i
    }
    set x0 [lindex $points [expr {$i - 1}]]
    set x1 [lindex $points $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / double($x1 - $x0)}]
}

proc output_slew {master slew load} {
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        fail "no threshold flavour in $master"
    }
    set vt [dict get {R RVT L LVT SL SLVT} $flavour]
    if {![info exists ::inverter_library($vt)]} {
        set file [lsearch -inline -glob $::corner_libs(slow) *_INVBUF_${vt}_SS_*]
        if {$file eq ""} {
            fail "no INVBUF ${vt} SS library for $master"
        }
        set channel [open $file rb]
        set data [read $channel]
        close $channel
        if {[string match *.gz $file]} {
            set data [zlib gunzip $data]
        }
        set ::inverter_library($vt) $data
    }
    set text $::inverter_library($vt)
    set start [string first "cell ($master)" $text]
    if {$start < 0} {
        fail "$master is not in the ${vt} SS library"
    }
    set end [string first "\n  cell (" $text [expr {$start + 1}]]
    set cell [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set worst 0.0
    foreach table {rise_transition fall_transition} {
        set pattern [string map [list @ $table] {@ \(\w+\) \{\s*index_1 \(("[^"]+")\);\s*index_2 \(("[^"]+")\);\s*values \(([^;]*)\);}]
        if {![regexp $pattern $cell -> slews loads rows]} {
            fail "no $table table in $master"
        }
        set slews [lindex [table_values $slews] 0]
        set loads [lindex [table_values $loads] 0]
        set column [lmap row [table_values $rows] {interpolate $load $loads $row}]
        set worst [expr {max($worst, [interpolate $slew $slews $column])}]
    }
    return $worst
}

estimate_parasitics -placement
regexp {^INVx[0-9]+(_ASAP7_75t_.*)$} $macro_clock_inverter -> inverter_flavour
set inverter_masters [dict create]
foreach pin $macro_pins {
    set net      [$pin getNet]
    set inverter [net_driver $net]
    set load     [get_property [get_nets [$net getName]] capacitance]
    set chosen   ""
    foreach size $inverter_sizes {
        set master INVx$size$inverter_flavour
        if {[output_slew $master $clock_slew_aim $load] <= $macro_clock_inverter_slew} {
            set chosen $master
            break
        }
    }
    if {$chosen eq ""} {
        fail "no inverter drives [format %.1f $load] fF at [[$pin getInst] getName] within $macro_clock_inverter_slew ps"
    }
    $inverter swapMaster [[ord::get_db] findMaster $chosen]
    dict set inverter_masters [$inverter getName] $chosen
    puts [format "macro clock inverters: %s %s for %.1f fF, %.1f ps" [$inverter getName] $chosen $load \
        [output_slew $chosen $clock_slew_aim $load]]
}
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

# The tree builder sizes the macro clock inverters for its own leaf
# slew, which loads the nets above them more, so they take back the
# size chosen from their macro pin.
set resized 0
dict for {name master} $inverter_masters {
    set inverter [$block findInst $name]
    if {[[$inverter getMaster] getName] ne $master} {
        $inverter swapMaster [[ord::get_db] findMaster $master]
        incr resized
    }
}
puts "macro clock inverters: $resized sized back after the tree"
detailed_placement

# Port budgets now count from the tree's mean arrival.
set clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Tree slews with room for routing

# On the routed layout the first net of a wide gated tree read 14 ps
# over its placement estimate, where most tree nets read 5 or 6 ps
# over, so the tree is held to a tighter aim here, before the leads are
# set and the repair balances the paths around them.
set resized 0
for {set pass 0} {$pass < 3} {incr pass} {
    set count [repair_clock_slews $clock_slew_tree_aim [concat $clock_buffers $clock_buffer_largest]]
    if {$count == 0} {
        break
    }
    incr resized $count
    detailed_placement
    estimate_parasitics -placement
}
puts "clock tree: $resized tree buffers and clock gates one size up for the $clock_slew_tree_aim ps aim"
write_figures cts_tree [concat [timing_figures] [clock_figures]]

# Far tree loads -------------------------------------------------------

# A branch net of a gated tree, below its root, whose loads lie far
# from its driver reads well over its placement estimate once routed,
# and a larger driver does not help a wire that long (release 1.4's
# worst tree pin, 51.7 ps, sat on such a net behind a BUFx24). Its far
# loads get a driver of their own, a sibling of the net's driver on the
# net above, placed halfway from that net's driver to their centroid,
# so that they keep the same number of stages and the long wire is cut
# in two.
proc gated_branch {inst} {
    foreach net [lrange [clock_chain [$inst findITerm A]] 0 end] {
        set driver [net_driver $net]
        if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set splits 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || ![gated_branch $inst]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    lassign [$inst getLocation] driver_x driver_y
    set far {}
    set near 0
    set branch_net 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {![string match clkbuf_* [[$iterm getInst] getName]]} {
            set branch_net 0
            break
        }
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $clock_tree_split_reach * $dbu} {
            lappend far [list $iterm $x $y]
        } else {
            incr near
        }
    }
    set parent [[$inst findITerm A] getNet]
    set parent_driver [net_driver $parent]
    if {!$branch_net || ![llength $far] || !$near || $parent_driver eq ""} {
        continue
    }
    # A gated tree's first net, whose driver hangs on the clock gate,
    # is split only where the level asks for it. Its far loads east and
    # west of the driver then go to siblings of their own beside the
    # driver, so that the clock gate's net stays short.
    set first_net [string match ICG* [[$parent_driver getMaster] getName]]
    if {$first_net && !([info exists clock_tree_split_first_nets] && $clock_tree_split_first_nets)} {
        continue
    }
    if {!$first_net && ![string match clkbuf_* [$parent_driver getName]]} {
        continue
    }
    set groups [dict create all $far]
    if {$first_net} {
        set groups [dict create]
        foreach load $far {
            dict lappend groups [expr {[lindex $load 1] >= $driver_x ? "east" : "west"}] $load
        }
    }
    lassign [$parent_driver getLocation] parent_x parent_y
    dict for {side loads} $groups {
        set far_x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
        set far_y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / [llength $loads]}]
        set sibling [odb::dbInst_create $block [$inst getMaster] "clkbuf_split_$splits"]
        set branch [odb::dbNet_create $block "clknet_split_$splits"]
        $branch setSigType CLOCK
        [$sibling findITerm A] connect $parent
        [$sibling findITerm Y] connect $branch
        foreach load $loads {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $branch
        }
        if {$first_net} {
            $sibling setLocation $driver_x $driver_y
        } else {
            $sibling setLocation [expr {round(($parent_x + $far_x) / 2.0)}] [expr {round(($parent_y + $far_y) / 2.0)}]
        }
        $sibling setPlacementStatus PLACED
        puts [format "clock tree: %s gives %d of its loads, %.1f um away, to clkbuf_split_%d" [$inst getName] \
            [llength $loads] [expr {(abs($far_x - $driver_x) + abs($far_y - $driver_y)) / double($dbu)}] $splits]
        incr splits
    }
}
if {$splits} {
    detailed_placement
    estimate_parasitics -placement
    for {set pass 0} {$pass < 3} {incr pass} {
        if {[repair_clock_slews $clock_slew_tree_aim [concat $clock_buffers $clock_buffer_largest]] == 0} {
            break
        }
        detailed_placement
        estimate_parasitics -placement
    }
}
puts "clock tree: $splits far load groups of gated trees on drivers of their own"

# Macro clock lead -----------------------------------------------------

# The rest of the lead comes from moving each macro's inverter up the
# tree, or from a buffer of its own on a net above. The lead is counted
# from the registers that capture the macro's read data, and every
# change is judged on both halves of the macro's paths at SS.
set macro_paths [find_macro_paths]


# Macro halves to SLVT
#
# The write half of a macro is launched by scan flops that also drive
# the chain, and the swaps of the repair never reach it while it meets
# the margin. Cells on either half under its target take their SLVT
# twin before the leads are chosen, so that the lead is not bought from
# a write half that the flavour alone would give back.
estimate_parasitics -placement
set half_swaps 0
lassign [slvt_counts] slvt_cells all_cells
dict for {macro pins} $macro_paths {
    lassign $pins clock inputs outputs readers
    lassign [macro_aim $macro] aim floor
    set accept [expr {$macro_half_floor + $macro_half_allowance}]
    set paths [concat \
        [find_timing_paths -path_delay max -corner slow -to $inputs -slack_max [expr {max($floor, $accept)}] \
             -group_path_count 1000 -endpoint_path_count 1] \
        [find_timing_paths -path_delay max -corner slow -through $outputs -slack_max $accept \
             -group_path_count 1000 -endpoint_path_count 1]]
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
                continue
            }
            set inst [db_inst [get_full_name $cell]]
            if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {[regexp {^(ICG|HB)} $master] || [string match hold* [$inst getName]]
                    || ![regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} twin]
                    || [[ord::get_db] findMaster $twin] eq "NULL"} {
                continue
            }
            if {100.0 * ($slvt_cells + $half_swaps + 1) / $all_cells > $slvt_cap} {
                break
            }
            replace_cell [$inst getName] $twin
            incr half_swaps
        }
    }
}
puts "macro clock lead: $half_swaps cells of the macro halves to SLVT"

# Write registers on late branches
#
# The sum of a macro's two halves is the clock arrival of its read
# registers less that of the register that launches its worst write, so
# a write register on a late branch costs both halves whatever the
# lead. Such a register takes its clock from a net higher up its own
# chain, above no clock gate that it did not already sit behind, one
# net at a time, while its own input paths keep the accepted slack and
# the write half gains.
proc write_slack {macro} {
    lassign [dict get $::macro_paths $macro] clock inputs outputs readers
    return [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $inputs] 0] slack]
}

proc input_slack {register} {
    set paths [find_timing_paths -path_delay max -corner slow \
        -to [get_pins -quiet [get_full_name [get_cells -of_objects $register]]/D]]
    return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
}

# database names of the registers that launch a macro's writes
proc write_registers {macro} {
    lassign [dict get $::macro_paths $macro] clock inputs outputs readers
    set writers {}
    foreach path [find_timing_paths -path_delay max -corner slow -to $inputs -group_path_count 10000 -endpoint_path_count 1] {
        set start [get_cells -quiet -of_objects [get_property $path startpoint]]
        if {$start ne "" && [set inst [db_inst [get_full_name $start]]] ne "NULL"} {
            lappend writers [$inst getName]
        }
    }
    return $writers
}

set accept [expr {$macro_half_floor + $macro_half_allowance}]
set write_moves 0
dict for {macro pins} $macro_paths {
    lassign $pins clock inputs outputs readers
    set moved {}
    for {set turn 0} {$turn < $write_register_turns} {incr turn} {
        set register [macro_write_register $macro]
        set name [get_full_name $register]
        if {$name in $moved} {
            break
        }
        lappend moved $name
        set iterm [db_iterm $register]
        set chain [clock_chain $iterm]
        set home [lindex $chain 0]
        set common [common_clock_net [concat [list $register] $readers]]
        set upper {}
        foreach net [lrange $chain 1 end] {
            set driver [net_driver $net]
            if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
                break
            }
            lappend upper $net
            if {[$net getName] eq $common} {
                break
            }
        }
        # Where the level asks for it, the macro's other write registers
        # on the same clock net move with it, since one alone leaves the
        # write half to its neighbours.
        set group [list $iterm]
        if {[info exists write_register_groups] && $write_register_groups} {
            set writers [write_registers $macro]
            foreach other [$home getITerms] {
                if {$other ne $iterm && [$other isInputSignal] && [[$other getInst] getName] in $writers} {
                    lappend group $other
                }
            }
        }
        set write [write_slack $macro]
        set start $write
        set best $home
        foreach net $upper {
            foreach member $group {
                $member disconnect
                $member connect $net
            }
            estimate_parasitics -placement
            if {[net_slew $net] > $clock_slew_aim - $lead_slew_room || [input_slack $register] < $accept} {
                break
            }
            set trial [write_slack $macro]
            if {$trial > $write + 1.0} {
                set write $trial
                set best $net
            }
        }
        foreach member $group {
            $member disconnect
            $member connect $best
        }
        estimate_parasitics -placement
        if {$best eq $home} {
            break
        }
        remove_unloaded $home
        incr write_moves
        puts [format "macro clock lead: %s takes its clock from %s for %s, write %.1f to %.1f ps%s" \
            [string map {\\ {}} $name] [$best getName] [string map {\\ {}} $macro] $start $write \
            [expr {[llength $group] > 1 ? ", with [expr {[llength $group] - 1}] more bits" : ""}]]
    }
}
puts "macro clock lead: $write_moves write registers moved up their clock chains"

set inverters [macro_inverters]

# Walk up the tree
#
# A step moves the inverter to the net above its buffer, with that
# net's driver sized up for the added wire if the slew needs it, one
# size past the tree's largest buffer at most.
set moves 0
foreach inverter $inverters {
    set pin    [macro_clock_pin $inverter]
    set macro  [lindex [split $pin /] 0]
    set aim    [lindex [macro_aim $macro] 0]
    estimate_parasitics -placement
    set judged [macro_judge $macro]
    for {set step 0} {$step < $macro_clock_steps && [lindex $judged 0] < $aim} {incr step} {
        set net    [[$inverter findITerm A] getNet]
        set buffer [net_driver $net]
        if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
            break
        }
        set upper [[$buffer findITerm A] getNet]
        [$inverter findITerm A] disconnect
        [$inverter findITerm A] connect $upper
        estimate_parasitics -placement
        set upper_driver [net_driver $upper]
        set upper_master [$upper_driver getMaster]
        set limit $clock_slew_aim
        foreach size [list $clock_root_buffer $clock_buffer_largest] {
            if {[net_slew $upper] <= $limit} { break }
            $upper_driver swapMaster [[ord::get_db] findMaster $size]
            estimate_parasitics -placement
        }
        set trial ""
        if {[net_slew $upper] <= $limit} {
            set trial [macro_judge $macro]
        }
        if {$trial eq "" || ![lead_better $trial $judged $macro]} {
            $upper_driver swapMaster $upper_master
            [$inverter findITerm A] disconnect
            [$inverter findITerm A] connect $net
            estimate_parasitics -placement
            break
        }
        remove_unloaded $net
        set judged $trial
        incr moves
    }
}

# Lead buffers
#
# A whole step up the tree moves a clock pin by a leaf stage, about
# 50 ps at SS, which is more than a vertical table's write half can
# give. A macro whose walk left it short hangs its inverter on one of
# the two nets above its driver instead, through a buffer of its own.
# Each trial stands on a free legal site near the tap, halfway to the
# inverter or beside it, so that its slews and lead are those that the
# layout keeps.
set row_step  [expr {round($row_height * $dbu)}]
set row_cells [dict create]
set row_base  ""
foreach row [$block getRows] {
    set y [[$row getBBox] yMin]
    dict set row_cells $y {}
    if {$row_base eq "" || $y < $row_base} {
        set row_base $y
    }
}
proc take_rows {box} {
    set first [expr {($::row_base + ([$box yMin] - $::row_base) / $::row_step * $::row_step)}]
    for {set y $first} {$y < [$box yMax]} {incr y $::row_step} {
        if {$y + $::row_step > [$box yMin] && [dict exists $::row_cells $y]} {
            dict lappend ::row_cells $y [list [$box xMin] [$box xMax]]
        }
    }
}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        take_rows [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        take_rows [$blockage getBBox]
    }
}

# the free site nearest a spot for a cell of the given width, as
# {x y orientation}, from the rows within a few row heights, or within
# more where a full channel leaves none there
proc free_site {x y width} {
    foreach reach {6 40} {
        set best [free_site_within $x $y $width $reach]
        if {$best ne ""} {
            return [lrange $best 0 2]
        }
    }
    fail "no free site near [expr {$x / $::dbu}] [expr {$y / $::dbu}] um"
}

proc free_site_within {x y width reach} {
    set best ""
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set distance_y [expr {abs([$box yMin] - $y)}]
        if {$distance_y > $reach * $::row_step || ($best ne "" && $distance_y >= [lindex $best 3])} {
            continue
        }
        set site  [[$row getSite] getWidth]
        set taken [dict get $::row_cells [$box yMin]]
        set first [expr {round(double($x - [$box xMin]) / $site)}]
        for {set offset 0} {$offset < 400} {incr offset} {
            if {$best ne "" && $offset * $site + $distance_y >= [lindex $best 3]} {
                break
            }
            set found 0
            foreach index [list [expr {$first + $offset}] [expr {$first - $offset}]] {
                set left  [expr {[$box xMin] + $index * $site}]
                set right [expr {$left + $width}]
                if {$left < [$box xMin] || $right > [$box xMax]} {
                    continue
                }
                set free 1
                foreach span $taken {
                    if {$left < [lindex $span 1] && [lindex $span 0] < $right} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set best [list $left [$box yMin] [$row getOrient] [expr {abs($left - $x) + $distance_y}]]
                    set found 1
                    break
                }
            }
            if {$found} {
                break
            }
        }
    }
    return $best
}

# Tap nets of a lead buffer: the two nets above the inverter's driver,
# and every ungated net from the lowest one common to the macro's worst
# write register and its read registers down to those registers, so
# that the lead keeps the common path of both halves. A net behind a
# clock gate would gate the macro's clock.
proc lead_taps {macro inverter} {
    lassign [dict get $::macro_paths $macro] clock inputs outputs readers
    set taps [dict create]
    set driver [net_driver [[$inverter findITerm A] getNet]]
    set levels [expr {[info exists ::lead_tap_levels] ? $::lead_tap_levels : 2}]
    for {set level 0} {$level < $levels} {incr level} {
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set upper [[$driver findITerm A] getNet]
        dict set taps [$upper getName] $upper
        set driver [net_driver $upper]
    }
    set registers [concat [list [macro_write_register $macro]] $readers]
    set common [common_clock_net $registers]
    foreach pin $registers {
        foreach net [ungated_chain [clock_chain [db_iterm $pin]]] {
            set driver [net_driver $net]
            if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
                dict set taps [$net getName] $net
            }
            if {[$net getName] eq $common} {
                break
            }
        }
    }
    return [dict values $taps]
}

# one trial of a lead buffer: tap, site and size, or "" where a slew
# passes the aim less the room left for legalization
proc lead_trial {macro buffer branch upper tap_location inverter share size} {
    lassign [$inverter getLocation] inverter_x inverter_y
    lassign $tap_location tap_x tap_y
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $upper
    set site [free_site [expr {round($tap_x + $share * ($inverter_x - $tap_x))}] \
                        [expr {round($tap_y + $share * ($inverter_y - $tap_y))}] $::widest]
    $buffer setOrient [lindex $site 2]
    $buffer setLocation {*}[lrange $site 0 1]
    $buffer setPlacementStatus PLACED
    $buffer swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    set limit [expr {$::clock_slew_aim - $::lead_slew_room}]
    if {[net_slew $upper] > $limit || [net_slew $branch] > $limit} {
        return ""
    }
    return [list $upper $site $size [macro_judge $macro]]
}

set lead_buffers 0
set widest [[[ord::get_db] findMaster [lindex $macro_lead_buffers end]] getWidth]
foreach inverter $inverters {
    set pin    [macro_clock_pin $inverter]
    set macro  [lindex [split $pin /] 0]
    set net    [[$inverter findITerm A] getNet]
    estimate_parasitics -placement
    set judged [macro_judge $macro]
    if {[lindex [lead_rank $judged $macro] 0] == 0} {
        continue
    }
    set taps [lead_taps $macro $inverter]
    if {![llength $taps]} {
        continue
    }

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $macro_lead_buffers 0]] \
        "macro_clock_lead_buffer_$lead_buffers"]
    set branch [odb::dbNet_create $block "macro_clock_lead_$lead_buffers"]
    $branch setSigType CLOCK
    [$buffer findITerm Y] connect $branch
    [$inverter findITerm A] disconnect
    [$inverter findITerm A] connect $branch

    # every tap beside the inverter at a middle size first, then every
    # site and size on the three best taps
    # A level may also screen each tap with the largest buffer beside
    # the tap and halfway to the inverter, which keeps a far tap's nets
    # short.
    set screened {}
    foreach upper $taps {
        set location [[net_driver $upper] getLocation]
        set trial [lead_trial $macro $buffer $branch $upper $location $inverter 1.0 [lindex $macro_lead_buffers 1]]
        if {[info exists lead_screen_near_tap] && $lead_screen_near_tap} {
            foreach share {0.0 0.5} {
                set near [lead_trial $macro $buffer $branch $upper $location $inverter $share [lindex $macro_lead_buffers end]]
                if {$near ne "" && ($trial eq "" || [lead_better [lindex $near 3] [lindex $trial 3] $macro])} {
                    set trial $near
                }
            }
        }
        if {$trial ne ""} {
            lappend screened [list $upper $location [lead_rank [lindex $trial 3] $macro]]
        }
    }
    set screened [lsort -command {apply {{a b} {
        set first [lindex $a 2]
        set second [lindex $b 2]
        if {[lindex $first 0] != [lindex $second 0]} {
            return [expr {[lindex $first 0] - [lindex $second 0]}]
        }
        return [expr {[lindex $first 1] < [lindex $second 1] ? -1 : 1}]
    }}} $screened]
    set best ""
    foreach entry [lrange $screened 0 2] {
        lassign $entry upper location
        foreach share {0.0 0.5 1.0} {
            foreach size $macro_lead_buffers {
                set trial [lead_trial $macro $buffer $branch $upper $location $inverter $share $size]
                if {$trial ne "" && ($best eq "" || [lead_better [lindex $trial 3] [lindex $best 3] $macro])} {
                    set best $trial
                }
            }
        }
    }
    if {$best eq "" || ![lead_better [lindex $best 3] $judged $macro]} {
        [$inverter findITerm A] disconnect
        [$inverter findITerm A] connect $net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $branch
        estimate_parasitics -placement
        continue
    }
    lassign $best upper site size trial
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $upper
    $buffer setOrient [lindex $site 2]
    $buffer setLocation {*}[lrange $site 0 1]
    $buffer swapMaster [[ord::get_db] findMaster $size]
    take_rows [$buffer getBBox]
    remove_unloaded $net
    estimate_parasitics -placement
    puts [format "macro clock lead: %s from %s to %s by %s on %s" [string map {\\ {}} $pin] \
        [lead_line $macro $judged] [lead_line $macro $trial] $size [$upper getName]]
    incr lead_buffers

    # Where the level asks for it, a vertical table whose halves are
    # still short may take a second lead buffer in front of the first,
    # on a net higher up: a far tap's wire is then shared by two
    # buffers, which one alone could not drive within the slew aim.
    if {![info exists lead_chain_vertical] || !$lead_chain_vertical || [macro_role $macro] ne "vertical"
            || [lindex [lead_rank $trial $macro] 0] == 0} {
        continue
    }
    set first $buffer
    set first_net $upper
    set judged $trial
    set uppers [lrange [clock_chain [$first findITerm A]] 1 end]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $macro_lead_buffers 0]] \
        "macro_clock_lead_buffer_$lead_buffers"]
    set branch [odb::dbNet_create $block "macro_clock_lead_$lead_buffers"]
    $branch setSigType CLOCK
    [$buffer findITerm Y] connect $branch
    [$first findITerm A] disconnect
    [$first findITerm A] connect $branch
    set best ""
    foreach upper $uppers {
        set driver [net_driver $upper]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        foreach share {0.0 0.5 1.0} {
            foreach size $macro_lead_buffers {
                set chained [lead_trial $macro $buffer $branch $upper [$driver getLocation] $first $share $size]
                if {$chained ne "" && ($best eq "" || [lead_better [lindex $chained 3] [lindex $best 3] $macro])} {
                    set best $chained
                }
            }
        }
    }
    if {$best eq "" || ![lead_better [lindex $best 3] $judged $macro]} {
        [$first findITerm A] disconnect
        [$first findITerm A] connect $first_net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $branch
        estimate_parasitics -placement
        continue
    }
    lassign $best upper site size chained
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $upper
    $buffer setOrient [lindex $site 2]
    $buffer setLocation {*}[lrange $site 0 1]
    $buffer swapMaster [[ord::get_db] findMaster $size]
    take_rows [$buffer getBBox]
    estimate_parasitics -placement
    puts [format "macro clock lead: %s from %s to %s by a second buffer %s on %s" [string map {\\ {}} $pin] \
        [lead_line $macro $judged] [lead_line $macro $chained] $size [$upper getName]]
    incr lead_buffers
}
puts "macro clock lead: $lead_buffers lead buffers"

# The leads are set, so the inverters keep their size from here on.
set_dont_touch [get_cells macro_clock_inverter_*]

# Leads after legalization
set lead_sites [dict create]
foreach inst [$block getInsts] {
    if {[string match macro_clock_lead_buffer_* [$inst getName]]} {
        dict set lead_sites [$inst getName] [$inst getLocation]
    }
}
detailed_placement
estimate_parasitics -placement
dict for {name location} $lead_sites {
    set buffer [$block findInst $name]
    if {[$buffer getLocation] ne $location} {
        fail "legalization moved $name from a site that was free"
    }
    foreach iterm [list [$buffer findITerm A] [$buffer findITerm Y]] {
        if {[net_slew [$iterm getNet]] > $clock_slew_aim} {
            fail [format "the net at %s/%s has %.1f ps of slew, over the aim" $name \
                [[$iterm getMTerm] getName] [net_slew [$iterm getNet]]]
        }
    }
}

set register_mean [dict get [clock_figures] ${scan_core_clock}_latency_mean]
puts "macro clock lead: $moves moves, register mean [format %.1f $register_mean] ps"
foreach inverter $inverters {
    set pin   [macro_clock_pin $inverter]
    set macro [lindex [split $pin /] 0]
    set mean_lead [expr {$register_mean - [clock_arrival [get_pins $pin] slow $scan_core_clock]}]
    puts [format "macro clock lead: %-52s %s, on the mean %.1f ps, %s" [string map {\\ {}} $pin] \
        [lead_line $macro [macro_judge $macro]] $mean_lead [[$inverter getMaster] getName]]
}

# Spare flip-flops -----------------------------------------------------

check_spares spare_gates
puts "spare flip-flops: [create_spares spare_flops] in [llength [spare_grid $block]] clusters"
write_spare_record

# Scan chains by clock leaf ----------------------------------------------

if {[info exists scan_reorder_by_leaf] && $scan_reorder_by_leaf} {
    source flow/scan_reorder.tcl
}

# Timing repair --------------------------------------------------------

# The failing paths take SLVT first, and the repair then changes only
# the cells of paths still short. The repair is told to keep threshold
# voltages: with swaps allowed, its sizing pass traded slack on paths
# that met for leakage and left the filter sums 40 ps short. The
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
