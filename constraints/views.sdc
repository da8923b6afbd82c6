# ----------------------------------------------------------------------
# views.sdc  functional constraints for the block's timing models
# ----------------------------------------------------------------------
# Times in ps.

# The timing models are written from this file rather than func.sdc,
# because a model writer may count the clock ports' driving cell into
# every arc. It repeats the clocks, mode, exceptions and derates of
# func.sdc without drivers, loads and port budgets, which a model
# leaves to the texture unit.

# Clocks ---------------------------------------------------------------

# core period of the speed grade, as in func.sdc
set core_period $::env(CORE_PERIOD_PS)
set fill_period 1250

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fill -period $fill_period [get_ports clk_fill]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_fill]
set_clock_uncertainty -hold   8 [get_clocks {clk_core clk_fill}]

# Paths between the rising and the falling edge of clk_core carry the
# speed grade's duty-cycle allowance on top of the plain uncertainty, as
# in func.sdc: 53 ps at 1.05 GHz, 48 ps at 1.2 GHz.
set duty_allowance $::env(DUTY_ALLOWANCE_PS)
set_clock_uncertainty -setup [expr {30 + $duty_allowance}] -rise_from [get_clocks clk_core] -fall_to [get_clocks clk_core]
set_clock_uncertainty -setup [expr {30 + $duty_allowance}] -fall_from [get_clocks clk_core] -rise_to [get_clocks clk_core]
set_clock_uncertainty -hold  [expr { 8 + $duty_allowance}] -rise_from [get_clocks clk_core] -fall_to [get_clocks clk_core]
set_clock_uncertainty -hold  [expr { 8 + $duty_allowance}] -fall_from [get_clocks clk_core] -rise_to [get_clocks clk_core]

set_propagated_clock [all_clocks]

# Mode -----------------------------------------------------------------

set_case_analysis 0 [get_ports scan_en]

# Resets ---------------------------------------------------------------

set crossing_bound   [expr {min($core_period, $fill_period)}]
set fill_reset_bound $::env(FILL_RESET_BOUND_PS)
set_max_delay $crossing_bound   -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay $fill_reset_bound -ignore_clock_latency -from [get_ports rst_fill_n]
set_false_path -hold -from [get_ports {rst_core_n rst_fill_n}]

# Crossings ------------------------------------------------------------

set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_fill] -to [get_clocks clk_core]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fill]
set_false_path -hold -from [get_clocks clk_fill] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fill]

# Derates --------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# SRAM macros, typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]
