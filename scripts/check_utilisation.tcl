# ----------------------------------------------------------------------
# check_utilisation.tcl  utilisation and region density of the layout
# ----------------------------------------------------------------------

# The layout's common procs come first, and their fail gives way to
# this check's verdict line.
source flow/common.tcl

proc fail {message} {
    puts "utilisation: FAIL, $message"
    exit 1
}

set out       $layout_dir
set synth_txt $::env(CHECK_SYNTH_AREA)
set layouts   [list placed $::env(CHECK_PLACED_DEF) final $::env(CHECK_FINAL_DEF)]

read_lef $tech_lef
foreach vt $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef [kit_file $master.lef]
}

set channel [open $synth_txt]
set found [regexp -line {^std_cell_area_um2\s+([0-9.]+)} [read $channel] -> synth_area]
close $channel
if {!$found} {
    fail "$synth_txt gives no std_cell_area_um2"
}

set misses  {}
set figures {}
foreach {stage def_file} $layouts {
    if {![file isfile $def_file]} {
        fail "no $stage layout $def_file"
    }
    if {[[ord::get_db] getChip] ne "NULL"} {
        odb::dbChip_destroy [[ord::get_db] getChip]
    }
    read_def $def_file

    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]

    # Areas ------------------------------------------------------------

    # Standard cells are the logic cells, as synthesis counts them:
    # fill, decap and tap cells are left out.
    set logic_area  0.0
    set macro_area  0.0
    set logic_cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
            set logic_area [expr {$logic_area + $area}]
            incr logic_cells
        }
    }
    set free_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $macro_area}]
    if {$logic_cells == 0 || $free_area <= 0} {
        fail "no standard cells or no free core area in $def_file"
    }
    set utilisation [expr {100.0 * $logic_area / $free_area}]

    # The target is the utilisation of the synthesized netlist on the
    # core, which sized the die.
    set starting [expr {100.0 * $synth_area / $free_area}]
    set target   [expr {100.0 * $target_utilisation}]
    if {abs($starting - $target) > $utilisation_tolerance} {
        lappend misses [format "starting utilisation %.1f %% on the %s core, target %.0f +- %.0f" \
            $starting $stage $target $utilisation_tolerance]
    }

    # Regions ----------------------------------------------------------

    # Each region must keep to its density budget. region_density.tcl
    # runs at this level, sets its own variables and writes its table
    # into the layout folder, here one for each stage.
    set layout_dir $out/$stage
    file mkdir $layout_dir/reports
    source scripts/region_density.tcl

    set density {}
    set channel [open $layout_dir/reports/region_density.txt]
    foreach line [split [read $channel] \n] {
        if {[regexp "^([join $region_names |])\\s+\\S+\\s+\\S+\\s+(\[0-9.\]+)%" $line -> region value]} {
            dict set density $region $value
        }
    }
    close $channel
    if {[dict size $density] != [llength $region_names]} {
        fail "the $stage region table gives [dict size $density] of [llength $region_names] regions"
    }
    dict for {region value} $density {
        if {$value > $planned_density($region)} {
            lappend misses [format "%s %s at %.1f %%, budget %.0f %%" $stage $region $value $planned_density($region)]
        }
    }

    lappend figures [format "%s %.1f %% (%.0f of %.0f um2; %s)" $stage $utilisation $logic_area $free_area \
        [join [lmap {region value} $density { format "%s %.1f %%" $region $value }] ", "]]
}

# Verdict --------------------------------------------------------------

set figure [format "utilisation %s, starting %.1f %%" [join $figures "; "] $starting]
if {[llength $misses]} {
    fail "[join $misses {; }]; $figure"
}
puts "utilisation: pass, $figure"
