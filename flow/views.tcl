# ----------------------------------------------------------------------
# views.tcl  hand-off views of the finished chroma sampler
# ----------------------------------------------------------------------

source flow/common.tcl
set views_dir [setting VIEWS_DIR    build/views]
set views_sdc [setting VIEWS_SDC    constraints/views.sdc]
set session   [setting VIEW_SESSION abstract]
set clock_tree_built 1
file mkdir $views_dir

if {$session ni {abstract ss tt ff}} {
    fail "view session $session is none of abstract, ss, tt and ff"
}

# Constraints, failing on any warning as the layout stages do
proc read_view_constraints {sdc} {
    tee -variable sdc_log [list read_sdc $sdc]
    set warnings [regexp -all -line {^\[?WARNING|^Warning} $sdc_log]
    if {$warnings > 0} {
        fail "$sdc gave $warnings warnings when read"
    }
}

# Abstract, constraints and placement lists ----------------------------

if {$session eq "abstract"} {
    read_libraries slow
    read_db $layout_dir/final.odb
    read_view_constraints $func_sdc
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    # Every layer that the block uses is closed whole, since the texture
    # unit routes nothing over it.
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    write_sdc $views_dir/$design.sdc

    # macro placement
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [list [string map {\\ {}} [$inst getName]] $inst]
        }
    }
    if {[llength $macros] != $macro_count} {
        fail "found [llength $macros] macros, planned $macro_count"
    }
    set file [open $views_dir/macros.txt w]
    puts $file "# instance master x_um y_um orientation"
    foreach entry [lsort -index 0 $macros] {
        lassign $entry name inst
        lassign [$inst getLocation] x y
        puts $file [format "%-52s %-16s %9.3f %9.3f %s" $name [[$inst getMaster] getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
    }
    close $file

    # pin order, each edge from its low end
    set die       [$block getDieArea]
    set edge_rank [dict create west 0 east 1 north 2 south 3]
    set pins      {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [string map {\\ {}} [$bterm getName]]
        set box  [$bterm getBBox]
        set x    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {[$box xMin] == [$die xMin]} {
            set side west
            set along $y
        } elseif {[$box xMax] == [$die xMax]} {
            set side east
            set along $y
        } elseif {[$box yMax] == [$die yMax]} {
            set side north
            set along $x
        } elseif {[$box yMin] == [$die yMin]} {
            set side south
            set along $x
        } else {
            fail "pin $name is on no edge of the die"
        }
        set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        lappend pins [list [dict get $edge_rank $side] $along $name $side [[$shape getTechLayer] getName] $x $y]
    }
    set file [open $views_dir/pins.txt w]
    puts $file "# pin side layer x_um y_um"
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $pins]] {
        lassign $entry rank along name side layer x y
        puts $file [format "%-16s %-5s %-3s %9.3f %9.3f" $name $side $layer $x $y]
    }
    close $file

    puts "views: abstract, constraints, [llength $macros] macros and [llength $pins] pins written"
    exit
}

# Libraries of the corner ----------------------------------------------

# The macros have a typical view only, which every corner reads.
set corner_libs($session) {}
foreach vt $vt_flavours {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set found [lsort [glob -nocomplain \
            $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_[string toupper $session]_nldm_2*.lib*]]
        if {[llength $found] == 0} {
            fail "no $group ${vt}VT [string toupper $session] library in $platform_dir"
        }
        lappend corner_libs($session) [lindex $found 0]
    }
}
read_libraries $session
read_db $layout_dir/final.odb
read_view_constraints $views_sdc

# Parasitics -----------------------------------------------------------

# The rules hold one RC corner, so every session writes the same
# parasitics under its own name.
set spef $views_dir/${design}_$session.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef

# Timing model ---------------------------------------------------------

write_timing_model -library_name ${design}_$session $views_dir/${design}_$session.lib
puts "views: $session parasitics and timing model written"
