# ----------------------------------------------------------------------
# hold_by_class.tcl  worst hold of each path class at one corner
# ----------------------------------------------------------------------

set platform  $::env(PLATFORM_DIR)
set kit       $::env(KIT_DIR)
set def_file  $::env(REPORT_DEF)
set spef_file $::env(REPORT_SPEF)
set corner    $::env(REPORT_CORNER)
set mode      $::env(REPORT_MODE)
set sdc_file  $::env(REPORT_SDC)
set out       $::env(REPORT_OUT)

proc fail {message} {
    puts "hold_by_class $::mode $::corner: FAIL, $message"
    exit 1
}

# Libraries, layout and parasitics
source scripts/corner_layout.tcl
read_corner_layout $platform $kit $corner $def_file
set ::clock_tree_built 1
read_sdc $sdc_file
tee -variable spef_log [list read_spef $spef_file]
if {[regexp -all -line {^\[?WARNING} $spef_log] > 0} {
    fail "warnings when the parasitics were read"
}

set limit 50000
set summary {}
proc summarize {class paths} {
    set worst ""
    set failing 0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0.0} { incr failing }
    }
    if {$worst eq ""} { return }
    lappend ::summary [format "%-26s %8.1f %8d %8d" $class $worst $failing [llength $paths]]
}

# Hold by pipeline stage, keyed by endpoint as report_paths.tcl keys setup
set hold_paths [find_timing_paths -path_delay min -group_path_count $limit -endpoint_path_count 1 \
    -slack_max 1e9 -sort_by_slack]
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
set split [dict create]
foreach path $hold_paths {
    set end [get_full_name [get_property $path endpoint]]
    set key other
    foreach {name pattern} $stages {
        if {[regexp $pattern $end]} { set key $name ; break }
    }
    dict lappend split $key $path
}
foreach {name pattern} [concat $stages {other .}] {
    if {[dict exists $split $name]} { summarize "hold $name" [dict get $split $name] }
}

# Macro pins, by macro
set macros [get_cells -quiet -filter "ref_name =~ fakeram*" *]
foreach cell $macros {
    set macro [get_full_name $cell]
    set pins [get_pins -quiet -of_objects $cell -filter "direction == input"]
    set paths [find_timing_paths -path_delay min -to $pins -group_path_count $limit -endpoint_path_count 1 \
        -slack_max 1e9 -sort_by_slack]
    summarize "hold into $macro" $paths
    set data [get_pins -quiet -of_objects $cell -filter "direction == output"]
    set paths [find_timing_paths -path_delay min -through $data -group_path_count $limit -endpoint_path_count 1 \
        -slack_max 1e9 -sort_by_slack]
    summarize "hold from $macro" $paths
}

# Ports
foreach {class ports} {
    "hold port req"  {req_*}
    "hold port fill" {fill_valid fill_addr* fill_data*}
} {
    summarize $class [find_timing_paths -path_delay min -from [get_ports $ports] \
        -group_path_count $limit -endpoint_path_count 1 -slack_max 1e9 -sort_by_slack]
}
foreach {class ports} {
    "hold port res"        {res_*}
    "hold port fill_ready" {fill_ready}
} {
    summarize $class [find_timing_paths -path_delay min -to [get_ports $ports] \
        -group_path_count $limit -endpoint_path_count 1 -slack_max 1e9 -sort_by_slack]
}
summarize "hold all" $hold_paths

set file [open $out w]
puts $file "# Hold by class. Mode $mode, corner $corner, parasitics [file tail $spef_file], slack in ps."
puts $file [format "%-26s %8s %8s %8s" class worst failing ends]
foreach line $summary { puts $file $line }
close $file
puts "hold_by_class $mode $corner: written to $out"
