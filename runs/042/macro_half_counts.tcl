# ----------------------------------------------------------------------
# macro_half_counts.tcl  setup of each macro half, worst and failing
# ----------------------------------------------------------------------

set corner    $::env(REPORT_CORNER)
set mode      $::env(REPORT_MODE)
set spef_file $::env(REPORT_SPEF)
set out       $::env(REPORT_OUT)

proc fail {message} {
    puts "macro_half_counts $::mode $::corner: FAIL, $message"
    exit 1
}

# Libraries, layout and parasitics, as the path report reads them
source scripts/corner_layout.tcl
read_corner_layout $::env(PLATFORM_DIR) $::env(KIT_DIR) $corner $::env(REPORT_DEF)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
tee -variable spef_log [list read_spef $spef_file]
if {[regexp -all -line {^\[?WARNING} $spef_log] > 0} {
    fail "warnings when the parasitics were read"
}

# Write half: ends at the macro's inputs. Read half: paths through its
# outputs, one a capturing endpoint.
set limit 50000
set lines {}
foreach cell [get_cells -filter "ref_name =~ fakeram*" *] {
    set macro [get_full_name $cell]
    set row [list $macro]
    foreach {half option pins} [list \
        write -to      [get_pins -of_objects $cell -filter "direction == input"] \
        read  -through [get_pins -of_objects $cell -filter "direction == output"]] {
        set paths [find_timing_paths -path_delay max $option $pins -group_path_count $limit \
            -endpoint_path_count 1 -slack_max 1e9 -sort_by_slack]
        set worst ""
        set failing 0
        foreach path $paths {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
            if {$slack < 0.0} { incr failing }
        }
        lappend row [format %.1f $worst] $failing [llength $paths]
    }
    lappend lines $row
}

set file [open $out w]
puts $file "# Macro halves at $corner, mode $mode, parasitics [file tail $spef_file], slack in ps."
puts $file [format "%-60s %8s %7s %5s %8s %7s %5s" macro write failing ends read failing ends]
foreach row [lsort -index 0 $lines] {
    puts $file [format "%-60s %8s %7s %5s %8s %7s %5s" {*}$row]
}
close $file
puts "macro_half_counts $mode $corner: written to $out"
