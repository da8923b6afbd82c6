# ----------------------------------------------------------------------
# macro_paths.tcl  worst paths into and out of named macros
# ----------------------------------------------------------------------

source flow/common.tcl
open_stage $::env(STAGE) slow
set_propagated_clock [all_clocks]
extract_routed
foreach to $::env(TO) {
    report_checks -path_delay max -to [get_pins $to] -fields {slew cap fanout} -digits 1 -format full_clock_expanded
}
foreach macro $::env(MACROS) {
    puts "==== into $macro"
    report_checks -path_delay max -to [get_pins $macro/*] -fields {slew cap fanout} -digits 1
    puts "==== out of $macro"
    report_checks -path_delay max -from [get_pins $macro/clk] -fields {slew cap fanout} -digits 1
}
