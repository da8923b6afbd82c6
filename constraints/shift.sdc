# ----------------------------------------------------------------------
# shift.sdc  scan shift mode constraints of the chroma sampler
# ----------------------------------------------------------------------
# Times in ps, capacitance in fF.

# Clocks ---------------------------------------------------------------

create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fill -period 10000 [get_ports clk_fill]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_fill]
set_clock_uncertainty -hold   8 [get_clocks {clk_core clk_fill}]

# Paths between the rising and the falling edge of clk_core, which are
# the paths into and out of the macros, carry a duty-cycle allowance of
# 505 ps, the source's 5 % of the period plus the tree's 4.6 ps rounded
# up, on top of the plain uncertainty.
set_clock_uncertainty -setup 535 -rise_from [get_clocks clk_core] -fall_to [get_clocks clk_core]
set_clock_uncertainty -setup 535 -fall_from [get_clocks clk_core] -rise_to [get_clocks clk_core]
set_clock_uncertainty -hold  513 -rise_from [get_clocks clk_core] -fall_to [get_clocks clk_core]
set_clock_uncertainty -hold  513 -fall_from [get_clocks clk_core] -rise_to [get_clocks clk_core]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode -----------------------------------------------------------------

# Shift mode holds scan_en high, which opens every scan mux and clock
# gate and holds every macro chip enable low.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads ----------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets ---------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_edge [at_mean_arrival clk_core]
set fill_edge [at_mean_arrival clk_fill]

# Every port gets 40 % of the shift period on its own clock.
set budget [expr {0.40 * 10000}]

# request, west edge
set_input_delay  {*}$core_edge -max $budget [get_ports req_*]
set_input_delay  {*}$core_edge -min 0       [get_ports req_*]

# fill, west edge
set fill_inputs [get_ports {fill_valid fill_addr* fill_data*}]
set_input_delay  {*}$fill_edge -max $budget $fill_inputs
set_input_delay  {*}$fill_edge -min 0       $fill_inputs
set_output_delay {*}$fill_edge -max $budget [get_ports fill_ready]
set_output_delay {*}$fill_edge -min 0       [get_ports fill_ready]

# result, east edge
set_output_delay {*}$core_edge -max $budget [get_ports res_*]
set_output_delay {*}$core_edge -min 0       [get_ports res_*]

# scan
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
set_input_delay  {*}$core_edge -max $budget $core_scan_in
set_input_delay  {*}$core_edge -min 0       $core_scan_in
set_output_delay {*}$core_edge -max $budget $core_scan_out
set_output_delay {*}$core_edge -min 0       $core_scan_out
set_input_delay  {*}$fill_edge -max $budget $fill_scan_in
set_input_delay  {*}$fill_edge -min 0       $fill_scan_in
set_output_delay {*}$fill_edge -max $budget $fill_scan_out
set_output_delay {*}$fill_edge -min 0       $fill_scan_out

# Resets ---------------------------------------------------------------

# The reset pins are asynchronous and reach only the first stage of
# a reset_sync. Keep the functional bounds of the speed grade, since the
# wires are the same in both modes, and drop hold, which has no meaning
# for an asynchronous input. The zero input delay only gives the path a
# launching clock, without which the timer lists the first stages as
# unconstrained endpoints.
set crossing_bound   [expr {min($::env(CORE_PERIOD_PS), 1250)}]
set fill_reset_bound $::env(FILL_RESET_BOUND_PS)
set_input_delay {*}$core_edge 0 [get_ports rst_core_n]
set_input_delay {*}$fill_edge 0 [get_ports rst_fill_n]
set_max_delay $crossing_bound   -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay $fill_reset_bound -ignore_clock_latency -from [get_ports rst_fill_n]
set_false_path -hold -from [get_ports {rst_core_n rst_fill_n}]

# Crossings ------------------------------------------------------------

# clk_core and clk_fill are asynchronous. Every path between them is a
# Gray pointer, a flush handshake bit or the core reset into a
# sync_cell, or a fill FIFO word behind a synchronized pointer. Keep the
# functional bound of the shorter period, since the wires are the same
# in both modes, and drop hold, which has no fixed phase to check
# against.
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
