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
# Parasitics of another layout read with warnings for the nets that
# differ; any warning fails the check.
tee -variable spef_log [list read_spef $spef_file]
set spef_warnings [regexp -all -line {^\[?WARNING} $spef_log]
if {$spef_warnings > 0} {
    fail "$spef_warnings warnings when the parasitics were read, so they do not belong to $::env(REPORT_DEF)"
}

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

# Worst slack, total negative slack and failing endpoints of a class,
# from one path an endpoint.
set summary {}
proc summarize {class paths} {
    set worst ""
    set total 0.0
    set failing 0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0.0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    if {$worst eq ""} {
        return
    }
    lappend ::summary [format "%-26s %8.1f %10.1f %8d %8d" $class $worst $total $failing [llength $paths]]
}

# The paths of each group of endpoints, keyed by a pattern on the
# endpoint's name.
proc split_by_group {paths groups} {
    set split [dict create]
    foreach path $paths {
        set end [get_full_name [get_property $path endpoint]]
        set key other
        foreach {name pattern} $groups {
            if {[regexp $pattern $end]} {
                set key $name
                break
            }
        }
        dict lappend split $key $path
    }
    return $split
}

set lines {}
set limit 50000

# Setup by pipeline stage ----------------------------------------------

set setup_paths [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 \
    -slack_max 1e9 -sort_by_slack]
if {![llength $setup_paths]} {
    fail "no setup path"
}
# units at the top, or below the derivative's wrapper
set stages {
    S1_decode      {^(\w+\.)?u_request_decoder}
    S2_store       {^(\w+\.)?u_texel_store}
    S3_gather      {^(\w+\.)?u_gather_crossbar}
    S4_coefficient {^(\w+\.)?u_coefficient_store}
    S5_S6_vertical {u_vertical_filter}
    S7_S8_lanes    {horizontal_filter}
    S9_S10_matrix  {color_matrix}
    fill           {^(\w+\.)?u_fill_(fifo|stager)}
    config         {^(\w+\.)?u_config_registers}
    outputs        {^res_|^fill_ready|^scan_out}
}
lappend lines {*}[worst_by_group setup $setup_paths $stages]
set by_stage [split_by_group $setup_paths $stages]
foreach {name pattern} [concat $stages {other .}] {
    if {[dict exists $by_stage $name]} {
        summarize "setup $name" [dict get $by_stage $name]
    }
}

# Half-cycle macro paths -----------------------------------------------

# into the macros, launched at a rising edge and captured at the fall
set into_macro [find_timing_paths -path_delay max -to $macro_pins \
    -group_path_count $limit -endpoint_path_count 1 -slack_max 1e9 -sort_by_slack]
lappend lines {*}[path_lines "setup into macro" [lrange $into_macro 0 [expr {$count - 1}]]]
summarize "setup into macro" $into_macro
# out of the macros, launched at the fall and captured at a rising edge
set from_macro [find_timing_paths -path_delay max -through $macro_data \
    -group_path_count $limit -endpoint_path_count 1 -slack_max 1e9 -sort_by_slack]
lappend lines {*}[path_lines "setup from macro" [lrange $from_macro 0 [expr {$count - 1}]]]
summarize "setup from macro" $from_macro

# Worst write and read half of each macro, which the clock lead trades
set macro_halves [dict create]
foreach {half paths} [list into $into_macro out $from_macro] {
    foreach path $paths {
        set pin [expr {$half eq "into" ? [get_property $path endpoint] : [get_property $path startpoint]}]
        set macro [get_full_name [$pin instance]]
        set slack [get_property $path slack]
        if {![dict exists $macro_halves $macro $half] || $slack < [dict get $macro_halves $macro $half]} {
            dict set macro_halves $macro $half $slack
        }
    }
}
set macro_lines {}
foreach macro [lsort [dict keys $macro_halves]] {
    set write [expr {[dict exists $macro_halves $macro into] ? [format %.1f [dict get $macro_halves $macro into]] : "-"}]
    set read  [expr {[dict exists $macro_halves $macro out]  ? [format %.1f [dict get $macro_halves $macro out]]  : "-"}]
    lappend macro_lines [format "macro halves %8s %8s  %s" $write $read $macro]
}

# Crossings and port paths ---------------------------------------------

foreach {from to} {clk_fill clk_core clk_core clk_fill} {
    set paths [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
        -group_path_count $limit -endpoint_path_count 1 -slack_max 1e9 -sort_by_slack]
    lappend lines {*}[path_lines "crossing $from" [lrange $paths 0 2]]
    summarize "crossing $from" $paths
}
foreach {class ports} {
    "port req"        {req_*}
    "port fill"       {fill_valid fill_addr* fill_data*}
    "reset pins"      {rst_core_n rst_fill_n}
} {
    set paths [find_timing_paths -path_delay max -from [get_ports $ports] \
        -group_path_count $limit -endpoint_path_count 1 -slack_max 1e9 -sort_by_slack]
    lappend lines {*}[path_lines $class [lrange $paths 0 2]]
    summarize $class $paths
}
foreach {class ports} {
    "port res"        {res_*}
    "port fill_ready" {fill_ready}
} {
    set paths [find_timing_paths -path_delay max -to [get_ports $ports] \
        -group_path_count $limit -endpoint_path_count 1 -slack_max 1e9 -sort_by_slack]
    lappend lines {*}[path_lines $class [lrange $paths 0 2]]
    summarize $class $paths
}
summarize "setup all" $setup_paths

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
set hold_classes [dict create shift {} macro {} functional {}]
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
    dict lappend hold_classes $class $path
    if {[dict get $taken $class] < 20} {
        dict incr taken $class
        lappend lines {*}[path_lines "hold $class" [list $path]]
    }
}
foreach class {functional macro shift} {
    summarize "hold $class" [dict get $hold_classes $class]
}
summarize "hold all" $hold_paths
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
puts $file [format "%-26s %8s %10s %8s %8s" class worst tns failing ends]
foreach line $summary {
    puts $file $line
}
puts $file ""
puts $file [format "%-12s %8s %8s  %s" "" write read macro]
foreach line $macro_lines {
    puts $file $line
}
puts $file ""
foreach line $lines {
    puts $file $line
}
puts $file [format "hold endpoints within 10 ps: %d" $near]
close $file
puts "report_paths $mode $corner: [llength $lines] paths written to $out"
