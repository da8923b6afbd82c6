# ----------------------------------------------------------------------
# report_paths.tcl  worst paths of each class at one corner
# ----------------------------------------------------------------------

set platform  $::env(PLATFORM_DIR)
set kit       $::env(KIT_DIR)
set def_file  $::env(REPORT_DEF)
set spef_file $::env(REPORT_SPEF)
set corner    $::env(REPORT_CORNER)
set mode      $::env(REPORT_MODE)
set sdc_file  $::env(REPORT_SDC)
set out       $::env(REPORT_OUT)
set count     [expr {[info exists ::env(REPORT_COUNT)] ? $::env(REPORT_COUNT) : 10}]

proc fail {message} {
    puts "report_paths $::mode $::corner: FAIL, $message"
    exit 1
}

# Libraries and layout -------------------------------------------------

source [file join [file dirname [info script]] corner_layout.tcl]
read_corner_layout $platform $kit $corner $def_file
set ::clock_tree_built 1
read_sdc $sdc_file
if {![file isfile $spef_file]} {
    fail "no parasitics $spef_file"
}
read_spef $spef_file

# Path lines -----------------------------------------------------------

# One line a path: class, slack in ps, start and end point.
proc path_lines {class paths} {
    set lines {}
    foreach path $paths {
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        set end   [get_full_name [get_property $path endpoint]]
        lappend lines [format "%-18s %8.1f  %s -> %s" $class $slack $start $end]
    }
    return $lines
}

# The worst path of each group of endpoints, keyed by a pattern on the
# endpoint's name.
proc worst_by_group {class paths groups} {
    set worst [dict create]
    foreach path $paths {
        set end [get_full_name [get_property $path endpoint]]
        set key other
        foreach {name pattern} $groups {
            if {[regexp $pattern $end]} {
                set key $name
                break
            }
        }
        if {![dict exists $worst $key]} {
            dict set worst $key $path
        }
    }
    set lines {}
    foreach {name pattern} [concat $groups {other .}] {
        if {[dict exists $worst $name]} {
            lappend lines {*}[path_lines "$class $name" [list [dict get $worst $name]]]
        }
    }
    return $lines
}

set macros      [get_cells -quiet -filter "ref_name =~ fakeram*" *]
set macro_pins  [get_pins -quiet -of_objects $macros -filter "direction == input"]
set macro_data  [get_pins -quiet -of_objects $macros -filter "direction == output"]
if {![llength $macros]} {
    fail "no macro in the layout"
}

set lines {}
set limit 50000

# Setup by pipeline stage ----------------------------------------------

set setup_paths [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 \
    -slack_max 1e9 -sort_by_slack]
if {![llength $setup_paths]} {
    fail "no setup path"
}
set stages {
    S1_decode      {^u_request_decoder}
    S2_store       {^u_texel_store}
    S3_gather      {^u_gather_crossbar}
    S4_coefficient {^u_coefficient_store}
    S5_S6_vertical {u_vertical_filter}
    S7_S8_lanes    {horizontal_filter}
    S9_S10_matrix  {color_matrix}
    fill           {^u_fill_(fifo|stager)}
    config         {^u_config_registers}
    outputs        {^res_|^fill_ready|^scan_out}
}
lappend lines {*}[worst_by_group setup $setup_paths $stages]

# Half-cycle macro paths -----------------------------------------------

# into the macros, launched at a rising edge and captured at the fall
lappend lines {*}[path_lines "setup into macro" [find_timing_paths -path_delay max -to $macro_pins \
    -group_path_count $count -endpoint_path_count 1 -slack_max 1e9 -sort_by_slack]]
# out of the macros, launched at the fall and captured at a rising edge
lappend lines {*}[path_lines "setup from macro" [find_timing_paths -path_delay max -through $macro_data \
    -group_path_count $count -endpoint_path_count 1 -slack_max 1e9 -sort_by_slack]]

# Crossings and port paths ---------------------------------------------

foreach {from to} {clk_fill clk_core clk_core clk_fill} {
    lappend lines {*}[path_lines "crossing $from" [find_timing_paths -path_delay max \
        -from [get_clocks $from] -to [get_clocks $to] -group_path_count 3 -endpoint_path_count 1 \
        -slack_max 1e9 -sort_by_slack]]
}
foreach {class ports} {
    "port req"        {req_*}
    "port fill"       {fill_valid fill_addr* fill_data*}
} {
    lappend lines {*}[path_lines $class [find_timing_paths -path_delay max -from [get_ports $ports] \
        -group_path_count 3 -endpoint_path_count 1 -slack_max 1e9 -sort_by_slack]]
}
foreach {class ports} {
    "port res"        {res_*}
    "port fill_ready" {fill_ready}
} {
    lappend lines {*}[path_lines $class [find_timing_paths -path_delay max -to [get_ports $ports] \
        -group_path_count 3 -endpoint_path_count 1 -slack_max 1e9 -sort_by_slack]]
}

# Hold -----------------------------------------------------------------

# A path that ends on a scan data input is a shift path, one that ends
# on a macro pin a macro path; the rest are functional.
set hold_paths [find_timing_paths -path_delay min -group_path_count $limit -endpoint_path_count 1 \
    -slack_max 1e9 -sort_by_slack]
if {![llength $hold_paths]} {
    fail "no hold path"
}
set macro_inputs [dict create]
foreach pin $macro_pins {
    dict set macro_inputs [get_full_name $pin] 1
}
set taken [dict create shift 0 macro 0 functional 0]
foreach path $hold_paths {
    set end [get_property $path endpoint]
    set end_name [get_full_name $end]
    if {[regexp {/SI$} $end_name]} {
        set class shift
    } elseif {[dict exists $macro_inputs $end_name]} {
        set class macro
    } else {
        set class functional
    }
    if {[dict get $taken $class] < 20} {
        dict incr taken $class
        lappend lines {*}[path_lines "hold $class" [list $path]]
    }
}
set near 0
foreach path $hold_paths {
    if {[get_property $path slack] < 10.0} {
        incr near
    }
}

# Report ---------------------------------------------------------------

file mkdir [file dirname $out]
set file [open $out w]
puts $file "# Generated by make paths. Mode $mode, corner $corner, parasitics [file tail $spef_file], slack in ps."
foreach line $lines {
    puts $file $line
}
puts $file [format "hold endpoints within 10 ps: %d" $near]
close $file
puts "report_paths $mode $corner: [llength $lines] paths written to $out"
