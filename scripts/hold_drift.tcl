# ----------------------------------------------------------------------
# hold_drift.tcl  hold slack of the ends near their bar
# ----------------------------------------------------------------------

set platform  $::env(PLATFORM_DIR)
set kit       $::env(KIT_DIR)
set def_file  $::env(REPORT_DEF)
set spef_file $::env(REPORT_SPEF)
set corner    $::env(REPORT_CORNER)
set sdc_file  $::env(REPORT_SDC)
set out       $::env(REPORT_OUT)
set window    [expr {[info exists ::env(REPORT_WINDOW)] ? $::env(REPORT_WINDOW) : 20}]

proc fail {message} {
    puts "hold_drift $::corner: FAIL, $message"
    exit 1
}

source [file join [file dirname [info script]] corner_layout.tcl]
read_corner_layout $platform $kit $corner $def_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Parasitics -----------------------------------------------------------

# Sign-off's SPEF, or the flow's own extraction of the routed wires with
# the cut resistances of the level's settings.
if {$spef_file eq "flow"} {
    source $::env(LAYOUT_SETTINGS)
    set tech [ord::get_db_tech]
    foreach {layer ohms} $via_resistance {
        [$tech findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
    if {![file isfile $spef_file]} {
        fail "no parasitics $spef_file"
    }
    tee -variable spef_log [list read_spef $spef_file]
    if {[regexp -all -line {^\[?WARNING} $spef_log] > 0} {
        fail "warnings when the parasitics were read, so they do not belong to $def_file"
    }
}

# One line an end ------------------------------------------------------

set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $window]
if {![llength $paths]} {
    fail "no hold path within $window ps"
}
set channel [open $out w]
foreach path $paths {
    puts $channel [format "%.2f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $channel
puts "hold_drift $corner: [llength $paths] ends within $window ps written to $out"
