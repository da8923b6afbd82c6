# ----------------------------------------------------------------------
# func.sdc  functional mode constraints of the chroma sampler
# ----------------------------------------------------------------------
# Times in ps, capacitance in fF.

# Clocks ---------------------------------------------------------------

# The speed grade gives the core period, 952 ps at 1.05 GHz and 832 ps at
# 1.2 GHz, and the bound of rst_fill_n (see Resets).
set core_period $::env(CORE_PERIOD_PS)
set fill_period 1250

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fill -period $fill_period [get_ports clk_fill]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_fill]
set_clock_uncertainty -hold   8 [get_clocks {clk_core clk_fill}]

# Paths between the rising and the falling edge of clk_core, which are
# the paths into and out of the macros, carry a duty-cycle allowance for
# the source and the tree on top of the plain uncertainty. The speed
# grade gives it: the source's 5 % of the period plus the tree's 4.6 ps,
# 53 ps at 1.05 GHz (52.2 derived); 48 ps at 1.2 GHz (46.2 derived).
set duty_allowance $::env(DUTY_ALLOWANCE_PS)
set_clock_uncertainty -setup [expr {30 + $duty_allowance}] -rise_from [get_clocks clk_core] -fall_to [get_clocks clk_core]
set_clock_uncertainty -setup [expr {30 + $duty_allowance}] -fall_from [get_clocks clk_core] -rise_to [get_clocks clk_core]
set_clock_uncertainty -hold  [expr { 8 + $duty_allowance}] -rise_from [get_clocks clk_core] -fall_to [get_clocks clk_core]
set_clock_uncertainty -hold  [expr { 8 + $duty_allowance}] -fall_from [get_clocks clk_core] -rise_to [get_clocks clk_core]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode -----------------------------------------------------------------

# Functional mode holds scan_en low, which closes every scan mux and
# the test enable of every clock gate and macro chip enable.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads ----------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets ---------------------------------------------------------

source /opt/signoff/sdc.tcl

# Sign-off reads each corner alone and counts the budgets from the
# register nearest that corner's mean arrival. The layout flow times
# the slow and the fast corner in one session and names them in
# port_corners. There the budgets count from the register nearest the
# slow corner's mean, and the minimum delays also from the one nearest
# the fast corner's, so that the flow reads port hold at both corners
# at least as tightly as sign-off does. The router's timer keeps both
# minimum delays of a clock edge; a plain OpenSTA session keeps only the
# last reference pin of an edge, which is why the second delay is added
# in the flow's two-corner sessions alone.
proc nearest_register {clock corner} {
    set mean [mean_clock_arrival $clock $corner]
    set best ""
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} {
            continue
        }
        with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
        if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) " $text -> early late]
                || ![string is double -strict $early] || ![string is double -strict $late]} {
            continue
        }
        set offset [expr {abs(($early + $late) / 2.0 - $mean)}]
        set name   [get_full_name $pin]
        if {$best eq "" || $offset < [lindex $best 0] || ($offset == [lindex $best 0] && $name < [lindex $best 1])} {
            set best [list $offset $name $pin]
        }
    }
    if {$best eq ""} {
        error "nearest_register: no register of $clock has an arrival at the $corner corner"
    }
    return [list -clock $clock -reference_pin [lindex $best 2]]
}

array unset ::port_edge
array unset ::port_hold_edge
foreach {domain clock} {core clk_core fill clk_fill} {
    if {[info exists ::clock_tree_built] && $::clock_tree_built && [info exists ::port_corners]} {
        set ::port_edge($domain)      [nearest_register $clock [dict get $::port_corners setup]]
        set ::port_hold_edge($domain) [nearest_register $clock [dict get $::port_corners hold]]
    } else {
        set ::port_edge($domain) [at_mean_arrival $clock]
    }
}
set core_edge $::port_edge(core)
set fill_edge $::port_edge(fill)

proc min_delay {command domain ports} {
    $command {*}$::port_edge($domain) -min 0 $ports
    if {[info exists ::port_hold_edge($domain)] && $::port_hold_edge($domain) ne $::port_edge($domain)} {
        $command {*}$::port_hold_edge($domain) -min 0 -add_delay $ports
    }
}

# request, west edge
set_input_delay  {*}$core_edge -max 430 [get_ports req_*]
min_delay set_input_delay core [get_ports req_*]

# fill, west edge
set fill_inputs [get_ports {fill_valid fill_addr* fill_data*}]
set_input_delay  {*}$fill_edge -max 625 $fill_inputs
min_delay set_input_delay fill $fill_inputs
set_output_delay {*}$fill_edge -max 560 [get_ports fill_ready]
min_delay set_output_delay fill [get_ports fill_ready]

# result, east edge
set_output_delay {*}$core_edge -max 380 [get_ports res_*]
min_delay set_output_delay core [get_ports res_*]

# scan, 40 % of the period of the chain's clock
set fill_chains {0 1}
set core_scan_in  [get_ports scan_en]
set core_scan_out {}
set fill_scan_in  {}
set fill_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain in $fill_chains} {
        lappend fill_scan_in  [get_ports "scan_in\[$chain\]"]
        lappend fill_scan_out [get_ports "scan_out\[$chain\]"]
    } else {
        lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
        lappend core_scan_out [get_ports "scan_out\[$chain\]"]
    }
}
set core_scan_budget [expr {0.40 * $core_period}]
set fill_scan_budget [expr {0.40 * $fill_period}]
set_input_delay  {*}$core_edge -max $core_scan_budget $core_scan_in
min_delay set_input_delay core $core_scan_in
set_output_delay {*}$core_edge -max $core_scan_budget $core_scan_out
min_delay set_output_delay core $core_scan_out
set_input_delay  {*}$fill_edge -max $fill_scan_budget $fill_scan_in
min_delay set_input_delay fill $fill_scan_in
set_output_delay {*}$fill_edge -max $fill_scan_budget $fill_scan_out
min_delay set_output_delay fill $fill_scan_out

# Resets ---------------------------------------------------------------

# The reset pins are asynchronous and reach only the first stage of a
# reset_sync. rst_core_n reaches both domains and is bounded by the
# shorter period. rst_fill_n reaches the fill domain alone and is bounded
# by FILL_RESET_BOUND_PS, its own period at 1.05 GHz and the shorter
# period at 1.2 GHz. Hold is dropped, because it has no meaning for an
# asynchronous input. The zero input delay only gives the path a
# launching clock, without which the timer lists the first stages as
# unconstrained endpoints.
set crossing_bound   [expr {min($core_period, $fill_period)}]
set fill_reset_bound $::env(FILL_RESET_BOUND_PS)
set_input_delay {*}$core_edge 0 [get_ports rst_core_n]
set_input_delay {*}$fill_edge 0 [get_ports rst_fill_n]
set_max_delay $crossing_bound   -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay $fill_reset_bound -ignore_clock_latency -from [get_ports rst_fill_n]
set_false_path -hold -from [get_ports {rst_core_n rst_fill_n}]

# Crossings ------------------------------------------------------------

# clk_core and clk_fill are asynchronous. Every path between them is a
# Gray pointer, a flush handshake bit or the core reset into a
# sync_cell, or a fill FIFO word behind a synchronized pointer. Bound
# each to the shorter period, so that pointer bits arrive within one
# destination cycle of each other, and drop hold, which has no fixed
# phase to check against.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_fill] -to [get_clocks clk_core]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fill]
set_false_path -hold -from [get_clocks clk_fill] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fill]

# Derates --------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros come with a typical view only, so they carry twice
# the derate of the standard cells at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]
